R03 first full pass and sign-off
================================

The placed trial netlist was taken through the clock trees, global and
detailed routing, fill, the GDS merge and the hand-off views, and then
through the whole sign-off run (``signoff run signoff/mizar_sdp.toml``,
78 minutes). The stages take about 3.5 minutes at 4 threads.

Clock trees
-----------

Without a buffer distance the tree builder gave about 1.7 ns of insertion at
the slow corner. At 160 um it built a 39-level clk_core tree with 5.5 ns of
latency, so none is set. Buffers at the clk_axi root bring its fast-corner
insertion to clk_core's (review row DR-14):

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_axi balanced
     - not balanced (earlier netlist)
   * - Mean insertion, fast corner, clk_core / clk_axi (ns)
     - 0.710 / 0.707 (sign-off)
     - not recorded
   * - Hold cells, all
     - 2,065
     - 3,750
   * - Hold cells on clk_axi and clk_core paths
     - 1,612
     - 3,111

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (core / axi / pix)
     - Hold, fast (core / axi / pix)
   * - after the tree, placement estimates
     - 0.809 / 3.448 / 3.651
     - 0.100 / 0.102 / 0.116
   * - global route
     - 0.837 / 3.916 / 3.693
     - 0.085 / 0.110 / 0.114
   * - detailed route, extracted
     - 0.739 / 3.395 / 3.695
     - 0.012 / 0.112 / 0.077

Global route overflow 0, router violations 0, antenna violations 0,
60,725 cells and 55.2% utilization.

Sign-off
--------

Passed: lock, design, size, placement, antenna, grid, equiv, parasitics,
corners, slack, constrained, clocks, exceptions, sdc, lvs, routing, macros,
rtl and drc (the extra rules included). Failed:

* electrical: three palette outputs over their capacitance limit::

     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_tt.u_palette.u_macro/A_DOUT[30] 70.51 fF (at most 64)

  The palette's pins faced the top edge of u_line0 with only the two macro
  halos, 40 um, between them, so its read data ran about 450 um to the
  first row. Fix: a 120 um channel with 40 um of rows between them. After
  the fix electrical passes, with setup slack 0.779 ns and hold slack
  0.067 ns (``--only slack,electrical,clocks,routing,antenna``).
* structure: the byte-address bits 1:0 of the AXI ports are unread. They
  are listed with their reason.
* crossings: 145 crossing bits were not listed. The pixel-side settings are
  listed as qualified data, the toggles and Gray pointers as synchronizers.
  structure and crossings then pass.
* bench, gatesim, mutants, coverage, power, ir, goals: every bench run hit
  its 6 ms watchdog, because the first ``PIX_UPDATE`` after a reset waited
  for the end of a 2200x750 raster, 16.7 ms. The specification now loads
  pixel-side settings at once while the output shows no picture.
* record: no ``runs/signoff.csv`` yet.

Not checked in this run: the bench, and with it coverage, mutants, gate-level
simulation, power and IR drop.
