Mizar-SDP power breakdown
=========================

The sign-off's power check prices every leaf instance of the routed netlist
at the typical corner, with the extracted parasitics and the activity of the
workload run on the final netlist, and writes one row per instance. Run R24
signs off release 1.2's layout on the product-level workload (specification,
Power workload) and gives 54.76 mW. We split that figure by class, clock and
RTL unit, and we price the same activity at the slow and fast corners. About
three fifths of it is the flops' clock pins and over a quarter the clock
trees. The FIFO's two-port SRAM takes 6.9%, and the data paths and logic
together take under 4%.

Breakdown
---------

``make power-report`` reads the sign-off's instance table and figures
(``power/instances.tsv`` and ``report.json`` in ``build/signoff/mizar_sdp``)
and runs its own timer pass on the sign-off's inputs: the routed netlist,
the typical SPEF, the power run's port loads and drivers, the workload's
activity, the flow platform's typical cell Liberty and the sign-off's copies
of the SRAM Liberty. The pass must repeat the sign-off's figure instance by
instance, because the clock-pin split comes from it. In R24 both total
54.7552 mW and no instance differs by more than 0.002 nW. The pass runs in
OpenSTA on four threads and takes about 50 s and 1 GB.

Every instance falls into one class:

- clock tree buffers and inverters: each repeater reached from a clock port
  through repeaters and clock gates;
- clock gates (``sg13g2_slgcp_1``);
- the flops' clock pins: a flop's internal power when every pin but the
  clock keeps its duty and stops toggling;
- the flops' data: the rest of the flop, which is its internal power less
  the clock-pin part, the switching power of its output and its leakage;
- combinational logic, with the ties and the layout's repair and hold cells;
- the SRAM macros, whole;
- the antenna diodes.

A register belongs to the clock that reaches its clock pin, and a tree cell
or clock gate to the clock of its tree. Logic takes the clocks of the
registers that it feeds through other logic. Logic that feeds no register,
only output ports, takes the clocks of the registers that feed it. A cell
with more than one clock is counted under "several clocks": the scan enable
and reset trees, and the FIFO's two-port SRAM.

A cell with a hierarchical name belongs to its RTL unit, by the prefix table
in ``scripts/power/power_classes.py``. The clock tree repeaters form their
own row. The other cells that the layout and the ECOs added (repair,
fanout, hold, port and ECO cells) take the unit that most of their loads
belong to, following chains of such cells, and cells that drive ports only
take their driver's unit.

The report fails on a missing instance table, on one that ends inside a
line or lacks an instance of the netlist, and on one whose total, internal,
switching or leakage power differs from ``report.json`` by more than 0.01%
of the total. It also fails when the timer pass did not finish, left a pin
without activity or more than 0.1% of the drivers without parasitics, or
missed the sign-off's total by more than 0.1%. Every table must add up to
the sign-off's total within 1%, and in R24 each does within 0.0001%.
``make power-report-bad`` makes the three bad inputs under
``build/power/bad`` from the sign-off's files (no table, a table cut inside
its 2,001st line, and ``report.json`` with a total 2% over the table's) and
passes only if the report fails on each with its own line.

Corners
-------

``make power-corners`` runs the same pass at each sign-off corner, with the
kit's cell and SRAM Liberty of that corner and the corner's SPEF, on the
same activity. The kit has no SRAM Liberty at -40 C, so the fast corner
takes the SRAMs' -55 C one. The corners' SPEF differ from the typical one
only in their capacitance unit (1.12 pF at slow, 0.88 pF at fast). Each pass
takes about 50 s and 1 GB in OpenSTA and a few seconds in the router's
timer, and the target under three minutes.

At the typical corner the kit's Liberty gives 0.54% more than the sign-off
in R24, and the difference is in the clock tree (+0.32 mW), because the
platform's copy that the sign-off reads is an older revision (0.1.3 against
the kit's 0.1.4). With the platform's copy the pass repeats the sign-off
exactly.

Two timers
----------

Each pass also runs in the router's timer, for comparison only. On the
sign-off's own inputs it gives 38.33 mW in R24, 16.42 mW under the
sign-off, and 16.29 mW of that is on the flops' clock pins (33.90 mW in
OpenSTA, 17.61 mW in the router's timer).

The scan flop's clock pin has seven internal power groups with a condition
on its other pins and one group without a condition. OpenSTA adds every
group of an input pin, each at the probability of its condition and the
unconditioned one at 1, so in a state that a condition names it counts two
tables. The router's timer uses the unconditioned group only for the states
that no condition names. ``make power-timers`` shows this on one
``sg13g2_sdfrbpq_1`` with its clock at 240 million transitions per second
and every other pin still, with the kit's typical Liberty and with a copy
that lacks the unconditioned group:

