R23 release run of release 1.2
==============================

R23 cloned commit ``6c6f95a`` into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and ran ``make signoff
SIGNOFF_FLAGS=--release NUM_THREADS=8``: release 1.0's layout, ECO 1 and
ECO 2 in turn, the GDS, the views and their read-back, the whole sign-off
run on ``7_eco2`` with the release bars, the checks of release 1.0's and
release 1.1's layouts, the own checks and their bad inputs, the ECO's
equivalence and the comparison of the models with release 1.1's.
``signoff/pending`` was empty. It took 93 minutes and ended without an
error (make exit 0)::

   PASS release 1.0: build/mizar_sdp/5_finish.def 51617654613dc99841763fa548ebd7f6, release 1.0 51617654613dc99841763fa548ebd7f6
   PASS release 1.1: build/mizar_sdp/6_eco.def 952909ed20c296e53dfa1cca1e6f794f, release 1.1 952909ed20c296e53dfa1cca1e6f794f
   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 630 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/cfg_shadow.sv:67: '!commit_ack' stuck at 1 ...
           note: survivor 97 (control): rtl/tt_scale.sv:472: u_core.u_tt.u_scale.q_rp is never reset
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mizar_sdp: 31 passed; not applicable: rebuilt, levels, faults

ECO 2 gave the DEF of R22's working build bit for bit (md5 ``2c876a8e``).
The kit's extra DRC rules, which the release bars leave out at this size,
ran in R22 on the same layout with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R18)
     - Release 1.2 (R23)
   * - Setup, slow / typical / fast (ns)
     - +0.731 / +1.509 / +1.905
     - +0.729 / +1.505 / +1.902
   * - Hold, fast (ns)
     - +0.078
     - +0.078
   * - Shift setup, hold at slow (ns)
     - +14.344, +0.312
     - +14.329, +0.312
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
     - 62,281, 55.5%
   * - Wire (m)
     - 5.262
     - 5.272
   * - RTL simulation of the bench (s)
     - 16.8
     - 33.4
   * - Coverage, lines / branches
     - 99.2% / 98.2%
     - 99.4% / 98.5%
   * - Mutants, all / control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The bench's RTL simulation grew with the random parts of the runs
``frozen`` and ``axi`` and the cases of ``frame_size``, and stays within the
40 s that the sign-off bench may take.

Worst paths
-----------

``scripts/reports/worst_paths.py`` on R23's timing reports:

.. code-block:: text

   setup, func, slow
   +0.729 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[250]   data 6.793 ns, SRAM read 6.793 ns
   +0.738 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[246]
   +0.741 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[249]
   +0.745 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[247]
   +0.745 u_core.u_tt.u_icon3.u_macro -> u_core.u_tt.u_fetch.icon_q[248]
   hold, func, fast
   +0.078 u_fifo.read_ptr[6] -> u_fifo.u_sram.u_macro (clk_pix), data 0.466 ns through 4 cells
   setup, shift, slow
   +14.329 rst_axi_n -> u_csr.g_region[6].region_q[16] (clk_axi), 7.872 ns through 26 cells of the reset tree

Own checks
----------

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS rtl in_ready: unknown in 0 samples
   (every control output of the RTL, the ECO's synthesized netlist and 7_eco2.v alike)
   PASS chains: 12 listed in build/mizar_sdp/reports/eco2/scan_chains.txt, 12 expected
   PASS chain 5: 994 flops, 200 bits out after exactly 994 shifts, 0 wrong
   (the other eleven chains alike, 380 to 992 flops, 0 wrong)
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/7_eco2.gds
   PASS def: 0 lines name TopMetal2 in build/mizar_sdp/7_eco2.def
   PASS mean: global route 585616.3 fF against 617615.5 fF extracted over 62675 nets, -5.2%, limit 10%
   PASS nets: 41249 of 45637 nets over 20 um within 20% (90.4%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.248 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.067 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.134 ns, margin 0.250 ns
   views: 23 of 23 checks passed
   (make eco-equivalence: equivalent, exit 0)

Every own check failed on its bad input, and the checks of releases 1.0 and
1.1 failed on their damaged copies. The models against release 1.1's are
those of R22 (integration notes). The port tables of the integration notes
and the pictures come from this run's build.
