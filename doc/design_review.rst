Mizar-SDP design review
=======================

The architecture plan was reviewed against the requirements alone, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the fix that the plan or the specification now
carries, and the test or run that covers it. A second reading of the plan
found the cases R2-1 to R2-6. The bench runs of release 1.1 found R3-1
and R3-2. The directed commit cases of release 1.2 found R4-1 and R4-2,
its counter proofs R4-3 and its random run R4-4 to R4-8. A reading of the
power release's plan against the RTL, the constraints and the flow found
R5-1 to R5-6 and seven lesser faults (R5-7 to R5-13). Tests at the block's
ports, written from the specification and the interface notes against
release 2.0's RTL at ``918c87b``, found R6-1 to R6-5. The status column
says what has been run on the design as it stands: the bench runs of R2
rows at commit ``9badf12``, those of R3 rows on release 1.1's RTL at
``b0ebf2b``, those of R4 rows on release 1.2's RTL, those of R5 and R6
rows on release 2.0's RTL, the layout runs as named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - The throughput figure counted stalls caused by the 86.4 Mpix/s panel
       drain and read about 86 against 119.9.
     - serious
     - Real clocks, a bench-side FIFO occupancy from port transfers, and
       stalls counted only with 16 or more free entries.
     - bench run ``throughput`` (``FIGURE mpix_per_s``, no underflow once
       aligned)
     - pass on RTL: 120.00 Mpix/s, no stall with FIFO room
   * - DR-2
     - Holding the first pixel of a frame for the compare gave about 10
       cycles of latency.
     - serious
     - No accepted pixel is held; ``in_ready`` drops after the frame-end
       pixel, known from the programmed size.
     - latency script over every pixel; bench run ``switchover``
       (back-to-back frames, a miss in each)
     - pass: latency 5 cycles for all 1,536 pixels; switchover passes on RTL
   * - DR-3
     - A frame that starts early left its first pixel unforced.
     - serious
     - Membership from the pixel's own position at stage 2; a frame error
       sets every enabled region's fallback directly.
     - bench run ``frame_errors``
     - pass on RTL
   * - DR-4
     - A line-buffer swap at the pipe's line end cost 3 to 6 cycles a line.
     - serious
     - The scaler swaps on its own last texel, runs ahead through a queue
       of at least eight pixels and keeps each window's first two texels.
     - bench run ``throughput`` with windows at both line ends, 1x and 2x
     - pass on RTL
   * - DR-5
     - A commit during the last line tore line 0 and raised a false
       ``fault_crc``.
     - serious
     - One sample point a frame, a sampled copy for the line-0 fill, one
       application at the frame end, SLVERR on writes while pending.
     - bench run ``commit`` (a commit at every cycle offset)
     - pass on RTL
   * - DR-6
     - A core reset alone had no line-0 fill and could load a half-written
       set.
     - serious
     - Load only a commit with no later write, fill line 0 with
       ``in_ready`` low, discard pixels up to the first ``in_sof``.
     - bench run ``resets_mid``
     - pass on RTL and both netlists
   * - DR-7
     - A line of the wrong length hung the input or shifted the telltales.
     - serious
     - The input stage realigns the telltale plane and the frame is a miss.
     - bench run ``frame_errors``
     - pass on RTL
   * - DR-8
     - A reset during an accepted memory access hung the bus or returned
       stale data.
     - serious
     - Every accepted transfer completes once, SLVERR where the core reset
       cut it off, request state cleared by either reset.
     - bench run ``resets_mid``
     - pass on RTL and both netlists
   * - DR-9
     - AXI-domain levels last two core cycles, so a clear erased a miss and
       a one-cycle core event was lost.
     - serious
     - Edge-detected strobes, held core events, a miss wins over a clear.
     - bench run ``clear`` in both clk_axi phases
     - pass on RTL in both phases
   * - DR-10
     - Pixels lost after the checkers were never reported.
     - serious
     - Underflow, realignment and parity errors raise a sticky pixel-side
       error that is a miss for every enabled region.
     - bench run ``pixel_errors``
     - pass on RTL
   * - DR-11
     - A generated clock on the clk_axi port had no path from its master.
     - serious
     - clk_axi is created on its port and listed as related to clk_core.
     - ``signoff run --early`` in both modes
     - pass in both modes
   * - DR-12
     - A clear in mid-frame tore the region.
     - minor
     - The clear takes effect at the next frame start.
     - bench run ``clear``
     - pass on RTL
   * - DR-13
     - The fallback select written as an OR of membership and fallback
       forced every member pixel.
     - minor
     - The OR over regions of (membership AND fallback).
     - bench run ``switchover``
     - pass on RTL
   * - DR-14
     - Unbalanced clk_core and clk_axi trees would need thousands of hold
       cells.
     - minor
     - The clk_axi tree is built to clk_core's insertion.
     - clock tree run record
     - run R03: 0.710 and 0.707 ns, 1,612 hold cells against 3,111 unbalanced
   * - DR-15
     - The north macro row has 18 um to spare.
     - minor
     - The palette moves to the east column if the cells come out small.
     - floorplan at trial synthesis, held by the floorplan check
     - pass: the row needs 2,066 of 2,380 um
   * - R2-1
     - After an early ``in_sof`` the forced frame had no telltales, so the
       warning lamps disappeared.
     - serious
     - The telltale plane restarts at line 0 and the pipe waits for the
       fill. The two pixels accepted before ``in_ready`` can drop lie at
       (0, 0) and (1, 0), which are transparent in every frame.
     - bench run ``frame_errors``
     - pass on RTL
   * - R2-2
     - A clear never succeeded where the forced picture differs from the
       normal one (a semi-transparent icon).
     - serious
     - A CRC mismatch of a frame in which the region was forced is not a
       miss. Frame and pixel-side errors still win.
     - bench run ``clear``
     - pass on RTL
   * - R2-3
     - Short source frames never reached the sample point and held a commit
       pending for ever.
     - serious
     - An early ``in_sof`` is also a sample point, and its commit applies to
       the frame it starts.
     - bench run ``commit``
     - pass on RTL
   * - R2-4
     - The line-1 fill before the frame start used the old descriptors.
     - serious
     - The fill reads a core-side copy loaded at the sample point, and the
       scaler reads only line context written by the fill.
     - bench run ``commit`` (window at the top, idle source between frames)
     - pass on RTL
   * - R2-5
     - An AXI reset during a commit could give the core a mixture of
       cleared and committed bits.
     - serious
     - Registers that one domain reads from the other clear synchronously,
       in one edge, and a sampled commit lives in a core copy.
     - bench runs ``resets_mid`` and ``reset_min``
     - pass on RTL and both netlists, after a fix of the clear toggles
   * - R2-6
     - No skew was allowed for between the clk_core and clk_axi ports.
     - minor
     - The specification bounds it at 100 ps both ways, the SDC adds it to
       the inter-clock uncertainty, and the integration notes ask the chip
       to check it.
     - ``signoff run --early``, sign-off timing
     - pass: early run, and sign-off timing in R03
   * - R3-1
     - After a restart pixel that also carries ``in_eol``, or an ``in_eol``
       on the pixel after it, the rest of line 0's telltale pixels stayed in
       the queue, so every later frame showed the plane a line late and
       ``fault_crc`` rose (bench run ``frame_size`` with visible windows,
       release 1.0).
     - serious
     - ``pixel_skip_line`` on every early end of line. The scaler cuts its
       line 0 (and line 1 after two one-pixel lines) to one dropped pixel
       while its dropped pixels are ahead, and discards the line once they
       are behind. The pixel after a restart pixel that ends line 0 is at
       (0, 1) with a transparent telltale pixel.
     - bench run ``frame_size +dot_windows``, cases ``sof_eol``,
       ``stall_sof_eol``, ``stall_next_eol``, ``gap_sof_eol``,
       ``last_sof_eol``, ``last_sof``, ``reset_sof_eol``,
       ``reset_next_eol``, ``reset_both_eol``, ``reset_gap_sof_eol``
       (``+case=NAME``); ECO runs R13 and R16d
     - pass on RTL for these ten cases (``last_sof`` passed before the
       fix too); the two-line step that failed in release 1.0 passes
   * - R3-2
     - After an early ``in_eol`` with two or more telltale pixels left in
       its line, the pixels accepted before ``in_ready`` falls pop the
       entries that are being discarded, so the plane stays that many pixels
       off until the next restart. It shows after an ordinary short line
       and after a restart where the pixel after the restart pixel ends its
       line while the queue already holds line 0.
     - serious
     - ``in_ready`` falls at an early ``in_eol``, so only the pixel after
       it is accepted before the error is known. That pixel takes no
       telltale pixel and is drawn with a transparent one (a rule of the
       specification, Frame errors). The scaler counts the line ends still
       to discard and then drops the next line's first entry, and its
       generator cuts every line that is discarded whole.
     - bench run ``frame_size +dot_windows``, cases ``next_eol``,
       ``both_eol``, ``gap_next_eol``, ``reset_gap_next_eol``,
       ``short_line0``, ``short_line5`` (``+case=NAME``); ECO run R16d
     - pass on RTL for all 16 cases, each alone and in the whole run; the
       six failed on release 1.0's and the first release 1.1 RTL (R14)
   * - R4-1
     - Line 14 of a 64 x 16 frame ends at its first pixel, so the pixel
       after it, (0, 15), is the sample point while line 15 is still being
       filled. A commit taken there made the fetch load the next frame's
       windows and height at once: line 15 showed the new windows (region 0
       read 0x6a579ec4 against 0xe8e324c6), and with a taller frame
       committed the fetch wrapped at the wrong line, which shifted the
       telltale plane of every later frame until a restart (release 1.1).
     - serious
     - The fetch holds its descriptor set, width and height from the first
       fill of a frame to the last, follows the staged set only between
       frames, and takes it at once at a restart (specification,
       Descriptor sets).
     - bench run ``frame_size +dot_windows``, case ``commit_short_last``
       (``+case=NAME``); ECO 2
     - pass on RTL, alone and in the whole run; fails on release 1.1's RTL
   * - R4-2
     - A restart pixel ends line 0 of a two-line frame, so the pixel after
       it, (0, 1), is the sample point. A commit that becomes pending in
       the one cycle between them was taken at (0, 1) and staged for the
       next frame, but the fetch loaded the staged set for the restarted
       frame's lines, while its regions kept the old set (region 0 read
       0xa759259e against 0x49b969df at a write response 3 cycles after
       the restart pixel, release 1.1).
     - serious
     - As R4-1: the restart loads the fetch's set at once, and the sample
       point after it no longer reaches the fetch until the restarted
       frame's last fill is done.
     - bench run ``frame_size +dot_windows``, case ``commit_at_restart``,
       which sweeps the write response from 12 cycles before to 8 after
       the restart pixel, and around the sample point; ECO 2
     - pass on RTL, alone and in the whole run; fails on release 1.1's RTL
   * - R4-3
     - The input stage's 11-bit x count wrapped to 0 after 2,048 pixels of
       a long line, so the far pixels fell into a region at x = 0 (region 0
       read 0xaa92d317 against 0xfabd62df after a line of 2,100 pixels),
       and on the last line the pixel after the wrap was a second commit
       sample point (release 1.1; found by the proof ``bound_next_x``).
     - minor: the frame is malformed and every enabled region is already
       forced
     - The count of x stops at 2047 (specification, Position).
     - proof ``bound_next_x`` (``make formal``, its narrowed bad input
       fails); bench run ``frame_size +dot_windows``, cases ``long_line5``
       and ``long_last_line``; ECO 2
     - pass on RTL; ``long_line5`` and the proof fail on release 1.1's RTL,
       ``long_last_line`` passes on both
   * - R4-4
     - After an early ``in_eol`` on the last line the input stage predicts
       (0, 0), so an ``in_sof`` there starts the next frame on time, while
       the random run took it as early and expected ``in_ready`` to fall
       after the pixel that follows it and a pending commit to be taken at
       once. The specification did not say what is predicted there.
     - minor: the frame is already malformed and forced
     - The specification (Position, Frame errors) now says that any
       ``in_eol`` on the last line ends the frame's lines and (0, 0) is
       predicted next; only the one at x = width-1 is a frame end. The
       model and the random run follow; the RTL is unchanged.
     - bench run ``frame_size +dot_windows``, case ``last_line_sof``;
       ``make regress``
     - pass on RTL; 61 of 200 random seeds pass against 26 before
   * - R4-5
     - A restart forces every region's compare until the next frame end.
       Where the restarted frame had none, because its last line ended
       early, the flag stayed set into the next well-formed frame, so a
       region that a commit taken in the restarted frame enabled was not
       compared there and its miss was counted a frame late (random seed
       37, region 10; FALLBACK read 0x6 against 0x7 in the reduced case,
       release 1.2).
     - serious: a wrong frame is shown unforced and not counted
     - The forced flags start again at a frame's first pixel as well as at
       the compare (``region_bank``, ``region_check``).
     - bench run ``frame_size +dot_windows``, case
       ``commit_no_frame_end`` (``+case=NAME``); ``make regress``; ECO 2
     - pass on RTL, alone and in the whole run; the case fails on the RTL
       of run R21, before the fix
   * - R4-6
     - The specification said both that a sampled set is applied at the
       frame end (Configuration and commit) and, for an AXI reset, at the
       frame start. The core applies it with the next accepted ``in_sof``,
       so between a frame end and the next ``in_sof`` the monitor status,
       ``fault_frozen`` and the regions that a pixel-side error sets follow
       the old set (case ``monitor_off_offset``: ``FREEZE_STATUS`` read
       0x00000500 after the frame end, against 0; random seeds 62, 69, 102
       and 104).
     - minor: no pixel, CRC or compare differs
     - The specification (Configuration and commit, Frozen-frame monitor,
       Descriptor sets) and the interface notes give the core's rule, and
       the model follows it; the RTL is unchanged.
     - bench run ``frame_size +dot_windows``, case ``monitor_off_offset``
       (``+case=NAME``); ``make regress``
     - pass on RTL
   * - R4-7
     - An ``in_sof`` pixel that also carries ``in_eol``, where the
       ``in_sof`` takes a commit at once: the model counted the ``in_eol``
       as a second frame error under the new set, while the core counts
       one error with the set in force before that pixel (random seed 7:
       ``FALLBACK`` 0x1d6 against 0xfdf). The specification did not say
       which set's regions such an error puts in fallback.
     - minor: the frame is malformed and not compared
     - The specification (Frame errors, Configuration and commit) states
       the core's rule, one error with the old set's regions; the model
       follows it; the RTL is unchanged.
     - ``make regress``; bench run ``frame_size +dot_windows``, cases
       ``commit_sof_eol`` and ``commit_both_eol``
     - pass on RTL
   * - R4-8
     - A ``FALLBACK`` clear pending at a frame end takes back the fallback
       state that a frame error or a pixel-side error set earlier in that
       frame, since only a miss or frame error at the frame end itself wins
       over it (random seed 36: the clear of 0xbe2 applied 300 cycles after
       an underflow, ``FALLBACK`` 0x639). A region forced in part by an
       overlapping region in fallback still misses (seed 1: 0x772 against
       0x322). The specification left both open.
     - minor: the errored frame itself is forced, the next frame is checked,
       and a pixel-side error keeps its ``ERROR`` bit and ``fault_crc``
     - The specification (Compare, Fallback and clear) and the interface
       notes state the core's rules; the model follows them; the RTL is
       unchanged. An RTL change that lets such an error win over the clear
       would be one term in ``region_check``'s clear request.
     - ``make regress``
     - pass on RTL
   * - R5-1
     - The plan read each group's duty at the netlist's hold select, how
       often the value changes, not at the enable that its gate uses: the
       scaler's ``pa``/``pb`` at 0.0152 where ``go && !restart`` is on at
       69% of edges, and likewise the input stage's position registers and
       the FIFO's head queue.
     - serious: the saving was an upper bound
     - The duty probe measures each gate's own enable on the ``workload``
       run; ``pa`` and ``pb`` take their own load conditions (duty 0.015),
       the input stage's line position its line ends (0.0004), the FIFO's
       head queue stays ungated (0.82), the ``u_axi`` groups and the
       groups that do not pay are dropped.
     - ``make enable-duties``, ``make enable-report`` (renewed estimate on
       R26); measured against the estimate by unit in ``make power-report``
       (R28)
     - done; release 2.0 at 26.87 mW against 19.30 mW estimated, the
       reasons by unit in the power notes
   * - R5-2
     - With every gate's test enable on ``scan_mode``, capture held every
       gate open, so a stuck-at on an enable, the frozen-frame monitor's
       ``check || !enable`` among them, was never observed.
     - serious: untestable safety logic
     - Every gate takes SCE from ``scan_en``, the 24 of release 1.2 too;
       ``scan_mode`` still bypasses the reset synchronizers; the shift
       mode leaves ``scan_en`` free, so that it times capture at 40 ns
       with every clock on aligned edges (specification, Clocks and modes).
     - ``make check-capture`` and its bad case (SCE tied open); sign-off
       shift mode (R28)
     - pass: a gated flop of the monitor, a checker and the scaler holds
       with its enable low and loads with it high; the bad netlist fails
   * - R5-3
     - Each gate drives a level of leaf buffers, so its GATE pin is
       clocked about 0.54 ns ahead of its flops at slow, plus its setup,
       against the 0.22 ns that the plan budgeted.
     - serious: enable paths could miss setup
     - The budget is taken as the period less 1.05 x (gate + leaf), the
       GATE setup and the uncertainty, and read through each group's hold
       select on R26: no group is short (least margin 1.40 ns). The large
       groups have slices of 8, so their gates drive the flops directly.
     - enable timing table of ``make enable-report``; sign-off setup at
       slow (R28)
     - pass: setup +0.628 ns at slow
   * - R5-4
     - Removing the hold mux takes its minimum delay out of every path into
       a gated flop, and a gate subtree that the tree builder does not
       balance arrives up to 0.255 ns late at the fast corner.
     - serious: hold
     - The tree builder balances gated branches by an explicit setting with
       a skew bound of 0.10 ns; slices of 8 for the large groups; each gate
       at the centre of its slice; hold repaired at the clock tree and
       global route, and once more after the diodes.
     - ``make check-gate-latency`` per unit and corner, against other
       branches, with its bad case; sign-off hold at fast (R28)
     - pass: gated against other branches within 0.115 ns at slow, 0.090 ns at typical and 0.073 ns at fast after the tree (bounds 0.15, 0.15, 0.10 ns); hold
       +0.075 ns at fast; +0.075CELLS hold cells
   * - R5-5
     - The ``u_axi`` port registers (``req_addr``, ``req_wdata``,
       ``s_axi_rdata``) were on the gating list, which would move their
       clock arrival and with it the port budgets and the hand-off models.
     - serious: interface timing
     - Port-facing registers stay ungated.
     - sign-off port skew and budgets; ``make compare-models`` against
       release 1.2 (R28)
     - pass: port skew 0.145 ns
   * - R5-6
     - The baseline was priced on the flow platform's cell Liberty (0.1.3)
       while release 2.0 is judged on the kit's (0.1.4), which prices the
       same activity higher and hides 31 ps of setup and 14 ps of hold.
     - serious: target and margins
     - Sign-off reads the kit's cell and SRAM Liberty; release 1.2's layout
       is signed off on it first and is the baseline.
     - R26 (``make signoff --record`` on release 1.2's layout)
     - done: SIGNOFF PASS, +0.698 ns, +0.064 ns, 55.12 mW
   * - R5-7
     - The region checkers' ``crc`` holds unless ``member_5 || start``,
       written as an if/else that the enable report did not see (384
       flops).
     - minor
     - Gated, one gate a checker.
     - duty probe and enable report; power report by unit (R28)
     - done: the checkers draw 0.97 mW against 4.66 mW in R26
   * - R5-8
     - The gate counts did not follow the slicing rule (``q_mem`` 20
       against 16, ``row_a`` 5 against 4, ``pa``/``pb`` 2 against 1).
     - minor
     - Counted again by the slicing rule in the renewed estimate; the RTL
       takes its counts from the registers' widths.
     - enable report; synthesis
     - done: 597 gates with the 24 of release 1.2, 28 spare gates besides
   * - R5-9
     - The leaf buffers' 2.52 mW may have counted the leaf net twice, and
       the pads on ungated branches were counted nowhere.
     - minor
     - Both priced once in the renewed estimate.
     - enable report
     - done
   * - R5-10
     - Spare positions came from release 1.2's placement: two inside the
       FIFO's halo, two in the checkers' congested area, 28 clusters by the
       rule, tie-low cells at 31 of 32 pins.
     - minor
     - Spares are placed by unit from release 2.0's own placement, outside
       macro halos, with six tie-low cells a cluster (at most 6 pins each).
     - placement stage's cluster report; LVS and netlist views (R28)
     - done: 28 clusters, listed in the integration notes
   * - R5-11
     - The stage margins were measured on release 1.0's tree.
     - minor
     - Measured again on release 2.0's tree.
     - ``make check-stage-margins`` (R28)
     - missed: in R28 the clock tree stage read up to +0.227 ns above sign-off slack against its 0.150 ns margin; release 2.0 raises that margin to 0.25 ns, and in R29 the clock tree stage reads +0.370 ns and global route +0.260 ns against 0.25 ns (placement +0.295 of 0.30), listed in the pending list
   * - R5-12
     - Nothing proved the gated RTL equal to release 1.2's.
     - minor
     - A sequential check per gated unit and of the whole block, with each
       gate taken as an enable.
     - ``make rtl-equivalence`` and its bad case
     - pass: 13 of 13 equivalent
   * - R5-13
     - In capture, ``pix_out``'s settings flops on ``clk_pix`` take
       ``csr``'s ``clk_axi`` flops with no hold check.
     - minor
     - The specification states the capture clocking: all three clocks
       from the tester at 40 ns on aligned edges, timed as one system; the
       shift mode times capture with hold.
     - sign-off shift mode (R28)
     - pass: shift hold +0.075 ns at fast
   * - R6-1
     - A restart whose new set is lower than the old one, where the restart
       pixel ends line 0 and the new height is 2, stopped the pipe for
       good: the pixel after it, the new set's sample point, was judged
       against the old height, and the fetch waited for a set that never
       came.
     - serious
     - The input stage judges the pixel after a restart against the
       restarted set's size, for its last x, last line, sample point and
       line end.
     - bench case ``restart_lower_height`` in the ``frame_errors`` run
     - pass; fails at ``918c87b``
   * - R6-2
     - Switching the output off raised ``ERROR.underflow`` and
       ``fault_crc``: in the cycle after the disable loaded, the output
       still read as aligned at a raster start.
     - serious
     - No pixel is judged or popped as shown while ``out_enable`` is low.
     - bench case ``output_off_after_last_frame`` in the ``switchover`` run
     - pass; fails at ``918c87b``
   * - R6-3
     - A ``PIX_UPDATE`` that reached ``clk_pix`` in the cycle of the
       aligning raster start restarted the raster after the frame-mark
       word had been shown, so the next word raised a realignment.
     - serious
     - A request seen in that cycle waits for the raster end.
     - bench case ``update_at_alignment`` in the ``pixel_errors`` run
     - pass; fails at ``918c87b``
   * - R6-4
     - A core reset cleared the fetch's state and the access unit's
       ``reading`` between clock edges, so the palette and icon grant, and
       with it their write enables and addresses, changed while a write
       waited. The line buffers and the FIFO's write port had the same
       cause.
     - serious
     - Every register behind a pin of the palette, icon, line buffer and
       FIFO write macros clears on its domain's synchronous reset or not at
       all. The FIFO's read port, which cannot write, still sees the pixel
       reset between edges.
     - ``make check-macro-pins`` (a monitor on every macro port in the
       ``axi`` run, which cuts waiting writes by a core reset inside a
       cycle) and its bad case; bench case ``writes_cut_by_reset``
     - pass; the own check fails at ``918c87b`` on the palette, the icon
       banks, both line buffers and the FIFO's write port
   * - R6-5
     - Core-side transfers accepted in the first 17 to 33 ns of a core
       reset answered OKAY, and ``STATUS`` bits 4 and 5 were sampled on
       ``clk_axi`` from registers that the core reset clears
       asynchronously.
     - serious
     - The slave hands a core-side transfer on two ``clk_axi`` cycles after
       its handshake, once its view of the core reset covers the handshake,
       and answers SLVERR for it if the core is in reset. ``STATUS`` reads
       copies of ``fault_crc`` and ``fault_frozen`` that the core reset
       clears synchronously.
     - bench case ``transfer_at_core_reset`` in the ``resets_mid`` run
       (STATUS read, ``FALLBACK`` and ``ERROR`` writes, the reset swept over
       0 to 6 core cycles after the offer)
     - pass; fails at ``918c87b``. A transfer accepted before the reset
       and answered within two ``clk_axi`` cycles of it can still answer
       OKAY, the time the slave needs to see the reset through its
       synchronizer
