R14 release 1.1 run from a clean checkout
=========================================

Commit ``428f61f`` was cloned into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and built by ``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8``: the technology set-up, release
1.0's RTL from the repository's with ``eco/rtl.patch`` reversed, every
layout stage of release 1.0, the ECO, the GDS, the views and their
read-back, the synthesis of the repository's RTL, the whole sign-off run on
the ECO's layout, release 1.0's layout check, the floorplan check, the own
checks and their bad inputs, the ECO's equivalence and the comparison of
the models with release 1.0's. The sign-off part took 36 minutes, the
design rule deck most of it, and the whole run about 80 minutes on a
machine that ran other jobs beside it. ``runs/signoff.csv`` was committed
from it (``93cadcf``), and the sign-off command then ran once more on the
same build without ``--record`` (R15 below).

Every stage before the ECO equals release 1.0's, and the ECO's DEF equals
that of R13::

   PASS release 1.0: build/mizar_sdp/5_finish.def 51617654613dc99841763fa548ebd7f6, release 1.0 51617654613dc99841763fa548ebd7f6

Sign-off
--------

The verdict with ``--record``::

   SIGNOFF OPEN mizar_sdp (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Open is the one failing listed run and the checks that need every run to
pass (``signoff/pending``, design review R3-2)::

   fail run/test=frame_size,dot_windows: BENCH FAIL cycle 443259: read 0x020c gave 0x8c6bdae9, expected one of 0xc47d49ae

The run stops at its eleventh case, ``both_eol``. The ten cases before it,
which cover the fix of R3-1, pass in this run.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   OPEN  gatesim      22 of 24 items passed

Own checks
----------

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS chains: 12 listed in build/mizar_sdp/reports/eco/scan_chains.txt, 12 expected
   PASS chain 6: 992 flops, 200 bits out after exactly 992 shifts, 0 wrong
   (the other eleven chains alike, 380 to 991 flops, 0 wrong)
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/6_eco.gds
   PASS def: 0 lines name TopMetal2 in build/mizar_sdp/6_eco.def
   PASS mean: global route 585650.6 fF against 615836.2 fF extracted over 62676 nets, -4.9%, limit 10%
   PASS nets: 41344 of 45638 nets over 20 um within 20% (90.6%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.247 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.066 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.128 ns, margin 0.250 ns
   PASS Metal1 to TopMetal2: no density maximum broken
   views: 23 of 23 checks passed
   (make eco-equivalence: equivalent, exit 0)

The stage margins compare release 1.0's layout stages, which the ECO
keeps, with the ECO's sign-off slack. The correlation compares release
1.0's global route with the sign-off extraction of the ECO's layout, so the
ECO's 37 new nets, which that route lacks, are not among its nets.

The four-state reset check passed on the RTL and on the resynthesized
netlist. On the ECO's netlist it failed on ``scan_out``, which carries each
chain's last flop, some of which have no reset, and which functional mode
never reads. The check was given ``--scan-inserted`` for that netlist,
which reports ``scan_out`` without judging it (commit ``632788e``), and was
run again on the same build, where every other output passed. Every own
check failed on its bad input.

Worst paths
-----------

``scripts/reports/worst_paths.py`` on the sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint, endpoint
     - Largest delay
     - What limits it
   * - func setup, slow, 1 to 5
     - +0.730, +0.739, +0.742, +0.745, +0.746 ns
     - ``u_core.u_tt.u_icon3.u_macro`` to ``u_core.u_tt.u_fetch.icon_q[250]``
       (then ``icon_q[246]``, ``[249]``, ``[247]``, ``[248]``)
     - 6.79 ns, the icon SRAM's read (``A_DOUT[58]`` and its neighbours)
     - the SRAM's access time at the slow corner; the wire to the
       register adds under a picosecond
   * - func hold, fast
     - +0.088 ns
     - ``u_core.u_regions.g_region[9].u_check.member_5`` to
       ``u_core.u_cfg.regions[670]``
     - 0.138 ns, the launching flop's clock to output
     - a scan link straight from one flop to the next, against the
       capture clock arriving 0.128 ns later and the 50 ps uncertainty
   * - shift setup, slow
     - +14.342 ns
     - ``rst_axi_n`` to ``u_csr.g_region[6].region_q[16]``
     - 0.574 ns, ``rebuffer6017`` in the reset's buffer tree
     - the port's 16 ns input budget and 28 cells of reset tree, which
       scan mode takes straight to the registers

Figures
-------

Setup slack +0.730 ns at the slow corner (typical +1.509, fast +1.905),
hold +0.088 ns at the fast one, shift setup +14.342 and hold +0.312 ns at
the slow corner, port skew 0.103 ns, power 48.4 mW on the workload run,
static IR drop 0.059% on VDD and 0.051% on VSS, 0 DRC markers, LVS 13 of
13, 47,403 cells synthesized from the RTL and 62,214 placed, 55.5%
utilization, 5.257 m of signal wire. The bench passes 11 of its 12 runs.

Coverage and mutants need every run to pass, so ``make measure-function``
measured them on a copy of the configuration whose ``frame_size`` run stops
after the ten passing cases: 99.2% of lines and 98.3% of branches, mutants
30 of 30 and 17 of 20 (85%) in control logic, with 92, 93 and 96 left.

R15, the sign-off command alone on the same build at commit ``93cadcf``,
with the record check comparing against R14's ``runs/signoff.csv``::

   SIGNOFF OPEN mizar_sdp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Its record check passed 16 of 16, and it took 51 minutes beside other jobs.

Not run: ``signoff run --release``, which needs an empty
``signoff/pending``. The equivalence of the final netlist with the RTL
rests on random simulation for 126 of its 35,167 compare points, as the
sign-off command notes.
