R05 release run from a clean checkout
=====================================

Commit ``9badf12`` was cloned into an empty folder, with ``build/`` a link
to an empty folder under /var/cache, and built by
``make signoff SIGNOFF_FLAGS=--record``: every stage from the technology
set-up to the GDS and the views, the whole sign-off run, the floorplan
check and the own checks. The sign-off run took 35 minutes, the design
rule deck most of it.

The sign-off command's verdict::

   SIGNOFF PASS mizar_sdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file it wrote is committed. A first try at ``acfab81`` had reached sign-off
without a GDS, because ``make signoff`` named only the final database, so
drc and lvs could not run; the target now builds the GDS first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - 0.795 / 1.806 / 2.154 ns
   * - hold slack, func fast / shift slow
     - 0.061 / 0.260 ns
   * - shift setup slack, slow
     - 14.32 ns
   * - clock latency, skew, slew at typical
     - 1.733 ns, 0.149 ns, 57 ps
   * - port skew
     - 0.088 ns
   * - power on the workload run, static IR drop
     - 48.5 mW, 0.066%
   * - synthesized cells, placed cells, utilization
     - 47,528, 62,472, 55.6%
   * - router violations, DRC markers, LVS
     - 0, 0, 13 of 13
   * - bench, coverage, mutants, gate level
     - 16 of 16, 98.6% lines and 97.4% branches, 2 of 2 with 4 survivors, 22 of 22

The figures equal those of R04, whose layout this is.

The own checks passed but one: the per-net wire-capacitance correlation::

   PASS mean: global route 623464.5 fF against 638911.4 fF extracted over 62977 nets, -2.4%, limit 10%
   FAIL nets: 25693 of 45134 nets over 20 um within 20% (56.9%, at least 90%)

By length, the global-route estimate over extraction has a median of 1.16
for nets of 20 to 50 um and 0.86 for nets over 300 um, with a 10 to 90%
spread of about 0.3 in each band. The short nets read high and the long
ones low, so a per-layer fit of the technology set-up's values would move
the medians but not the spread. The miss stands in ``signoff/pending``.
In this run ``make`` stopped at that failure before the checks' bad-input
runs; the target now keeps going with ``-k``.

Not checked: the kit's density rules (the deck ran without them, as the
block carries no metal fill), and a flat timing run across a hierarchy,
which a single flat level does not need.
