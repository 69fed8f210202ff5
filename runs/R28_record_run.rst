R28 record run of release 2.0
=============================

R28 is ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R28 NUM_THREADS=8``
on the integration build at commit ``d63e4f8``: release 2.0 from synthesis
of the gated RTL through floorplan, placement with scan and spare clusters,
the clock tree, routing, finish and the timing ECO (``6_timing``), its GDS
and views, release 1.2 rebuilt under ``build/release_1.2`` with its three
digests, the whole sign-off on release 2.0 with the kit's Liberty, and the
own checks. Its layout stages were built again in the run, since the make
include had changed since the last layout. The sign-off gave::

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R26)
     - Release 2.0 (R28)
   * - Setup at slow, typical, fast (ns)
     - +0.698, +1.478, +1.880
     - +0.628, +1.728, +2.047
   * - Hold at fast (ns)
     - +0.064
     - +0.075
   * - Shift mode: setup at slow, hold at fast (ns)
     - +14.123, +0.064
     - +12.855, +0.075
   * - Power at typical (mW), goal at most 30.0
     - 55.12
     - 26.87
   * - Clock tree, sequential, logic, SRAMs (mW)
     - 15.42, 34.72, 1.21, 3.79
     - 11.80, 10.18, 1.11, 3.79
   * - IR drop, VDD and VSS
     - 0.064%, 0.052%
     - 0.062%, 0.043%
   * - Port skew (ns)
     - 0.102
     - 0.145
   * - Coverage, lines and branches
     - 99.55%, 98.72% (R25)
     - 99.67%, 97.00%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path runs from the scaler's queue read pointer into a
blender (``u_core.u_tt.u_scale.q_rp[3]`` to
``u_core.u_pipe.g_channel[0].u_blend.tell_part[15]``), as in R26. The worst
hold path is the shadow copy's staging register into its active copy
(``u_core.u_cfg.staging_regions[189]`` to ``u_core.u_cfg.regions[189]``),
both behind release 1.2's two large gates. The worst shift setup is
``rst_axi_n`` into ``u_csr.g_region[1].region_q[6]``. The surviving
mutants are 92 (``cfg_shadow``) and 97 (a slot select of the fill's
first-texel gate), which the bench does not tell apart. The sign-off's
equivalence check notes that 122 of 35,179 compare points rest on 20,000
random cycles (blender registers).

Own checks
----------

Release 1.2 rebuilt with its digests (1.0, 1.1 and 1.2) and its pin table.
``make final-equivalence`` proved ``6_timing.v`` equal to the RTL, ``make
compare-models`` ran against release 1.2's models (integration notes,
Views), ``make regress`` passed 200 of 200 seeds, the gated latency check
passed at every corner (gated against other branches up to 0.115, 0.090
and 0.073 ns against 0.15, 0.15 and 0.10 ns), the capture check passed on
three gated flops, and every other bad input failed as it must. Five own
targets failed:

* ``check-stage-margins``: the clock tree stage reads up to +0.227 ns above
  sign-off slack at ``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``,
  against its 0.150 ns margin (placement +0.217 of 0.30 ns, global route
  +0.093 of 0.25 ns). R26 had +0.233 ns on release 1.2's layout with the
  same Liberty. The margin is also the stage's repair target, so it is
  raised at the next layout run, not here.
* ``check-floorplan``: it counted the 28 spare flops as scan flops missing
  from the chains. The check now takes the spare clusters' list and passed
  on R28's placement when run again after the run.
* ``power-report``: the clock trees drew 2.93 mW (38%) more than the
  renewed estimate, and the reasons table had no line for them. The
  comparison's reasons were read again on R28 and the report passed when
  run again after the run (power breakdown notes).

* ``enable-report``: its reading of the RTL finds no enable for the 8 flops
  of the fetch's ``visible``, which the netlist holds bit by bit. The RTL
  writes each bit at a computed index inside a combinational block
  (``visible_d[k]``) behind the group's gate, and the report's reader
  followed only multiplexers. The duty probe measures that gate (duty
  0.0029). After the run the reader was taught the per-bit multiplexer,
  and the report then stops at its candidate table, whose release 1.2
  candidates name flops that are now partly behind gates
  (``input_position``). The report has not been made to run on release
  2.0, and stays listed.
* ``enable-report-bad``: its case named a flop of release 1.2's netlist
  (``ctx[5]$_DFFE_PP_``). With the gated flop's name it fails on both
  planted faults as it must, run again on R28's build.

Not run: the ``--release`` run from a clean checkout, and the kit's stricter
antenna deck.
