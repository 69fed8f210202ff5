R07 hand-off views and their read-back
======================================

We built the hand-off views with ``make views`` at commit ``836c19d`` in a
build folder of our own, with 4 threads. The layout was built again there
from synthesis, and its ``5_finish.def`` equals that of R05 (commit
``9badf12``, md5 ``e68b5622``), so every figure below belongs to the R05
layout. The views and the read-back took 80 s, the extraction 25 s of it.
``FINAL=6_eco`` was run as well and gave the same views and read-back,
since the ECO database of this layout equals the finished one.

Cause
-----

The SPEF of the views came from the layout tool's own extraction of the
saved database. Against sign-off's extraction of the same layout in R05 it
read a quarter of the resistance and about 7% more capacitance per net.

* The database saved by the flow carries the set-up's via resistances
  (2 ohm for Via1 to Via4, 0.4 ohm for TopVia1), which the layout tool
  writes into the technology when the set-up is sourced. Sign-off takes
  the technology LEF's values (20 ohm and 4 ohm). With these set in the
  layout tool's session, total resistance came within 0.35% of sign-off's.
* The layout tool's extractor still read capacitance its own way: +1.97%
  in total, +6.7% on the median net, and the largest nets 5 to 6% low. A
  coupling threshold of 0.1 fF, a context depth of 5 or 10 layers, a
  coupling reach of 10 or 20 tracks and exact pricing each left the total
  unchanged to 0.1 fF.

Fix
---

``scripts/views/extract.tcl`` now extracts in OpenROAD with OpenRCX, from
the DEF with the LEFs as sign-off reads them, and writes the three corners
by scaling ``*C_UNIT`` by 1.12, 1.0 and 0.88. The layout tool then writes
the Liberty of each corner from that corner's SPEF, and the LEF, netlist and
SDC as before. The three SPEFs equal sign-off's ``parasitics/*.spef`` of
R05 byte for byte, but for the ``*DATE`` line.

Typical SPEF against sign-off's (``scripts/views/compare_spef.py``), flat
timing of the views with the kit's Liberty, and the models' figures in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nets
     - 62,982, with 4 unread address ports that sign-off leaves out
     - 62,978, the same nets
   * - total capacitance
     - 651,481.5 fF (+1.967%)
     - 638,911.9 fF (0.000%)
   * - total resistance
     - 2,845,395 ohm (-75.9%)
     - 11,829,913 ohm (0.000%)
   * - per-net capacitance over sign-off's
     - median 1.067, 6,358 nets within 1%
     - 1.000, all 62,978 within 1%
   * - ``clk_core``, ``clk_axi``, ``clk_pix``
     - 54.264, 107.728, 33.636 fF against 54.178, 109.575, 32.695 fF
     - equal
   * - ``net8004``, the largest difference
     - 208.451 against 221.593 fF
     - equal
   * - setup slack slow, hold slack fast
     - +0.750, +0.042
     - +0.770, +0.045
   * - ``clk_core`` insertion delay, slow
     - 1.464 to 1.767
     - 1.504 to 1.809
   * - west input hold, slow and fast
     - 1.226, 0.518
     - 1.288, 0.576
   * - AXI output, longest at slow
     - 3.666
     - 3.749

The higher via resistance lengthens the clock trees by about 40 ps at the
slow corner, so the old models gave the chip 40 to 60 ps too little hold at
the block's inputs.

Timed with sign-off's Liberty (the flow platform's cell views, revision
0.1.3) in place of the kit's (0.1.4), the views give +0.795 ns setup and
+0.260 ns hold at slow, and +2.156 ns setup and +0.061 ns hold at fast.
Sign-off's R05 figures are +0.795, +0.260, +2.154 and +0.061 ns. The 2 ps at
fast setup come from the SDC view, whose port budgets refer to a register
chosen at the slow corner, where sign-off chooses one at each corner.

Read-back
---------

The read-back of ``make views``::

   PASS files: 10 views present
   PASS lef: mizar_sdp CLASS BLOCK 2460.0 x 1670.76 um, 213 pins with the DEF's layers and shapes (146 Metal2, 65 Metal3, 67 TopMetal1), obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, none on TopMetal2
   PASS gds: 5_finish.gds reads with the one top cell mizar_sdp and 673 cells, within the die
   PASS liberty slow: mizar_sdp_slow.lib loads, cell mizar_sdp with 211 ports, as in the LEF
   PASS netlist: mizar_sdp.v links against the kit's slow cell and SRAM Liberty, 62,480 instances, 211 ports as in the LEF
   PASS sdc: mizar_sdp.sdc sources no file and reads without a warning on the netlist, 3 clocks
   PASS spef slow: every net with a load annotated; 38 drivers without a load have no parasitics (s_axi_araddr x2, s_axi_awaddr x2, u_fifo.u_sram.u_macro/A_DOUT x32, u_fifo.u_sram.u_macro/B_DOUT x2); worst slack max 0.770 worst slack min 0.239
   PASS bad case: slow SPEF without net clk_axi: fails as it must (1 unannotated driver with loads (clk_axi), 0 partially annotated)
   PASS bad case: SDC with a missing port and a source line: fails as it must (SOURCES source .../views_check/bad/outside.tcl; SDC Warning 366: mizar_sdp.sdc line 696, port 'no_such_port' not found.)
   views: 13 of 13 checks passed

The typical and fast lines of the Liberty and SPEF checks read alike. A
folder without the fast SPEF failed at once (``FAIL files: missing
mizar_sdp.fast.spef``). The 38 drivers without parasitics drive no load:
the four unread address bits, the FIFO's unused port A outputs and its
two unused data bits. Sign-off's SPEF has no net for them either.

Not checked
-----------

* No shift-mode SDC is among the views. The Liberty models are functional
  only, and the shift constraints source the sign-off helper.
* The models leave out the exceptions that name a capturing clock. The only
  port path among them is ``scan_in[11]`` into its ``clk_pix`` chain in
  functional mode.
* The models' port figures are taken over slews up to 0.1 ns and a 20 fF
  load. The chip's slews at the ports are not known yet.
* The abstract obstructs TopMetal1 over the whole die, under the supply
  pins too. Joining the pins from TopMetal2 in a chip grid has not been
  tried, nor has any chip-level use of the views.
* The GDS read-back looks at its top cell and extent only.
* The layout stages still repair on the layout tool's extraction, with the
  set-up's via resistances. That is outside the views, and is part of the
  correlation work.
