R30 record run of release 2.0 with corner-scaled estimates
==========================================================

R30 signs off release 2.0's layout after the flow changes that mend three
own targets which R29 missed: the stage margins, the gated latency at the
slow corner and the per-net wire correlation. The RTL, bench, model and
constraints are R29's. The run is ``make views NUM_THREADS=8`` at commit
``252cb81`` (release 2.0 from synthesis to the timing ECO ``6_timing``,
its GDS and views), ``make release-1.2-block`` (release 1.2 at commit
``f692643``), ``signoff run signoff/mizar_sdp.toml --record`` at commit
``ea3e992``, whose layout inputs equal ``252cb81``'s, and the own checks of
the ``signoff`` target with ``RUN_NAME=R30``. Synthesis was not run again,
since its inputs did not change.

Causes
------

*Stage margins.* The worst endpoint of both stages in R29 was the
blender's telltale register
``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``, fed from the
scaler's queue read pointer through weak drivers on long nets
(``a22oi_1`` into 49 fF, ``nor2_1`` into 33 fF, two ``inv_1`` stages). It
read 0.828 ns at the clock tree stage, 0.714 ns at global route, 0.505 ns
after detailed routing and 0.458 ns at sign-off. Its nets' estimated and
extracted capacitance agreed at the typical corner (42.6 against 40.8 fF
on the ``a22oi_1``'s net), but sign-off's slow extraction scales
capacitance by 1.12, and the stages estimated every corner on the typical
values::

   global route, typical values:   1  0.046  0.630  0.593  4.116 ^ u_core.u_pipe._1017_/Y (sg13g2_a22oi_1)
   sign-off, slow extraction:      1 48.960  0.668  0.626  4.161 ^ u_core.u_pipe._1017_/Y (sg13g2_a22oi_1)

R29's own databases timed again with the slow scale read +0.211, +0.217
and +0.120 ns over sign-off at placement, clock tree and global route.
The stages now estimate wires on the corner's scaled values
(``wire_values_by_corner``, commit ``3936ffd``). Per-corner layer values
in the router moved its global-route estimate of every corner by 30%, so
each step sets one corner's values for all.

*Gated latency at slow.* The three misses were pairs between ``clk_core``
and ``clk_axi`` flops: pairs within one clock reached 0.146 ns, pairs
across the two 0.175 ns. ``clk_axi``'s tree was brought to ``clk_core``'s
insertion delay at the fast corner alone (0.017 ns) and ended 0.087 ns
early at slow. The balance now takes both corners, each on its own wire
values, and picks from three buffer sizes (commits ``2c2c446`` and
``252cb81``)::

   Clock tree: clk_axi ends before clk_core by slow 0.656, fast 0.241 ns
   Clock tree: root buffer 1 is sg13g2_buf_2, gaps slow 0.181, fast 0.097 ns
   Clock tree: root buffer 2 is sg13g2_buf_4, gaps slow 0.056, fast 0.045 ns
   Clock tree: root buffer 3 is sg13g2_buf_8, gaps slow -0.036, fast 0.004 ns

*Per-net correlation.* R28's layout rebuilt at its commit gave its 90.4%
again. The misses split evenly between estimates over and under the
extraction and gather in the most crowded global-route tiles; in R29 three
tiles round the blenders (x 1,500 to 1,750 um) held 81%. The layer values
were at their optimum on R29 (a uniform scale of 0.98 or 1.02 gave 89.6%,
a fit to R29's extraction 78% of its fitted nets, the router's rule-based
estimate 84.6%), so they were not changed. R30's placement and repairs
come out of the new estimates, and its crowded tiles hold 82 to 86%.

Trials
------

A first build of the same settings in a worktree at ``2c2c446`` wrote the
same ``4_route``, ``5_finish`` and ``6_timing`` DEFs as R30 (sha256
``d318967a``, ``799c5020``, ``869555fd``); its ``signoff run --only
slack,electrical`` and own checks on those stages gave R30's figures
before the sign-off run.

R30a added routability-driven placement with the placer's crowding target
at 0.8 (its top 1% of tiles stood at 0.83 of the default target), to relieve
the crowded tiles. It lowered them to 0.97 of the new target for 3% more
wire, but the tree's balance moved: the gated latency check read 0.114 ns
at fast in ``u_core.u_tt.u_scale`` (and 0.106 and 0.101 ns in the fetch
and the fill) against 0.10 ns. Its first clock balance also took a
``buf_2`` that left ``clk_axi`` 0.069 ns late at slow, after which no
buffer helped, which commit ``252cb81`` mends. R30a was stopped after the
clock tree stage and its setting was not kept.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed, 4931 s
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R29
     - R30
   * - Setup at slow, typical, fast (ns)
     - +0.628, +1.728, +2.047
     - +0.458, +1.470, +1.904
     - +0.664, +1.570, +1.970
   * - Hold at fast (ns)
     - +0.075
     - +0.052
     - +0.046
   * - Shift mode: setup at slow, hold at fast (ns)
     - +12.855, +0.075
     - +13.529, +0.052
     - +12.282, +0.046
   * - Power at typical (mW), goal at most 30.0
     - 26.87
     - 26.13
     - 27.56
   * - Clock tree buffers, gates, flops' clock pins (mW)
     - not read
     - 9.856, 1.166, 9.298
     - 11.302, 1.167, 9.292
   * - IR drop, VDD and VSS
     - 0.062%, 0.043%
     - 0.066%, 0.054%
     - 0.050%, 0.043%
   * - Port skew, clock skew (ns)
     - 0.145, 0.241
     - 0.152, 0.279
     - 0.111, 0.221
   * - Standard-cell area (um2), utilization
     - 1,188,965, 55.4%
     - 1,179,502, 55.2%
     - 1,205,663, 55.9%
   * - Cells synthesized, placed
     - 38,395, 57,406
     - 38,332, 57,753
     - 38,332, 59,082
   * - Hold cells, clock tree buffers
     - 5,283, 5,933
     - 6,048, 5,551
     - 7,199, 5,693
   * - Wire length (m)
     - 5.092
     - 5.177
     - 5.180
   * - Stage margins: placement, clock tree, global route (ns)
     - +0.217, +0.227, +0.093
     - +0.295, +0.370, +0.260
     - +0.280, +0.083, +0.084
   * - Gated latency: slow, typical, fast (ns)
     - 0.115, 0.090, 0.073
     - 0.175, 0.126, 0.093
     - 0.141, 0.082, 0.059
   * - Wire correlation: nets within 20%, mean
     - 90.4%, -4.6%
     - 89.9%, -4.3%
     - 90.4%, -4.4%
   * - Coverage, lines and branches
     - 99.67%, 97.00%
     - 99.68%, 97.08%
     - 99.68%, 97.08%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path is the scaler's queue read pointer
``u_core.u_tt.u_scale.q_rp[3]`` into
``u_core.u_pipe.g_channel[1].u_blend.tell_part[15]``, 0.206 ns better than
R29's. The worst hold path at fast is a scan input,
``u_core.u_tt.u_fetch.win[80]`` into ``u_core.u_cfg.desc[228]``'s SCD. The
surviving mutants are 92 and 97, as before. The equivalence check rests
307 of 35,191 compare points on random cycles (126 in R29). The bench's
runs took 241 s together under the load of the other checks.

The clock tree buffers draw 1.446 mW more than R29's, with 142 more
buffers (206 ``buf_16``, 1,299 ``buf_8``, 419 ``buf_4`` and 3,769
``buf_2``); R29's tree was not kept, so the difference was not traced to
its buffers. The hold repair takes 1,151 more cells, since the fast
corner's estimate now carries the 0.88 scale of sign-off's fast
extraction.

Own checks
----------

Release 1.2 rebuilt at ``f692643`` with its digests (1.0 ``51617654``, 1.1
``952909ed``, 1.2 ``2c876a8e``) and its pin table, the floorplan check,
``make final-equivalence`` (``6_timing.v`` equal to the RTL), ``make
regress`` (200 of 200 seeds, no bin empty), the latency check (5 cycles),
reset-x on the RTL and both netlists, the scan shift of all 12 chains,
TopMetal2, density, the capture check, the macro pin check, the gated
latency check, the stage margins, the wire correlation, the power report
(six units off the estimate, each with the reason read on R28), the
corners, the flop simulation, the duty probe, and every bad input that
must fail, passed. ``make compare-models`` ran against release 1.2's
models (integration notes, Views). The enable report missed as in R29
and stays in ``signoff/pending``.

Not run: the ``--release`` run from a clean checkout, and the kit's
stricter antenna deck. R30a was not routed, so its correlation and stage
margins were not measured.
