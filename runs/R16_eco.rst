R16 functional ECO of release 1.1, with the early in_eol discard
================================================================

The cases ``next_eol``, ``both_eol``, ``gap_next_eol``,
``reset_gap_next_eol``, ``short_line0`` and ``short_line5`` of the bench run
``+test=frame_size +dot_windows`` failed on release 1.0's RTL and on the
first release 1.1 RTL (R14). After an early ``in_eol`` the pixels accepted
before ``in_ready`` fell still popped the telltale queue while the scaler
discarded the rest of the line, so each took an entry of the wrong line and
the plane stayed that many pixels off until the next restart (design
review R3-2).

The fix (commit ``b0ebf2b``) lets ``in_ready`` fall at an early ``in_eol``,
so that only the pixel after it is accepted before the error is known. That
pixel takes no telltale pixel and is drawn with a transparent one, which
the specification (Frame errors) now states and the model follows. The
scaler counts the line ends still to discard (``passes``), then drops the
next line's first entry (``one``), and its generator cuts a line short
while more line ends are to be discarded than it has written
(``cut_ahead``). After a restart whose two pixels both end their lines,
the generator drops one pixel more. All 16 line-end cases pass, each alone
(``+case=NAME``) and in the whole run, and so do the other eleven runs.

As in R13, the change is a netlist edit on release 1.0's routed database.
The clean checkout rebuilt release 1.0's ``5_finish.def`` with its digest.
The edit now implements both fixes against release 1.0 (the edit of R13 is
replaced), and four attempts were needed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edit
     - Result
   * - R16a
     - the first edit, every new cell seeded at the mean place of the cells
       it joins
     - detailed route left 171 violations after 12 rounds (stage 8 min,
       93 of them Metal5 shorts), 2 antenna violations on existing nets
   * - R16b
     - the gate that crosses the FIFO's SRAM given inputs from placed cells,
       so that it is seeded beside the queue's registers
     - route clean in one call (32 s), but 115 endpoints failed setup,
       worst -1.493 ns
   * - R16c
     - that net driven by an OR4 of twice the drive and taken back by a
       NAND2B beside ``abort``, and up to three detailed route calls
     - first call left 74 violations, the second none; no endpoint fails;
       sign-off (first try of R17) failed ``frozen`` and ``electrical``
   * - R16d
     - the three flops beside ``discard`` moved to another clock leaf
     - first call left 78 violations, the second none; no endpoint fails

In R16a the violations lay around the FIFO SRAM's lower left corner, where
the FIFO's address and data nets meet its pins. The scaler's generator
(``x``, ``gstate``, ``abort``) lies below that SRAM and its queue
(``eol_count``, ``discard``, ``drop``) above it, so three ECO nets must
cross: ``begin_waiting`` up, the cut-ahead term and the restart-cut term
down. Seeded at the mean place, the crossing gates landed in the channel
beside the SRAM's left edge, and the router could not clear the corner.
In R16b the crossing gate was a NOR4 of the smallest drive on 0.141 pF of
wire, 2.77 ns, in the path from ``passes[1]`` through ``line_end`` to
``nx[53]``:

.. code-block:: text

   1    0.141    3.643    2.771    5.969 ^ eco1_cut_ahead/Y (sg13g2_nor4_1)
   ...
                                    -1.493   slack (VIOLATED)

R16c carries the term inverted from ``sg13g2_or4_2`` beside
``eol_count``. The first detailed route call stopped with 74 violations,
and the second call, from the same wires, closed the route. Flow library
1.1.0 now makes up to ``eco_route_calls`` calls and fails the stage on any
router or antenna violation left.

A first clean-checkout sign-off of R16c was stopped during its DRC, after
two checks had failed. ``electrical`` found ``clkbuf_leaf_876_clk_core``
driving 9 flops against the cells' fanout of 8, since the three new flops
had joined the clock leaf of ``discard``. ``frozen`` found 150 registers
besides the 14 excepted whose logic differs: the cut-ahead term changes the
scaler's line end, and with it the next state of every generator register
that depends on it. In R16d the three flops take the leaf of
``q_count[3]``, which drove 3, and the ``[frozen]`` table excepts the
generator's registers by name, with the reason. ``frozen`` then passed with
164 changes excepted, exactly those whose fan-in holds an ECO cell.

The first equivalence run of R16c was inconclusive, with the ``passes``
register's next state differing: the RTL still guarded the count with
``!head_eol`` on a pixel that pops an entry, which the edit leaves out. An
early ``in_eol`` never pops an entry that ends a line, since lines cut in
the generator are dropped or discarded whole, so the guard was taken out of
the RTL. The bench was run again on that RTL (all 16 cases pass) and the
equivalence then passed.

Netlist edit of R16d
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
   * - added
     - 73
     - 20 and2, 1 and2_2, 2 and3, 1 a21o, 10 inv, 5 mux2, 1 nand2b_2,
       5 nor2, 1 nor2_2, 2 nor3, 8 or2, 1 or3, 1 or4_2, 1 tielo, 2 xnor2,
       7 xor2, and the five scan flops ``cut[1:0]``, ``passes[1:0]`` and
       ``one``
   * - removed
     - 2
     - ``u_core.u_in._498_`` and ``rebuffer9005``, which drove the old
       next state of ``pixel_skip_line`` and nothing else
   * - resized, moved
     - 0
     -
   * - nets routed again
     - 113
     - the new nets and the existing nets whose pins changed

Release 1.0's skip term (``tt_pop && tt_skip_line && !head_eol``) is tied
off at its one gate, which leaves the old next states of ``discard`` and
``abort`` without their set terms. The loads of ``abort`` move to a new net
that adds the cut-ahead term, which gives ``line_end``. ``cut[1:0]`` sit in
scan chain 6 at 433 and 434 as in R13, on the clock leaf of ``drop[1]``,
and ``passes[1:0]`` and ``one`` in chain 5 at 543 to 545, ahead of
``discard``, on the leaf of ``q_count[3]``. ``eco1_count_down`` moved
61.5 um from its start place, since no site was free nearer.

Signal wire grew by 12,912 um, from 5,278,073 to 5,290,984 um. The five
longest ECO nets are 887, 837, 789, 649 and 642 um. The stage took 509 s
with 8 threads, 427 s of it in the two detailed route calls.

.. list-table::
   :header-rows: 1

   * - Scene and check
     - Before
     - After
   * - slow setup, clk_core
     - +0.695 ns
     - +0.695 ns
   * - slow setup, clk_pix
     - +3.544 ns
     - +3.511 ns
   * - fast hold, clk_core
     - +0.068 ns
     - +0.068 ns
   * - fast hold, clk_pix
     - +0.065 ns
     - +0.064 ns
   * - shift, slow setup, worst group
     - +14.118 ns
     - +14.126 ns
   * - failing endpoints, every scene
     - 0
     - 0

These are the stage's own figures on its extraction. The sign-off figures
of the ECO's layout are in R17.

.. image:: ../doc/images/mizar_sdp_eco.png

The ECO's cells and nets over the placement (``make eco-picture``): the
input stage's terms on the left, the scaler's on both sides of the FIFO's
SRAM on the right.

Checks of the ECO
-----------------

* ``make eco-equivalence``: ``6_eco.v`` against the repository's RTL,
  equivalent (exit 0), with ``scan_en`` and ``scan_mode`` at 0.
* The scan-shift check and the rest of sign-off ran in R17.
