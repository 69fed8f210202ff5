R27 circuit simulation of one scan flop
=======================================

R27 ran ``make flop-spice`` and ``make flop-spice-bad`` at commit
``049cdcc``. It asks whether a held ``sg13g2_sdfrbpq_1`` costs the clock-pin
energy of one internal power table a cycle, as the router's timer prices
it, or of two, as the sign-off's timer does (power breakdown notes, Two
timers). No layout or sign-off stage ran. ngspice simulated the flop with
the kit's typical models on the kit's SPICE netlist and on a netlist that
Magic extracted from the cell's layout with capacitances only, under the
one-flop test's clock, slews and load. The target took 5.2 minutes on four
threads, and every item passed::

   PASS sta table: hold_low internal 5.0377 uW, the one-flop test 5.0377 uW
   PASS router table: hold_low internal 2.4972 uW, the one-flop test 2.4972 uW
   PASS clock: extracted hold_low: 32 rising and 32 falling edges in the window, 32 of each expected
   PASS extracted hold_low output: Q holds at 0
   PASS extracted toggle output: Q rises 16 and falls 16 times, 16 of each expected
   PASS extracted toggle integral: the waves' charge is 0.002% off ngspice's, at most 0.5%
   RATIO schematic toggle over hold_low: ngspice 2.906, sta 1.982, router 2.838
   RATIO extracted toggle over hold_low: ngspice 2.858, sta 1.982, router 2.838

.. list-table:: Energy per clock cycle (fJ)
   :header-rows: 1

   * - Case
     - OpenSTA
     - Router's timer
     - Kit's netlist
     - Extracted netlist
   * - Held low
     - 41.98
     - 20.81
     - 19.07
     - 26.62
   * - Toggling once a cycle
     - 83.19
     - 59.07
     - 55.41
     - 76.06

A held flop draws 19.1 to 26.6 fJ a cycle, near the router's 20.8 fJ and
far under OpenSTA's 42.0 fJ. The two netlists differ in level by 35% to
40%, but each gives a ratio of toggling to held energy that matches the
router's timer within 2.5% and lies 44% to 47% over OpenSTA's. We take the
router's pricing as right. The sign-off's figure of run R24 (54.76 mW)
therefore carries about 16.3 mW of double-counted clock-pin power, and the
integration notes give the chip 38.3 mW at the typical corner.

``make flop-spice-bad`` passed, with the driver failing on both of its bad
decks::

   FAIL clock: schematic hold_low: 0 rising and 0 falling edges in the window, 4 of each expected
   FAIL supply: schematic hold_low: no figure for cycles_charge, still_charge in build/power/flop_spice_bad/no_supply/schematic/hold_low/ngspice.log

Not checked: other flop cells, the slow and fast corners, other slews and
loads, and the extraction's resistance. The extracted netlist comes from
Magic's capacitance rules, not from the kit's sign-off extraction. The
flop's leakage where D differs from Q (2.7 to 3.5 nW) is about four times
the Liberty's, which does not touch the result. The first attempt of the
extracted view failed on a relative include path in the deck, which the
driver reported as a failed run and a missing measure.