.. list-table::
   :header-rows: 1

   * - Flop internal power, uW
     - D low
     - D high half the time
     - D high
   * - OpenSTA, kit's Liberty
     - 5.04
     - 3.79
     - 2.54
   * - Router's timer, kit's Liberty
     - 2.50
     - 2.52
     - 2.54
   * - Both, without the unconditioned group
     - 2.50
     - 1.25
     - 0.00

With D high no condition holds, and both timers give the unconditioned
group alone. The unconditioned group's values are close to the conditional
ones, mostly within 5%, which fits its reading as the default for the
remaining states. On that reading the sign-off's clock-pin figure, and so
its total, is about 16 mW high at the typical corner in R24. The breakdown
keeps the sign-off's figures, so that it adds up to them.

The enable report sees the same count flop by flop. It finds that the
sign-off charges a flop 2.02 times (median, quartiles 1.98 and 2.03, run
R24) the internal power that the Liberty tables give at the same toggle
rates. That factor is this double count. In function mode the conditions
name the states in which D equals Q, so a flop is counted twice while it
holds its value and once at an edge that changes it. The factor is about 1
for a flop that changes at most edges and about 2 for one that holds (range
1.00 to 2.08), so it is highest on the registers that a clock gate would
stop. The power plan therefore gives the gates' saving and the target both
as the sign-off prices them and as the Liberty intends (power plan,
Estimated saving).

Because the second table applies only while a flop holds, the sign-off's
clock-pin figure also moves with the data while the clock does not. From
R23 to R24 it rose by 2.14 mW, while the router's timer moved by 0.01 mW
(17.60 to 17.61 mW).

Circuit simulation of one flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R27 (``make flop-spice``) settles which pricing is right. It simulates
one ``sg13g2_sdfrbpq_1`` in ngspice with the kit's typical MOS models
(``mos_tt``) at 1.20 V and 25 C, under the one-flop test's conditions: a
120 MHz clock (8.333 ns), ideal ramps of 0.1 ns from 20% to 80% on every
input, 10 fF on Q, SCE and SCD low and RESET_B high. The flop runs four
cycles to settle, and the energy drawn from VDD is integrated over the next
32 whole cycles. Leakage is taken from the last 5 ns of a 30 ns stretch
with the clock stopped, and it is included in the figures below. Every case
runs on two netlists of the cell: the kit's SPICE netlist, which has no
wires, and one that Magic extracts from the cell's layout with
capacitances only.

The timers price the same activity, with the kit's typical Liberty: the
clock at 240 million transitions per second, and D and Q either still at
the held level or both at 120 million transitions per second with a duty
of one half. Their figures are totals, with the switching power of the
10 fF load and leakage.

.. list-table:: Energy drawn from VDD per clock cycle (fJ), run R27
   :header-rows: 1

   * - Case
     - Kit's netlist
     - Extracted netlist
     - OpenSTA
     - Router's timer
   * - D and Q held low
     - 19.07
     - 26.62
     - 41.98
     - 20.81
   * - D and Q held high
     - 19.19
     - 26.74
     - 42.60
     - 21.43
   * - D changes 1 ns after every rising edge, Q toggles
     - 55.41
     - 76.06
     - 83.19
     - 59.07
   * - D changes 1 ns after every falling edge, Q toggles
     - 55.28
     - 74.35
     - 83.19
     - 59.07
   * - Toggling over held low
     - 2.91
     - 2.86
     - 1.98
     - 2.84

The simulation supports the router's timer. A held flop draws 19.1 to
26.6 fJ a cycle, against the 42.0 fJ that OpenSTA charges, so even the
extracted netlist, the higher of the two, is 37% under OpenSTA. The
router's 20.8 fJ lies between the two netlists. The absolute level depends
on the netlist: the extracted one draws 35% to 40% more than the kit's in
every case. Its clock pin takes a charge of 4.68 fF times the supply on a
rising edge, against 3.75 fF in the kit's netlist and a
``rise_capacitance`` of 2.98 fF in the Liberty, so neither netlist is
exactly the one that the kit characterized. The ratio of a toggling cycle
to a held one does not depend on that scale, and it separates the two
pricings. It is 2.91 and 2.86 in simulation, 2.84 in the router's timer
and 1.98 in OpenSTA.

The clock pin's group without a condition is therefore the default for the
states that no condition names, and OpenSTA's sum counts a held flop's
clock pin twice. In R24 that puts the sign-off's clock-pin figure 16.3 mW
high, and the router's 38.33 mW is the better pricing of the workload
(Integration notes, Power).

Moving D's change into the clock's low phase changes the toggling energy by
0.2% on the kit's netlist and 2.3% on the extracted one, which no timer can
see. Leakage is under 0.1% of every case. With the clock stopped the flop
leaks 0.58 to 0.72 nW where D equals Q, close to the Liberty's 0.65 and
0.71 nW, and 2.7 to 3.5 nW where D differs from Q, against the Liberty's
0.71 and 0.79 nW.

