R06 mutant survivors
====================

The mutant check of R05 (default draw) left four survivors, all in control
logic. We answered them on the frozen RTL (``94f36e5``) with a new bench
run at ``bff4727`` and with proofs in ``formal/`` at ``eb9b7d8``. The RTL
was not changed. The bench now has twelve runs, which take 18.9 s of
simulation together against the 40 s that ``design.json`` allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench missed it
     - Answer
     - Result
   * - 92
     - ``pending`` is ``commit_req`` alone (``cfg_shadow.sv:67``)
     - a second take copies a bus side that has not changed
     - proof ``commit_take``
     - proven equivalent
   * - 93
     - ``ctx_width_m1`` loaded in every cycle (``tt_scale.sv:141``)
     - a new width reaches the fetch only after the generator has begun
       the line that the last swap handed over
     - run ``frame_size``
     - still open
   * - 97
     - ``q_rp`` without its reset (``tt_scale.sv:437``)
     - the restart of the start-up load clears the pointer before any pop
     - proofs ``queue_reset``, ``queue_reset_env`` and ``pipe_pop``
     - proven equivalent
   * - 99
     - ``set_ready`` cleared by any fill start (``tt_fetch.sv:182``)
     - no run had a sample point while the fill of line 0 was starting
     - run ``frame_size``
     - killed by ``test=frame_size``

Mutant 99
---------

In frames of two lines, an early ``in_sof`` that also carries ``in_eol`` is
followed at once by the sample point, because the next pixel is at (0, 1).
Its descriptor load then arrives in the cycle where the fill of line 0
starts, so ``set_ready`` stays set for the next frame's line 0. The mutant
clears it when line 1 starts. The next line 0 then waits for a sample point
that the input can no longer reach, and ``in_ready`` stays low::

   BENCH FAIL source blocked: 34 of 36 frames ended

The new run ``frame_size`` ends with this case. Its first part commits a
width of 48 and then 64 pixels at the sample point of a held frame, with
the last line stalled for 300 cycles at its second and at its 41st pixel,
and brings the display to each size through a pixel-side reset.

Mutant 93
---------

The generator takes its line width from ``ctx_width_m1`` when it begins a
line, and the mutant follows ``w_width_m1``, which the fetch sets when the
next fill starts. The two differ only if a fill with a new width starts
before the generator has begun the line of the swap before it. A new width
reaches the fetch only at the sample point, where the pipe pops the first
telltale pixel of the last line, so the generator has begun that line
already. The stalled last lines of ``frame_size`` do not change this, and
the mutant passes the run.

We found one way past it. After the restart pixel with ``in_eol`` of the
case above, the queue keeps the rest of line 0 (see below), the pipe pops
the generator's previous line, and at the next sample point the generator
is a line behind. A width committed there gives different ``out_data``
with the mutant, which we saw by comparing the port traces of both in
simulation. The unmutated RTL disagrees with the specification model in
those frames itself, so no run that checks against the model can show the
mutant. It stays open until that RTL behaviour changes.

Mutant 97
---------

The bench randomises no state of its own. The simulator sets the start
state once, at time 0 (all ones in the mutant runs, random at gate level),
and the power-up reset follows at once. Later core resets did meet a kept
pointer with frames running and the pixels after them checked: 170 resets
in ``resets_mid``, 40 of them with ``q_rp`` between 1 and 15, and 49 in
``reset_min``, 46 of them with it. None of them could show it, because the
start-up load restarts the telltale plane (``tt_restart`` from
``boot_desc``) before ``in_ready`` can rise, the restart clears ``q_rp``,
and no pixel is popped in between. A core reset with the queue full gives
the same result with the mutant, so we proved it equivalent instead.

Proofs
------

