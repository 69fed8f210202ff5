R12 release run from a clean checkout
=====================================

Commit ``a07e942``, the release commit of Mizar-SDP 1.0 and of flow library
1.0.0, was cloned into an empty folder, with ``build/`` a link to an empty
folder under /var/cache, and built by ``make signoff NUM_THREADS=8``
without ``--record``: every stage from the technology set-up to the GDS, the
views and their read-back, the whole sign-off run, the floorplan check, the
own checks, their bad inputs and the listed bench misses. It took 61
minutes, the design rule deck most of it. The route and final DEFs equal
those of R11.

The sign-off command's verdict, with the record check comparing against the
``runs/signoff.csv`` of R11::

   SIGNOFF PASS mizar_sdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks, each of which also failed on its bad input:

.. code-block:: text

   PASS latency: max 5 cycles, min 5, limit 7, 0 pixels over it
   PASS rtl start: 8 control outputs unknown before the resets, 1292 samples after
   PASS chain 0: 990 flops, 201 bits out after exactly 990 shifts, 0 wrong
   (chains 1 to 11 alike, 380 to 991 flops, 0 wrong)
   PASS gds: 0 shapes on GDS layer 134 in build/mizar_sdp/5_finish.gds
   PASS mean: global route 585717.6 fF against 615171.4 fF extracted over 62678 nets, -4.8%, limit 10%
   PASS nets: 41371 of 45640 nets over 20 um within 20% (90.6%, at least 90%)
   PASS place: placement slack minus sign-off slack over 200 endpoints: mean -0.030 ns, largest +0.247 ns, margin 0.300 ns
   PASS cts: clock tree slack minus sign-off slack over 200 endpoints: mean -0.013 ns, largest +0.066 ns, margin 0.150 ns
   PASS route: global route slack minus sign-off slack over 200 endpoints: mean -0.017 ns, largest +0.127 ns, margin 0.250 ns
   views: 13 of 13 checks passed

The floorplan check passed on every item. The listed bench miss failed, as
it does on the frozen RTL, so ``make signoff`` ended with an error::

   FAIL frame_size_dot_windows: +test=frame_size +dot_windows: BENCH FAIL fault ports: fault_crc 1 fault_frozen 0 at cycle 94628, expected fault_crc 0 fault_frozen 0

The figures equal R11's, but for the mutants, which now count the
``frame_size`` run: 30 of 30 over all modules and 17 of 20 (85%) in control
logic, with 92, 93 and 97 left. Gate level passes 24 of 24, coverage is
98.6% of lines and 97.4% of branches.

After the run, ``make eco`` on the released database ran the ECO stage
alone (12 s) with the empty ECO. No endpoint failed, so ``6_eco`` was
written unchanged, its DEF equal to ``5_finish.def``.

Not checked: the kit's density rules inside sign-off (the block carries no
fill), a flat timing run across a hierarchy, which a single flat level does
not need, and ``signoff run --release``, which needs an empty
``signoff/pending``. The equivalence of the final netlist with the RTL rests
on random simulation for 123 of its 35,161 compare points, as the sign-off
command notes.