The target fails when ngspice exits with an error or prints one, when a
measure is missing, when the window does not hold exactly 32 rising and 32
falling clock edges, when Q does not hold or toggle once a cycle as its
case requires, or when ngspice's integral and the driver's own trapezoid
integral of the written waveforms differ by more than 0.5% (at most 0.012%
in R27). It also fails when the timers' pricing of the held case differs
from ``make power-timers`` by more than 0.001 uW. ``make flop-spice-bad``
makes two decks from the template, one with its clock source held low and
one whose supply source has another name, and passes only if the driver
fails on the clock and on the supply. The eight decks take about five
minutes on four threads. A 5 ps time step and Gear integration, tried by
hand on two cases, moved the figures by less than 0.1%.

The simulation has these limits:

- It covers one cell at one corner, one slew and one load. The other flop
  cells were not simulated.
- Magic's extraction has no resistance, and its capacitance rules are not
  those of the kit's extraction for sign-off.
- The timers take D and Q as independent, so they price both toggling
  cases alike.

From R23 to R24
---------------

Run R23 priced a light workload of 64x16 frames with 4 windows and 5
regions. R24 prices the product's use case at a line scale of 1/60 on the
same layout of release 1.2. The total rose from 48.46 to 54.76 mW.

.. list-table:: Power by class at the typical corner (mW)
   :header-rows: 1

   * - Class
     - R23
     - R24
     - Change
   * - Clock tree buffers, inverters and clock gates
     - 15.102
     - 15.097
     - -0.005
   * - Flops' clock pins
     - 31.763
     - 33.902
     - +2.139
   * - Flops' data, switching and leakage
     - 0.544
     - 0.824
     - +0.280
   * - Combinational logic, ties, repair and hold cells
     - 0.713
     - 1.146
     - +0.433
   * - SRAM macros
     - 0.338
     - 3.787
     - +3.449
   * - Total
     - 48.459
     - 54.755
     - +6.296
   * - Router's timer, total
     - 34.186
     - 38.332
     - +4.146
   * - Router's timer, flops' clock pins
     - 17.596
     - 17.610
     - +0.014

The changes come from the workload:

- The FIFO's two-port SRAM rose from 0.09 to 3.77 mW. The pixels now fill
  84% of the raster, against 64x16 pixels in a 160x40 raster (16%) in R23,
  so the SRAM is written and read on most cycles.
- The flops' clock pins rose by 2.14 mW in OpenSTA and not in the router's
  timer (Two timers). Most of it is in the scaler (+0.89 mW) and the fetch
  (+0.70 mW), whose registers hold their values on more of the edges.
- The pixel path's data and logic rose by 0.71 mW, mostly in the region
  checkers' CRCs (12 regions against 5), the region bank and the
  frozen-frame monitor.
- The telltale plane's SRAMs fell from 0.24 to 0.01 mW, since the run draws
  about a sixtieth of the product's telltale work per frame. The bus is
  idle for most of the run's shorter frames, so ``clk_axi`` fell from 1.06
  to 0.92 mW.
- The clock trees do not move, as they toggle on every edge in both runs.

.. list-table:: Units that moved by 0.1 mW or more (mW)
   :header-rows: 1

   * - Unit
     - R23
     - R24
     - Change
   * - FIFO
     - 1.162
     - 4.916
     - +3.754
   * - Scaler
     - 10.714
     - 11.700
     - +0.986
   * - Fetch
     - 8.707
     - 9.376
     - +0.669
   * - Region checkers
     - 4.040
     - 4.641
     - +0.601
   * - Frozen-frame monitor
     - 0.385
     - 0.636
     - +0.251
   * - Fill
     - 4.084
     - 4.328
     - +0.244
   * - Region bank, shared CRC and errors
     - 0.674
     - 0.905
     - +0.231
   * - CSR
     - 0.212
     - 0.098
     - -0.114
   * - Icon banks
     - 0.217
     - 0.003
     - -0.214

The corners scale as before. The slow corner is 19.30% under the sign-off
and the fast corner 23.07% over it (R23: 19.44% and 23.30%).

.. list-table:: Power at each corner, OpenSTA with the kit's Liberty (mW)
   :header-rows: 1

   * - Corner
     - R23
     - R24
   * - slow_1p08V_125C
     - 39.038
     - 44.186
   * - typ_1p20V_25C
     - 48.807
     - 55.050
   * - fast_1p32V_m40C
     - 59.751
     - 67.385

Results of run R24
------------------

.. include:: power_tables.inc

Release 2.0 against release 1.2 and the estimate
-------------------------------------------------

