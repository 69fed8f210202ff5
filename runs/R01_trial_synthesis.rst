R01 trial synthesis
===================

The full RTL was synthesized at the slow corner with the functional
constraints, once with 16 regions, as planned, and once with 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 regions
     - 12 regions
   * - Instances
     - 51,982
     - 47,558
   * - Logic cells without buffers and ties
     - 48,012
     - 44,282
   * - Flops on clk_core / clk_axi / clk_pix
     - 9,833 / 2,068 / 380
     - 8,916 / 1,764 / 380
   * - Standard-cell area (um2)
     - 994,572
     - 897,428

The estimate was 31,000 instances. The largest contributors at 16 regions
were the horizontal scaler (about 10,200 cells, two copies of the line
context), the 16 region checkers (about 610 each), the descriptor walk
(about 8,300) and the bus-side registers (about 5,100). The synthesis log
gave::

   Note: [FLOW-040] 47558 cells, 11060 of them registers, area 1803032.8; the clock of 8.33 ns is met
   with 0.006 ns to spare, by an estimate of the layout

Decision: NUM_REGIONS is set to 12, the count nearest the estimate that the
customer accepts. The count stays about 53% over the estimate and within the
limit of 62,000. At 11,060 flops the eight planned scan chains would hold
about 1,380 flops each, over the plan's 1,200, so the scan ports were
widened to twelve chains.

Not checked in this run: timing beyond the synthesis estimate.
