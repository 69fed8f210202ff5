R29 record run of release 2.0 with the mends
============================================

R29 signs off release 2.0's new layout after the mends of design review
R6-1 to R6-5, at commit ``c7a451b``. Its steps are those of ``make
signoff``, run as three calls on one build: ``make views`` (release 2.0
from synthesis to the timing ECO ``6_timing``, its GDS and views), ``make
RELEASE=1.2 eco2 views`` (release 1.2 rebuilt beside it), ``signoff run
signoff/mizar_sdp.toml --record``, and then the own checks of the
``signoff`` target with ``RUN_NAME=R29``. The sign-off started before
release 1.2's rebuild had written its ``7_eco2.def`` again, and read the
same file (digest 2c876a8e) from the earlier rebuild of that day; the
rebuild's ECO 2 stage was held until the ``frozen`` check had read it.

Layout
------

The first layout of the mended RTL (R29a) stopped in its timing ECO::

   ERROR: 3 pins over their slew or capacitance limit after the ECO: rebuffer4632/A rebuffer4631/A rebuffer4633/A

The ECO's slew repair had upsized two loads of the inverter
``rebuffer4629`` (to ``inv_4`` and ``inv_16``), and the routed net read
2.57 ns against the 2.51 ns limit where the repair had aimed under
2.13 ns. The timing ECO now repairs slew with a 30% margin
(``flow/mizar_sdp/timing.tcl``), and the ECO stage alone was run again:
211 nets routed again, 33 cells added, 116 resized, no violation after
one detailed route call, and no pin over its limit.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed, 5088 s
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R29
   * - Setup at slow, typical, fast (ns)
     - +0.628, +1.728, +2.047
     - +0.458, +1.470, +1.904
   * - Hold at fast (ns)
     - +0.075
     - +0.052
   * - Shift mode: setup at slow, hold at fast (ns)
     - +12.855, +0.075
     - +13.529, +0.052
   * - Power at typical (mW), goal at most 30.0
     - 26.87
     - 26.13
   * - Clock, sequential, logic, SRAMs (mW)
     - 11.80, 10.18, 1.11, 3.79
     - 11.02, 10.18, 1.14, 3.79
   * - IR drop, VDD and VSS
     - 0.062%, 0.043%
     - 0.066%, 0.054%
   * - Port skew, clock skew (ns)
     - 0.145, 0.241
     - 0.152, 0.279
   * - Standard-cell area (um2), utilization
     - 1,188,965, 55.4%
     - 1,179,502, 55.2%
   * - Cells synthesized, placed
     - 38,395, 57,406
     - 38,332, 57,753
   * - Wire length (m)
     - 5.092
     - 5.177
   * - Coverage, lines and branches
     - 99.67%, 97.00%
     - 99.68%, 97.08%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path is R28's: the scaler's queue read pointer
``u_core.u_tt.u_scale.q_rp[0]`` into
``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``, with 0.170 ns less
slack. The worst hold path at fast is a scan input,
``u_core.u_tt.u_fetch.win[575]`` into ``u_core.u_cfg.desc[205]``'s SCD. The
surviving mutants are 92 and 97, as in R28. The equivalence check rests
126 of 35,191 compare points on random cycles (blender registers). The
bench's runs took 224 s together under the load of the other checks.

Own checks
----------

Release 1.2 rebuilt with its digests (1.0 ``51617654``, 1.1 ``952909ed``,
1.2 ``2c876a8e``) and its pin table, the floorplan check, ``make
final-equivalence`` (``6_timing.v`` equal to the RTL), ``make regress``
(200 of 200 seeds, no bin empty), the latency check (5 cycles), reset-x
on the RTL and both netlists, the scan shift of all 12 chains, TopMetal2,
density, the capture check, the macro pin check (0 pin changes between
edges on every macro port), the power report (six units off the
estimate, each with a reason read on R28), the corners, the flop
simulation, the duty probe, and every bad input that must fail, passed.
``make compare-models`` ran against release 1.2's models (integration
notes, Views). Four own targets missed, each in ``signoff/pending``:

* ``check-stage-margins``: the clock tree stage reads up to +0.370 ns above
  sign-off slack at ``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``
  against its raised 0.25 ns margin, and global route +0.260 ns at
  ``tell_part[14]`` against 0.25 ns. Placement reads +0.295 of 0.30 ns.
* ``check-gate-latency``: at slow, gated flops against their partners on
  other branches reach +0.175 ns in ``u_core.u_cfg`` (the staging gate,
  against ``u_csr.g_window[7]``), +0.164 ns in ``u_core.u_regions`` and
  -0.175 ns in ``u_csr``, against 0.15 ns. Typical (0.126 ns) and fast
  (0.093 ns) pass.
* ``check-correlation``: 89.9% of 44,594 nets over 20 um come within 20%
  of the extraction, against 90%. The mean is -4.3%.
* ``enable-report``: it stops at release 1.2's candidate
  ``input_position``, whose flops are now partly behind a gate, as after
  R28.

The causes of the larger spreads were not traced. Not run: the
``--release`` run from a clean checkout, and the kit's stricter antenna
deck.
