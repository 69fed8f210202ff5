R21 record run of release 1.2
=============================

R21 cloned commit ``30c41d4`` into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and ran ``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8``: the technology set-up, release
1.0's RTL from the repository's with ``eco/rtl.patch`` reversed, every
layout stage of release 1.0, ECO 1 and ECO 2 in turn, the GDS, the views
and their read-back, the synthesis of the repository's RTL, the whole
sign-off run on ``7_eco2``, the checks of release 1.0's and release 1.1's
layouts, the floorplan check, the own checks and their bad inputs, the
ECO's equivalence and the comparison of the models with release 1.0's. It
took 92 minutes on 8 threads and ended without an error (make exit 0).
``runs/signoff.csv`` was committed from it. No ``--release`` run was made,
since release 1.2 is held open (README, Open).

Both released layouts were rebuilt with their digests, and ECO 2 gave the
figures of its scratch run::

   PASS release 1.0: build/mizar_sdp/5_finish.def 51617654613dc99841763fa548ebd7f6, release 1.0 51617654613dc99841763fa548ebd7f6
   PASS release 1.1: build/mizar_sdp/6_eco.def 952909ed20c296e53dfa1cca1e6f794f, release 1.1 952909ed20c296e53dfa1cca1e6f794f
   ECO: 31 added, 0 removed, 0 resized, 0 moved, 139 nets routed again
   ECO: 33 nets routed again keep the spacing Metal2:Metal5 *2
   ECO: 62680 nets hold their wires
   ECO: detailed route call 1 leaves 0 violations
   ECO: wiring changed on 106 nets routed again and 0 other nets

Sign-off
--------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 618 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 126 of 35179 compare points rest on 20000 random cycles
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/cfg_shadow.sv:67: '!commit_ack' stuck at 1 ...
           note: survivor 97 (control): rtl/tt_scale.sv:472: u_core.u_tt.u_scale.q_rp is never reset
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

The first sign-off of R20's edit, in a scratch build, failed ``electrical``:
the stop term of the x count drove 11 gates and the new idle decode made
``state[3]`` drive 9, against a fanout of 8. The edit at ``30c41d4`` splits
the term and takes ``state[3]`` through a buffer that also takes its scan
load; it adds 31 cells where R20 added 29.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R18)
     - Release 1.2 (R21)
   * - Setup, slow / typical / fast (ns)
     - +0.731 / +1.509 / +1.905
     - +0.728 / +1.507 / +1.904
   * - Hold, fast (ns)
     - +0.078
     - +0.078
   * - Shift setup, hold at slow (ns)
     - +14.344, +0.312
     - +14.332, +0.312
   * - Port skew (ns)
     - 0.103
     - 0.102
   * - Power, workload run (mW)
     - 48.45
     - 48.46
   * - IR drop, VDD / VSS
     - 0.059% / 0.051%
     - 0.059% / 0.051%
   * - Placed cells, utilization
     - 62,248, 55.5%
     - 62,279, 55.5%
   * - Wire (m)
     - 5.262
     - 5.271
   * - RTL simulation of the bench (s)
     - 16.8
     - 27.1
   * - Coverage, lines / branches
     - 99.2% / 98.2%
     - 99.5% / 98.7%
   * - Mutants, all / control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The bench's RTL simulation grew with the random parts of the runs
``frozen`` and ``axi`` and the new cases of ``frame_size``.

Worst paths
-----------

.. code-block:: text

   setup, func, slow
   0.7283 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[250]$_DFF_P_
   0.7374 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[246]$_DFF_P_
   0.7404 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[249]$_DFF_P_
   0.7436 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[247]$_DFF_P_
   0.7440 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[248]$_DFF_P_
   hold, func, fast
   0.0779 u_fifo.read_ptr[6]$_DFF_PP0_ -> u_fifo.u_sram.u_macro
   setup, shift, slow
   14.3316 rst_axi_n -> u_csr.g_region[6].region_q[16]$_DFFE_PP_

Own checks
----------

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS rtl in_ready: unknown in 0 samples
   PASS netlist build/mizar_sdp/eco_synth/mizar_sdp.v in_ready: unknown in 0 samples
   PASS netlist build/mizar_sdp/7_eco2.v in_ready: unknown in 0 samples
   (every control output of the RTL and both netlists alike)
   NOTE netlist build/mizar_sdp/7_eco2.v scan_out: not judged, the last flop of a chain may have no reset
   PASS chains: 12 listed in build/mizar_sdp/reports/eco2/scan_chains.txt, 12 expected
   PASS chain 5: 994 flops, 200 bits out after exactly 994 shifts, 0 wrong
   (the other eleven chains alike, 380 to 992 flops, 0 wrong)
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/7_eco2.gds
   PASS def: 0 lines name TopMetal2 in build/mizar_sdp/7_eco2.def
   PASS mean: global route 585650.6 fF against 617543.7 fF extracted over 62676 nets, -5.2%, limit 10%
   PASS nets: 41249 of 45638 nets over 20 um within 20% (90.4%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.249 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.068 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.131 ns, margin 0.250 ns
   views: 23 of 23 checks passed
   (make eco-equivalence: equivalent, exit 0)

Every own check failed on its bad input. The correlation and the stage
margins compare release 1.0's global route and stages with the sign-off
extraction and slack of release 1.2's layout.

Models against release 1.0
--------------------------

.. code-block:: text

   models: 823 tables in build/mizar_sdp/views_1.0/mizar_sdp_slow.lib, 823 in build/mizar_sdp/views/mizar_sdp_slow.lib
   models: largest change 0.5594 ns in one table entry; 628 tables change by more than 1 ps
     0.5594  pin scan_out[0] related clk_core rising_edge  cell_rise
     0.0367  pin fault_crc related clk_core rising_edge  cell_fall
     0.0330  pin clk_pix related clk_pix minimum_period  rise_constraint
   models: 846 tables in build/mizar_sdp/views_1.0/mizar_sdp_shift_slow.lib, 846 in build/mizar_sdp/views/mizar_sdp_shift_slow.lib
   models: largest change 0.5594 ns in one table entry; 651 tables change by more than 1 ps
     0.3911  pin rst_core_n related clk_core setup_rising  fall_constraint

The clock to output of ``scan_out[0]`` grows by 0.56 ns at slow, and the
setup of ``rst_core_n`` in shift mode by 0.39 ns. The net behind
``scan_out[0]``'s output buffer (``net13053``) is one of the 60 nets that
ECO 2 routed again because their wires lay over its new cells, as are
three clock nets (``clknet_9_72__f_clk_core``, ``clknet_leaf_205_clk_core``,
``clknet_leaf_802_clk_core``). Sign-off passes with them, but the chip
sees these models change by more than release 1.1's did (33 ps).