``make power-report`` also sets release 2.0's power by unit and class
against release 1.2 in run R26 (55.123 mW) and against the renewed
estimate (power plan, Renewed estimate (R26)), which expects 19.300 mW.
Both come from ``scripts/power/baseline_r26.tsv``, which ``make
power-baseline`` generates from R26's power breakdown and from ``make
enable-report`` run on R26's files with release 1.2's RTL
(``ENABLE_DESIGN``). The estimate's saving is split where the breakdown
counts it:

- the flops' clock pins, the hold muxes and their select buffers, the gates
  and the enable buffers go to the unit of the group's flops, and a group
  that spans two units is split by its flops;
- the leaf nets, the leaf buffers and the 11 pads go to the clock trees,
  since the tree's repeaters and their nets form their own row.

A unit that is more than 20% and more than 0.1 mW off its estimate must
have a reason in ``scripts/power/estimate_reasons.tsv``, or the report
fails. A reason for a unit that the breakdown lacks also fails, and a
reason for a unit within its estimate is noted. ``make power-report-bad``
runs the comparison on a copy of the reasons table without its first
reason and passes only if it fails on that unit.

We compared run R28, the record run of release 2.0. It draws 26.874 mW,
28.249 mW under R26 and 7.574 mW over the estimate, and six units need a
reason:

- None of the 14 pipeline groups that the estimate gated on their stage
  valids has a gate in the RTL: the fetch's ``icon_q``, four groups of the
  fill, four of the scaler, three of the main pipe and blenders, one of the
  input stage and the FIFO's capture word. Their flops' clock pins draw
  5.599 mW where the estimate left 1.613 mW, which is 3.986 mW of the
  4.001 mW by which that class exceeds the estimate.
- The slices of 8 give the scaler 264 gates, the fetch 206 and the fill 64,
  where the estimate priced 56, 41 and 23. The clock gates' class draws
  1.164 mW against the estimate's 0.570 mW.
- The clock trees are 2.934 mW (38%) over the estimate. R28's trees were
  built with a skew bound of 0.10 ns, and the DEF has 5,933 tree buffers
  against R26's 3,796. Of these, 2,320 sit below the gates of the slices
  of 8 (the scaler's ``ctx`` group reaches its 892 flops through 112 gates
  and 443 leaf buffers). The tighter bound takes larger buffers, so the
  1,288 ``sg13g2_buf_8`` alone draw 6.397 mW of the tree's 10.632 mW. A
  trial layout built with a bound of 0.15 ns had 706 of them at 4.187 mW
  and a tree of 8.463 mW.
- The frozen-frame monitor's ``signature`` has no gate, and the D pins of
  ``freeze_signature`` follow the running signature now that its hold mux
  is gone.

The fetch has 28 hold cells in R28 (44 in R26). The main pipe is 0.088 mW
(25%) over, under the 0.1 mW floor, because its stages have no gate either.

Run R30, the same release after the mends of design review R6-1 to R6-5
and with the stages' corner-scaled estimates, draws 27.555 mW, 8.255 mW
over the estimate, with the same six units off it. Its clock trees draw
11.302 mW (+3.604 mW, +47%) with 5,693 tree buffers, 1.446 mW more than
R29's 9.856 mW with 5,551; that rise was not traced, since R29's tree
was not kept. Its flops' clock pins draw 9.292 mW. The reasons in the
table below were read on R28's build and were not read again on R29's or
R30's; their figures are R28's.
The 588 cells of the 28 spare clusters draw nothing. Their flops, gates and
ties form the "Ports only" row, and their logic cells, which have no output
net, count as antenna diodes.

.. include:: power_compare.inc

Limits
------

- The split holds the other pins' duties, so the conditions keep the
  workload's weights, but the timer takes the pins' states as independent.
  The clock's share of the energy of a Q transition stays with the data, as
  does the D pin's internal power.
- Only the flops are split. The clock gates and the SRAMs' clock pins stay
  whole in their classes.
- Glitches are not counted, since the activity comes from a run without
  cell delays.
- A cell that feeds registers of two clocks is not divided between them,
  and a layout buffer shared by two units goes to the one with more loads.
- The corners keep the typical corner's activity, and the fast corner's
  SRAM figures are at -55 C.
- The workload is the sign-off's, the product's use case at a line scale
  of 1/60. Other display contents, and register traffic at a higher rate,
  were not priced.
- The estimate's parts are split by unit from its group table, whose
  figures have five significant digits, so a unit's estimate can be off by
  a few uW.
- The 0.15 ns tree that the clock trees' reason sets against R28's is that
  of a trial layout, which is no record run. Its figures only show what the
  skew bound costs and are not release figures.
- The sign-off's figures, and so every table here, carry OpenSTA's double
  count of the flops' clock pins, which run R27 confirms in a circuit
  simulation (Two timers).