``commit_take`` and ``queue_reset`` are miters of a scope of unmutated RTL
and a copy in which ``formal/prove.py`` applies the mutant's one-line change
in the build folder. ``queue_reset_env`` and ``pipe_pop`` are lemmas on
unmutated RTL, which the constraint of ``queue_reset`` and its output
compared only with a pop rest on. Every check starts from zeros with the
reset free. Asynchronous resets are taken at the clock (``async2sync``), and
flops behind the latch-based clock gates become enable flops of the ungated
clock (``formalff -declockgate``, which must leave no latch). ABC's signal
correspondence under the constraints (``scorr -c``) reduces the miter, and
PDR proves the rest. An inductive invariant means the result holds at any
depth. ``make formal`` runs the checks (``include formal/formal.mk``).

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Scope
     - Result
     - Time
   * - ``commit_take``
     - 92
     - ``cfg_shadow`` and the membership of the 12 region checkers, in two
       copies; one reset synchronizer and input stage drive both
     - proved, invariant at frame 7 with 16,313 clauses (6,499 flops after
       correspondence)
     - 299 s
   * - ``queue_reset``
     - 97
     - ``tt_scale`` in two copies, fill side free; pops and line skips held
       off from a core reset to the restart after it
     - proved, invariant at frame 6 with 8 clauses
     - 16 s
   * - ``queue_reset_env``
     - 97
     - reset synchronizer, shadows and input stage: no pop and no line skip
       in that window (frame size left free)
     - proved, invariant at frame 6 with 5 clauses
     - 0.4 s
   * - ``pipe_pop``
     - 97
     - ``main_pipe`` in two copies: equal outputs for telltale pixels that
       differ only where nothing is popped
     - proved, no flop left after correspondence
     - 2.5 s

For 97 the three checks together give equal core outputs. The queue copy
has the pointer's line removed from the reset branch, so it holds its
value while the reset is asserted. The sign-off mutant lets the register
follow its next-state logic instead, which also holds it, since
``tt_restart``, ``tt_pop`` and ``discard`` are all in reset then.

``commit_take`` compares every output of ``cfg_shadow`` except
``origin_patch`` and ``origin_member``, which only the region membership
reads, and compares the membership instead. The register file is outside
the scope and stands in as two constraints, which follow ``csr.sv``:

* the commit request rises only while the core's acknowledgement is low,
  since it is set only with ``commit_pending`` low, which includes the
  sampled acknowledgement;
* the committed set changes only in a cycle that leaves the request low,
  since committed writes are refused while a commit is pending and the
  bus-side reset clears the request and the set together.

Bus-side signals may change in any core cycle there, which allows more than
the AXI clock does.

Each check was seen to fail on a bad input (``make formal-bad``):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``commit_take``
     - restart takes dropped from the commit take
     - counterexample in frame 11
   * - ``queue_reset``
     - read pointer also kept through a restart
     - counterexample in frame 2
   * - ``queue_reset_env``
     - ``in_ready`` free of the start-up load, and the first ``in_sof``
       after a reset taken as no restart
     - counterexample in frame 5
   * - ``pipe_pop``
     - telltale colour registered without its pop
     - counterexample in frame 3

The restart pixel that ends its line
------------------------------------

``pixel_skip_line`` is ``pop && early_eol``, and the restart pixel pops
nothing, so after an early ``in_sof`` with ``in_eol`` the rest of line 0
stays in the telltale queue. Every later frame then shows the plane
shifted by nearly a line until the next restart. The specification asks
that the rest of the line's telltale pixels be discarded after an early
``in_eol``, and that the next well-formed frame be checked as usual. The
RTL is frozen, so ``frame_size`` keeps the plane transparent in that part,
and ``+test=frame_size +dot_windows`` stays in as a listed miss::

   BENCH FAIL fault ports: fault_crc 1 fault_frozen 0 at cycle 94628, expected fault_crc 0 fault_frozen 0

We saw the same in frames of 2 and of 16 lines with the ``in_eol`` on the
pixel after the restart pixel, which pops nothing either.

Mutant check
------------

The sign-off command's mutant check on the same draw, before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Summary
   * - R05
     - all: 100 % (at least 85), 30 of 30 caught (0 others proved
       equivalent, 1 set aside); control: 80 % (at least 70), 16 of 20
       caught (0 others proved equivalent)
   * - R06
     - all: 100 % (at least 85), 30 of 30 caught (0 others proved
       equivalent, 1 set aside); control: 85 % (at least 70), 17 of 20
       caught (0 others proved equivalent)

Mutant 99 is now caught by ``test=frame_size``. Mutant 21 (``test=axi``) is now counted as
a hang instead of a failure, which still counts as caught.

The sign-off command still lists 92 and 97 as survivors, since its own
proof stops after about a minute; the proofs above stand beside them.

Not checked here: ``frame_size`` at gate level (the gate-level check needs
the netlists and was not run), other mutant draws (``--seed``), and a proof
for 93, which is not equivalent.
