R17 and R18 release 1.1 runs
============================

R17 cloned commit ``a2be4b3`` into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and ran ``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8``: the technology set-up, release
1.0's RTL from the repository's with ``eco/rtl.patch`` reversed, every
layout stage of release 1.0, the ECO of R16d, the GDS, the views and their
read-back, the synthesis of the repository's RTL, the whole sign-off run on
the ECO's layout, release 1.0's layout check, the floorplan check, the own
checks and their bad inputs, the ECO's equivalence and the comparison of
the models with release 1.0's. It took 68 minutes on 8 threads, with a
bench and mutant run beside it, and ended without an error.
``runs/signoff.csv`` was committed from it (``29a6bc4``).

R18 pulled ``29a6bc4`` into the same checkout, which adds the bench case
``commit_short_line0`` and the record, and ran ``make signoff
SIGNOFF_FLAGS=--release NUM_THREADS=8`` on R17's build. No stage was
redone, since no input of one had changed, and the run took 34 minutes and
ended without an error.

Release 1.0's layout was rebuilt with its digest, and the ECO's DEF equals
the one of R16d (md5 ``952909ed``)::

   PASS release 1.0: build/mizar_sdp/5_finish.def 51617654613dc99841763fa548ebd7f6, release 1.0 51617654613dc99841763fa548ebd7f6

Sign-off
--------

R17, with ``--record``::

   SIGNOFF PASS mizar_sdp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in that folder. The ECO's hold
slack is +0.078 ns against R14's +0.088 ns, more than the record's 2%, so
R18 compares against R17's record.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 164 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 125 of 35176 compare points rest on 20000 random cycles
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/cfg_shadow.sv:67: '!commit_ack' stuck at 1 ...
           note: survivor 93 (control): rtl/tt_scale.sv:144: ... in the logic of u_core.u_tt.u_scale.ctx_width_m1
           note: survivor 97 (control): rtl/tt_scale.sv:472: u_core.u_tt.u_scale.q_rp is never reset

R18, with ``--release`` and the record check comparing against R17's
``runs/signoff.csv``::

   SIGNOFF PASS mizar_sdp: 31 passed; not applicable: rebuilt, levels, faults

Its ``lock`` check passed, and ``record`` passed 16 of 16. The mutants
check now leaves only 92 and 97, both proven by ``make formal``: the case
``commit_short_line0`` kills 93.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/cfg_shadow.sv:67: '!commit_ack' stuck at 1 ...
           note: survivor 97 (control): rtl/tt_scale.sv:472: u_core.u_tt.u_scale.q_rp is never reset
   PASS  record       16 of 16 items passed

The ``frozen`` check counts 1,379 nets whose wires differ from release
1.0's: the ECO's 113 and the neighbours that the router moved.

Own checks
----------

From R17:

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS rtl in_ready: unknown in 0 samples
   (every control output of the RTL, the resynthesized netlist and 6_eco.v alike)
   NOTE netlist build/mizar_sdp/6_eco.v scan_out: not judged, the last flop of a chain may have no reset
   PASS chains: 12 listed in build/mizar_sdp/reports/eco/scan_chains.txt, 12 expected
   PASS chain 5: 994 flops, 200 bits out after exactly 994 shifts, 0 wrong
   PASS chain 6: 992 flops, 202 bits out after exactly 992 shifts, 0 wrong
   (the other ten chains alike, 380 to 991 flops, 0 wrong)
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/6_eco.gds
   PASS def: 0 lines name TopMetal2 in build/mizar_sdp/6_eco.def
   PASS mean: global route 585650.6 fF against 615914.9 fF extracted over 62676 nets, -4.9%, limit 10%
   PASS nets: 41320 of 45638 nets over 20 um within 20% (90.5%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.246 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.065 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.128 ns, margin 0.250 ns
   PASS Metal1 to TopMetal2: no density maximum broken
   views: 23 of 23 checks passed
   (make eco-equivalence: equivalent, exit 0)

Every own check failed on its bad input, and the floorplan check passed
on every item. The stage margins compare release 1.0's layout stages, which
the ECO keeps, with the ECO's sign-off slack. The correlation compares
release 1.0's global route with the sign-off extraction of the ECO's
layout, so the ECO's new nets, which that route lacks, are not among its
nets; the per-net figure moved from 90.6% (R14) to 90.5%.

R18 ran the same own checks on the same build with the same results
(latency 5 cycles, correlation 90.5% and -4.9%, margins +0.246, +0.065 and
+0.128 ns).

Models against release 1.0
--------------------------

.. code-block:: text

   models: 823 tables in build/mizar_sdp/views_1.0/mizar_sdp_slow.lib, 823 in build/mizar_sdp/views/mizar_sdp_slow.lib, 0 gone, 0 new
   models: largest change 0.0330 ns in one table entry; 88 tables change by more than 1 ps
     0.0330  pin clk_pix related clk_pix minimum_period  rise_constraint
     0.0312  pin fault_crc related clk_core rising_edge  cell_fall
     0.0245  pin scan_out[5] related clk_core rising_edge  cell_rise

The integration notes give every corner.

Worst paths
-----------

``scripts/reports/worst_paths.py`` on R18's timing reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint, endpoint
     - Largest delay
     - What limits it
   * - func setup, slow, 1 to 5
     - +0.731, +0.741, +0.743, +0.747, +0.747 ns
     - ``u_core.u_tt.u_icon3.u_macro`` to ``u_core.u_tt.u_fetch.icon_q[250]``
       (then ``icon_q[246]``, ``[249]``, ``[247]``, ``[248]``)
     - 6.79 ns, the icon SRAM's read (``A_DOUT[58]`` and its neighbours)
     - the SRAM's access time at the slow corner; the wire to the
       register adds under a picosecond
   * - func hold, fast
     - +0.078 ns
     - ``u_fifo.read_ptr[6]`` to the FIFO's SRAM ``u_fifo.u_sram.u_macro``
     - 0.265 ns, the launching flop's clock to output
     - the SRAM's hold requirement on its read address against a capture
       clock 62 ps later than the launch; the router moved this net for
       the ECO's nets around the SRAM's corner (R14: +0.088 ns on a scan
       link)
   * - shift setup, slow
     - +14.344 ns
     - ``rst_axi_n`` to ``u_csr.g_region[6].region_q[16]``
     - 0.573 ns, ``rebuffer6017`` in the reset's buffer tree
     - the port's 16 ns input budget and 26 cells of reset tree, which
       scan mode takes straight to the registers

Figures
-------

Setup slack +0.731 ns at the slow corner (typical +1.509, fast +1.905),
hold +0.078 ns at the fast one, shift setup +14.344 and hold +0.312 ns at
the slow corner, port skew 0.103 ns, power 48.5 mW on the workload run,
static IR drop 0.059% on VDD and 0.051% on VSS, 0 DRC markers, LVS 13 of
13, 47,552 cells synthesized from the RTL and 62,248 placed, 55.5%
utilization, 5.262 m of signal wire. The bench passes its 12 runs, with
99.2% of lines and 98.2% of branches covered, and mutants 30 of 30 and 18
of 20 (90%) in control logic.

Not run: the kit's stricter antenna deck, and any check of Activ and
GatPoly density, which are the chip's with its fill. The equivalence of the
final netlist with the RTL rests on random simulation for 125 of its 35,176
compare points, as the sign-off command notes.
