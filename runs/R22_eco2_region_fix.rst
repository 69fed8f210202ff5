R22 ECO 2 with the region checkers' fix, and its record run
===========================================================

The random regression, reduced seed by seed after R21, found one more fault
of the RTL (design review R4-5): a restart forces every region's compare
until the next frame end, and where the restarted frame had none, because
its last line ended early, the forced flags stayed set into the next good
frame, which then went uncompared. ``region_check`` now ends the flag at a
frame's first pixel as well as at the compare (``frame_break = compare ||
pixel_sof``). Release 1.1's chip layout is unchanged, so ECO 2 takes this
fix on top of R20's edit, from the same ``6_eco``.

Edit
----

Each checker's forced term is one ``a21oi`` in front of its forced flag,
with an input that reads compare, inverted, and nothing else of that flag's
logic reads compare. ``flow/mizar_sdp/eco2_edit.tcl`` finds that pin for
each of the 12 regions by tracing compare's buffer tree into the flag's
fanin, and moves it to a new NOR of compare and ``pixel_sof``, two copies
of six loads each. ``pixel_sof``'s register gets a buffer for its scan load
and the two new ones, and the inverter that fed the pins goes::

   added eco2_frame_break_n_high sg13g2_nor2_1 861.120 914.760
   added eco2_frame_break_n_low sg13g2_nor2_1 757.920 907.200
   added eco2_pixel_sof_copy sg13g2_buf_1 1011.360 1092.420
   removed rebuffer14040

The stage also takes flow library 1.2.0's new protection of nets
(``eco_protect_nets = clock ports``, ``eco_protect_pins = RESET_B SCE``):
the new cells are legalized off the low wires of clock nets, of the nets
next to the ports and of the reset and scan enable trees, so that none of
these is cleared and routed again. Protecting every net instead moved the
new register ``frame_busy`` 657 um from its seed, so only these classes are
protected.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20b (R21)
     - R22
   * - Cells added, removed
     - 31, 0
     - 34, 1
   * - Nets routed again (changed, cleared)
     - 139 (79, 60)
     - 147 (86, 61)
   * - Cleared clock, port and reset or scan enable nets
     - 3 clock nets, ``scan_out[0]``'s, 4 reset and 3 scan enable nets
     - none
   * - Other nets whose wiring changed
     - 0
     - 0
   * - Detailed route calls, violations
     - 1, 0
     - 1, 0
   * - Wire added (mm)
     - +9.0
     - +10.5
   * - Largest displacement of a new cell (um)
     - 15.4
     - 19.3

``make eco-equivalence`` proves ``7_eco2.v`` equal to the repository's RTL
(exit 0, no difference). ECO 1 rebuilds with release 1.1's digest with the
new library (``952909ed``).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the working build at commit
``d3aef41`` (the edit; the bench then lacked the last model fixes of the
random run, which change no figure of the record), with regressions running
beside it, took 68 minutes and ended without an error::

   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 630 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  electrical   19 of 19 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/cfg_shadow.sv:67: '!commit_ack' stuck at 1 ...
           note: survivor 97 (control): rtl/tt_scale.sv:472: u_core.u_tt.u_scale.q_rp is never reset
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` was committed from it (``6c6f95a``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - Setup, slow / typical / fast (ns)
     - +0.728 / +1.507 / +1.904
     - +0.729 / +1.505 / +1.902
   * - Hold, fast (ns)
     - +0.078
     - +0.078
   * - Shift setup, hold at slow (ns)
     - +14.332, +0.312
     - +14.329, +0.312
   * - Power, workload run (mW)
     - 48.46
     - 48.46
   * - Placed cells, wire (m)
     - 62,279, 5.271
     - 62,281, 5.272
   * - RTL simulation of the bench (s)
     - 27.1
     - 32.7, under load
   * - Coverage, lines / branches
     - 99.5% / 98.7%
     - 99.4% / 98.5%

The worst paths are R21's: five setup paths from the icon SRAM ``u_icon3``
into ``icon_q[250,246,249,247,248]`` at +0.729 to +0.745 ns (6.79 ns of SRAM
read), hold +0.078 ns from ``u_fifo.read_ptr[6]`` into the FIFO SRAM, and
shift setup +14.329 ns from ``rst_axi_n`` into ``u_csr`` through the reset
tree. The own checks all passed with their bad inputs failing, and the views
read back 23 of 23.

Models against release 1.1
--------------------------

``make compare-models`` now compares with release 1.1's models by default.
In the functional models the largest change is the clock to output of
``s_axi_rdata[1]``, +74 ps at slow (+48 typical, +32 fast), where a rerouted
net of the edit now runs beside its held wire. Every other functional table
moves by at most 10 ps. In the shift-mode models the setup of
``rst_core_n`` grows by up to 0.38 ns at slow: the new flop ``frame_busy``
loads a reset net, which the ECO must route again.
