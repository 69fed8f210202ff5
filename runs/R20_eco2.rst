R20 functional ECO 2 of release 1.2
===================================

Three faults of release 1.1 are fixed in the RTL and, as a second netlist
edit, on release 1.1's routed block ``6_eco``:

* R4-1: a sample point that comes while the fetch still fills the last line
  of its own frame, as the pixel after an early ``in_eol`` on the line before
  last can be. A commit taken there made the fetch load the next frame's
  windows and height at once (bench case ``commit_short_last``).
* R4-2: the sample point (0, 1) right after a restart pixel that ends
  line 0. A commit pending in the one cycle between them gave the restarted
  frame's fills the next frame's set while its regions kept the old one
  (bench case ``commit_at_restart``, which fails at a write response 3 cycles
  after the restart pixel).
* R4-3: the input stage's x count wrapped to 0 after 2,048 pixels of a long
  line (proof ``bound_next_x``, bench case ``long_line5``).

The fetch now holds its set, width and height from the first fill of a
frame to its last (``frame_busy``), follows the staged set between frames
and takes it at once at a restart (commit ``4da339c``). A first version
loaded the set when the line-0 fill started; its enable came from a decode
of 15 registers through ``desc_load``'s buffer tree of ten levels, and the
stage's own timing missed setup by 0.464 ns on 36 endpoints, so the RTL was
changed to take the enable from two registers. The x count stops at 2047
(commit ``5bbeeca``).

The edit
--------

``flow/mizar_sdp/eco2_edit.tcl`` (at ``0160be6``, R20a) adds 29 cells. The
enable of the 605 registers ``win``, ``width_m1`` and ``height_m1`` was
``desc_load`` through a buffer tree; the edit moves the tree's two branches
that carry those 1,210 loads to the new ``set_load`` (a NAND2B of
``tt_restart`` and ``frame_busy``), and puts the two other loads on those
branches (of ``set_ready`` and ``loaded``) back on ``desc_load``, one of
them through a new inverter. ``frame_busy`` is a scan flop in ``set_ready``'s
chain position, on its clock leaf. The x count takes an OR on each of its
11 D pins with the term "all ones, inside a line".

The stage ran with flow library 1.2.0, the block's signal spacing on the
nets it routes again and every other net's wires held, on 8 threads. The
rebuilt ECO 1 gave release 1.1's digest first (``make check-eco1``)::

   PASS release 1.1: build/mizar_sdp/6_eco.def 952909ed20c296e53dfa1cca1e6f794f, release 1.1 952909ed20c296e53dfa1cca1e6f794f
   ECO: 2 branches of desc_load's tree with 1210 set loads take set_load, 2 loads keep desc_load
   ECO: 29 added, 0 removed, 0 resized, 0 moved, 133 nets routed again
   ECO: 31 nets routed again keep the spacing Metal2:Metal5 *2
   ECO: 62684 nets hold their wires
   ECO: detailed route call 1 leaves 0 violations
   ECO: wiring changed on 102 nets routed again and 0 other nets

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (R16d)
     - ECO 2
   * - Cells added, removed, resized, moved
     - 73, 2, 0, 0
     - 29, 0, 0, 0
   * - Nets routed again (changed, and cleared over new cells)
     - 113
     - 133 (77 and 56)
   * - Nets whose wiring changed, other nets
     - 1,379 in sign-off's count
     - 0
   * - Wire added
     - 12.9 mm
     - 8.5 mm
   * - Detailed route calls, router violations
     - 2, 0
     - 1, 0
   * - Stage time
     - 8.5 min
     - 117 s
   * - Worst setup at slow, stage's own timing
     - +0.695 ns
     - +0.679 ns
   * - Endpoints failing before and after
     - 0, 0
     - 0, 0

The spacing rule goes to the 31 nets routed again that had no rule of
their own, among them the 30 nets that the edit adds; the other nets
routed again keep the rule that the route stage gave them. ``make
eco-equivalence`` proves ``7_eco2.v`` equal to the repository's RTL
(exit 0, no difference found).

The first sign-off of R20a in a scratch build failed ``electrical``: the
x count's stop term drove 11 gates and ``state[3]`` 9, against the cells'
fanout of 8. R20b (``30c41d4``) splits the term in two and takes
``state[3]`` through a new buffer that also takes its scan load
(``win[59]``). It adds 31 cells and routes 139 nets again (79 changed, 60
cleared over the new cells); 33 nets take the spacing rule, the route
closes in one call with no violation, no other net's wiring changes, wire
grows by 9.0 mm, no endpoint fails (slow setup +0.696 ns, fast hold
+0.064 ns in the stage's timing), and the stage takes 112 s. The clean
checkout of R21 rebuilt it with the same figures, and its sign-off is run
R21.
