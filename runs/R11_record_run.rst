R11 record run from a clean checkout
====================================

Commit ``9e6ece3`` was cloned into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and built by ``make signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8``: every stage from the technology
set-up to the GDS and the views with their read-back, the whole sign-off
run, the floorplan check, the own checks and their bad inputs. It took 65
minutes, the design rule deck 44 of them. The layout equals that of R10f
(the route and final DEFs have the same content).

The sign-off command's verdict::

   SIGNOFF PASS mizar_sdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The
file it wrote is committed, so the next run without ``--record`` compares
against it. Every own check passed:

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/5_finish.gds
   PASS mean: global route 585717.6 fF against 615171.4 fF extracted over 62678 nets, -4.8%, limit 10%
   PASS nets: 41371 of 45640 nets over 20 um within 20% (90.6%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.247 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.066 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.127 ns, margin 0.250 ns

The four-state reset check and the scan shift through all 12 chains passed
as well, and each bad input failed on its item.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R11
   * - setup slack, func, slow / typical / fast
     - 0.795 / 1.806 / 2.154 ns
     - 0.730 / 1.509 / 1.906 ns
   * - hold slack, func fast / shift slow
     - 0.061 / 0.260 ns
     - 0.079 / 0.312 ns
   * - shift setup slack, slow
     - 14.32 ns
     - 14.34 ns
   * - clock latency, skew, slew at typical
     - 1.733 ns, 0.149 ns, 57 ps
     - 2.087 ns, 0.185 ns, 74 ps
   * - port skew
     - 0.088 ns
     - 0.103 ns
   * - power on the workload run, static IR drop
     - 48.5 mW, 0.066%
     - 48.4 mW, 0.059%
   * - synthesized cells, placed cells, utilization
     - 47,528, 62,472, 55.6%
     - 47,438, 62,177, 55.5%
   * - signal wire
     - 4.24 m
     - 5.25 m
   * - router violations, DRC markers, LVS
     - 0, 0, 13 of 13
     - 0, 0, 13 of 13
   * - per-net correlation, mean
     - 56.9%, -2.4%
     - 90.6%, -4.8%
   * - bench, coverage, mutants, gate level
     - 16 of 16, 98.6% and 97.4%, 2 of 2, 22 of 22
     - 16 of 16, 98.6% and 97.4%, 2 of 2, 22 of 22

R11 ran at ``9e6ece3``, before the bench's ``frame_size`` run
(``bff4727``), so its bench, coverage and mutant figures are those of
eleven runs. The listed bench miss (``make bench-misses``) was added after
this commit and did not run here.

Not checked: the kit's density rules inside sign-off (the block carries no
fill; ``make density`` measures the block's own metal), and a flat timing
run across a hierarchy, which a single flat level does not need. The
equivalence of the final netlist with the RTL rests on random simulation
for 123 of its 35,161 compare points, as the sign-off command notes.
