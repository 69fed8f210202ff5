Mizar-SDP power plan
====================

The power release gates the clock of the registers that hold their value
under an enable. Synthesis builds a hold mux in front of each such flop and
clocks it on every edge. Most of the block's power goes into clock edges,
so the release puts a clock gate on each enable that saves more than the
gate costs, removes the hold mux behind it, and keeps the rest of the
design as release 1.2 has it. The gate is the kit's integrated cell
``sg13g2_slgcp_1``, which the RTL already uses for the bus-side
configuration registers and the core's shadow copies (24 gates).

The figures below come from run R24, the sign-off of release 1.2's
unchanged layout with the bench's ``workload`` run on the product's use case
(specification, Power workload). ``make enable-report`` reads that run's
activity and power.

Where the power goes
--------------------

Sign-off puts release 1.2 at 54.76 mW at the typical corner in R24. The
clock network takes most of it.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Flops (11,066)
     - 34.73
   * - Clock tree buffers and the RTL's gates (3,814 cells)
     - 15.05
   * - Logic, SRAMs and the rest
     - 4.98
   * - Block
     - 54.76

The flops' figure is as sign-off prices it, which counts a holding flop's
clock pin about twice (Estimated saving). Run R23, on a light workload of
64x16 frames, gave 48.46 mW on the same layout. The rise is mostly the
FIFO's SRAM, which the product's pixel stream keeps busy, and the flops'
clock pins, which the sign-off's timer prices higher while a flop holds
(power breakdown notes, From R23 to R24).

Of the 6,623 flops that synthesis gives a hold mux, 1,636 (in ``u_csr``)
already sit behind an RTL gate, and the clock power that they still draw,
0.01 uW in R24, bounds what a finer gate could add. The other 4,987 flops
form 98 enable groups, and those are the candidates.

Registers that get a gate
-------------------------

An enable group is every flop that synthesis built a hold mux for, with the
same RTL enable and clock. We gate a group when its estimated saving is
positive and it holds 4 flops or more. That gives 62 groups of 4,934
flops, the same set as on R23's workload. The 35 smaller groups (51 flops,
0.18 mW in all) keep their hold muxes, as a gate per one to three flops
buys little for its area and its branch of the tree.

.. list-table:: Gated groups by unit (R24)
   :header-rows: 1

   * - Unit
     - Clock
     - Groups
     - Flops
     - Gates
     - Tree buffers
     - Saving (mW)
   * - ``u_core.u_tt.u_scale``
     - clk_core
     - 15
     - 1,953
     - 56
     - 253
     - 10.99
   * - ``u_core.u_tt.u_fetch``
     - clk_core
     - 15
     - 1,577
     - 40
     - 200
     - 8.70
   * - ``u_core.u_tt.u_fill``
     - clk_core
     - 2
     - 512
     - 16
     - 64
     - 2.98
   * - ``u_core.u_regions`` checkers
     - clk_core
     - 12
     - 384
     - 12
     - 48
     - 2.14
   * - ``u_out``
     - clk_pix
     - 2
     - 128
     - 3
     - 17
     - 0.62
   * - ``u_fifo``
     - clk_pix
     - 4
     - 120
     - 4
     - 16
     - 0.36
   * - ``u_core.u_freeze``
     - clk_core
     - 3
     - 76
     - 3
     - 9
     - 0.27
   * - ``u_axi``
     - clk_axi
     - 3
     - 84
     - 3
     - 11
     - 0.24
   * - ``u_core.u_tt.u_access``
     - clk_core
     - 1
     - 32
     - 1
     - 4
     - 0.18
   * - ``u_core.u_in``
     - clk_core
     - 2
     - 33
     - 2
     - 5
     - 0.16
   * - ``u_core.u_regions``
     - clk_core
     - 1
     - 16
     - 1
     - 2
     - 0.09
   * - ``u_csr``
     - clk_axi
     - 2
     - 19
     - 2
     - 2
     - 0.05
   * - All
     -
     - 62
     - 4,934
     - 143
     - 631
     - 26.80

The savings are as the sign-off prices them. The fifteen largest are these,
with the same sum taken with the Liberty's clock pin energy beside them
(Estimated saving). Duty is the fraction of clock edges at which the enable
is on.

.. list-table:: Largest savings (R24)
   :header-rows: 1

   * - Rank
     - Registers
     - RTL enable
     - Flops
     - Gates
     - Duty
     - Saving (uW)
     - Liberty (uW)
   * - 1
     - ``u_scale`` ``ctx``, ``ctx_k``, ``ctx_line0``, ``ctx_width_m1``
     - ``swap``
     - 892
     - 14
     - 0.0004
     - 5,200
     - 2,924
   * - 2
     - ``u_fetch`` ``win``, ``width_m1``, ``height_m1``
     - ``set_load``
     - 605
     - 10
     - 0.1295
     - 3,112
     - 1,740
   * - 3
     - ``u_scale`` ``q_mem``
     - ``pv[3]``, word by word
     - 528
     - 20
     - 0.0433
     - 2,943
     - 1,690
   * - 4
     - ``u_fetch`` ``w_x0``, ``w_last``, ``w_step``, ``w_n``, ``w_tmax``, ``w_k``, ``row2_addr``
     - ``state == 6``
     - 377
     - 11
     - 0.0001
     - 2,184
     - 1,230
   * - 5
     - ``u_fetch`` ``row_a``
     - ``state == 8``
     - 256
     - 5
     - 0.0004
     - 1,503
     - 847
   * - 6
     - ``u_fill`` ``w_first1``
     - ``lb_we && (write_c == 1 || write_single)``
     - 256
     - 8
     - 0.0001
     - 1,490
     - 827
   * - 7
     - ``u_fill`` ``w_first0``
     - ``lb_we && write_c == 0``
     - 256
     - 8
     - 0.0001
     - 1,489
     - 825
   * - 8
     - ``u_scale`` ``tf_mem``
     - ``tf_push``, word by word
     - 256
     - 8
     - 0.0018
     - 1,364
     - 828
   * - 9
     - ``u_fetch`` ``xl``, ``yoff``, ``w_width_m1``, ``w_line0``
     - ``state == 1``
     - 172
     - 3
     - 0.0004
     - 956
     - 568
   * - 10
     - ``u_scale`` ``nx``
     - ``nx_load``
     - 107
     - 2
     - 0.0007
     - 617
     - 349
   * - 11
     - ``u_out`` raster settings, ``out_enable``, ``underflow_colour``
     - ``load && update_seen``
     - 117
     - 2
     - 0.0000
     - 574
     - 318
   * - 12
     - ``u_scale`` ``pa``, ``pb``
     - ``go && !restart``
     - 64
     - 2
     - 0.0152
     - 363
     - 207
   * - 13
     - ``u_fetch`` ``cw_*`` (seven fields)
     - ``state == 3 && visible[tex_k]``
     - 57
     - 1
     - 0.0011
     - 335
     - 189
   * - 14
     - ``u_freeze`` ``freeze_prev_frame``, ``freeze_signature``
     - ``check || !enable``
     - 40
     - 1
     - 0.0000
     - 197
     - 131
   * - 15
     - ``u_regions`` region 10 ``result``
     - ``compare && region_enable[10]``
     - 32
     - 1
     - 0.0000
     - 190
     - 106

The other eleven region checkers follow at 164 to 190 uW each. Every group,
with its flops, RTL enable, source line and figures, is in
``build/enables/enable_groups.tsv``. An enable keeps the synchronous reset
term that the RTL gives it (``!srst_n || ...``), as the RTL's gates do, so
that the reset value still loads.

On the pixel side (input stage, pixel output and the FIFO's last queue
entry) the gates of registers with an asynchronous reset also open while
``rst_n`` is low. The bench's simulator starts in reset and gives no
falling reset edge, so a flop behind a closed gate would never take its
reset value. The gate's latch then keeps the gate open on the edge at which
the reset ends, and that edge loads the data input. Each of these registers
therefore has a data path that gives its reset value whenever its own load
condition is low, which holds throughout a reset (``keep`` in the input
stage, ``load`` and ``line_end`` in the pixel output, and ``capture_word``
is 0 in reset). A register without a reset (``frame_number``) never goes
behind such a gate, because it would load in reset where release 1.2 holds
it.

Gates and fanout
~~~~~~~~~~~~~~~~

The kit's Liberty allows a fanout of 8, on the gate's output as on any
clock net. A group of up to 8 flops gets one gate that drives them. The
plan gave a larger group one gate per slice of up to 64 flops, each gate
driving a tree of one level of up to 8 leaf buffers. The gates of a group
share its enable, and the flow keeps gates as the RTL instantiates them and
clones none, so the RTL instantiates one gate per slice, each group with its
slice size as a local parameter.

Release 2.0 gives the scaler's, the fetch's, the fill's and the access
unit's groups slices of 8, so that each gate drives its flops itself and
takes the place of a leaf buffer. With slices of 64 the first gated layout
clocked the gated subtrees up to 0.24 ns after their neighbours at the fast
corner (``u_fill.w_first1`` into ``u_scale.ctx``), took 6,900 hold cells in
the clock tree and global route stages and left three endpoints short of
hold after legalization. Slices of 8 brought that to about 5,600 hold cells
and the global route within its hold bound. The region checkers, the
monitor, the pixel output, the FIFO, the input stage and ``csr`` keep
slices of 64, since a slice there takes whole registers of up to 32 flops.

Arrays written at a computed index (``q_mem``, ``tf_mem``, ``w_first0``,
``w_first1``, the fetch's per-window fields) have one RTL enable, the write
strobe, while the netlist selects each word on its own. A gate on the
strobe would open at every word's write, so each word of 4 flops or more
gets its own gate on its word select. The plan gates 7 groups word by
word.

Gates in the clock tree
-----------------------

Each gate sits beside its flops, at the centre of its slice, and its clock
pin becomes a sink of its clock's tree. The tree builder builds a tree
below each gate as it does below the RTL's 24 gates today. By default it
counts the gate's delay and that tree in the insertion delay of the gate's
clock pin and pads the ungated branches to match. A gate then takes the
place of a tree buffer one level above the leaves.

The gate is slower than the buffer that it replaces. With 8 leaf buffer
inputs and 20 fF of wire at a 0.1 ns clock slew, the kit's Liberty gives
these delays (enable report of R24):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``sg13g2_slgcp_1`` CLK to GCLK (ns)
     - ``sg13g2_buf_2`` (ns)
     - Difference (ns)
   * - slow, 1.08 V, 125 C
     - 0.314
     - 0.223
     - 0.091
   * - fast, 1.32 V, -40 C
     - 0.145
     - 0.110
     - 0.035

Where the tree builder does not pad, a gated flop is clocked up to these
differences later than the ungated flops that it talks to. That is within
the tree's skew bound of 0.15 ns at the slow corner, and at the fast corner
it costs 35 ps of the hold margin on paths from ungated to gated flops. The
skew report after the tree is therefore read per unit, gated flops against
the ungated ones that they exchange data with.

The enable now ends at the gate's GATE pin, whose clock arrives one tree
level before the flops' clock. An enable path therefore has about 0.22 ns
less at the slow corner than the hold mux's select had, on top of the
gate's own setup. The wide decodes (``state == 6`` and the other fetch
states, ``swap``, ``pv[3]``) are the paths to watch in synthesis.

``clk_axi`` is built to ``clk_core``'s insertion delay after its tree is
built. The three ``u_axi`` and two ``u_csr`` gates sit in that tree before
the balance, so the balance takes them in.

Test enable
-----------

Every gate takes ``scan_en`` on SCE, the 24 gates of release 1.2
included, and ``scan_mode`` still takes each reset straight from its port
(specification, Clocks and modes). Release 1.2 took SCE from ``scan_mode``,
which held every gate open in capture, so that a fault in an enable's
logic, the frozen-frame monitor's among them, was never observed (design
review R5-2).

* In shift, ``scan_en`` is high and every gate is open, so the chains shift
  as before. The gated flops stay scan flops and are stitched as before.
* In capture, ``scan_en`` is low and each gate follows its enable, so a
  gated flop holds with its enable low and loads with it high, as in
  functional mode. ``make check-capture`` shows that on the released
  netlist, and fails with a gate's test enable tied open.
* The shift mode's constraints leave ``scan_en`` free, so that the mode
  times the capture cycle with the shift cycles at 40 ns, every clock on
  aligned edges. The paths from the bus-side settings into the pixel-side
  registers are timed there, with hold.

Hold muxes removed
------------------

Where a gate takes over, the RTL writes the register on the gated clock
without its enable, as ``csr`` and ``cfg_shadow`` do, and synthesis builds
no hold mux for it. In R24 the gated groups' hold muxes are 9,478 cells and
80,251 um2, the cells on the path from each flop's output back to its input.
Where synthesis merged the hold with the data logic those cells shrink
rather than vanish, so the area is an upper bound. Their power in R24 is
small (33 uW, and 69 uW for the buffers that fan the selects out) because
the gated registers seldom load, even on the product's use case. The
equivalence check compares the netlist with the gated RTL, as it does for
the RTL's gates today.

Equivalence with release 1.2
----------------------------

Every gated register keeps its release 1.2 name and loads on each edge of
its gate's clock, with the old enable (or a narrower one) on the gate. In
functional mode release 2.0 must therefore behave exactly as release 1.2.
We prove this unit by unit with the equivalence checker, which takes each
of the kit's clock gates as the enable of the flops behind it.

The checker reads RTL only as the reference. The design under test has to
be a netlist, so each job synthesizes the gated unit (clock gates kept,
registers kept by name and polarity) and proves that netlist twice:

.. list-table::
   :header-rows: 1

   * - Proof
     - Reference
     - Clock gates
     - Inputs
   * - release
     - release 1.2's unit
     - taken as enables
     - ``scan_en`` held at 0, and ``scan_mode`` where it is a port
   * - synthesis
     - the gated unit's RTL
     - kept as cells
     - all free

Both proofs share the netlist, so together they carry the gated RTL back to
release 1.2. Each proof is sequential. Every state that the netlist can
power up in must act as some state of the reference, which is what
replacing one design by the other needs. A unit passes only when both
proofs end with the checker's exit 0. A difference is ``not equivalent``,
and no answer within the wall budget (``RTL_EQUIV_WALL_S``, 1800 s by
default), a refused input or a crash is ``undecided``. ``make
rtl-equivalence`` runs one job per unit and one for the whole block, which
covers ``sdp_core``, ``tt_plane`` and ``main_pipe`` where ``scan_en`` only
passes through, and fails listing every job that is not proved.

Release 1.2 has no ``scan_en`` on its units, so a unit whose ports changed
is read inside a wrapper with the gated unit's ports that leaves
``scan_en`` open. The ``scan_mode`` input of release 1.2's ``csr`` and
``cfg_shadow``, which their 24 gates took on SCE, is tied to 0 there.
Release 1.2's RTL is rebuilt from the repository (ECO procedure, Sources).

Results
~~~~~~~

Run E1 is ``make rtl-equivalence`` on the repository at ``d8d88ea``, where
the gates take ``scan_en`` and no new gate is in yet. Run E2 is the same
target on the gated RTL of commits ``98ff6e9`` (scaler), ``a5eaa8b``
(fetch) and ``e297224`` (the other units) merged onto ``d8d88ea``. Both
ran on 4 threads, E1 in 133 s and E2 in 107 s. Every job of both is
equivalent. The table gives E2.

.. list-table::
   :header-rows: 1

   * - Job
     - Gates
     - Flops behind gates
     - Flops
     - Release proof (s)
     - Synthesis proof (s)
   * - ``tt_scale``
     - 52
     - 1,953
     - 2,292
     - 18
     - 6
   * - ``tt_fetch``
     - 37
     - 1,577
     - 1,845
     - 13
     - 4
   * - ``tt_fill``
     - 16
     - 512
     - 838
     - 1
     - 1
   * - ``mem_access``
     - 1
     - 32
     - 35
     - 0
     - 0
   * - ``region_check``
     - 2
     - 64
     - 71
     - 1
     - 0
   * - ``region_bank``
     - 25
     - 784
     - 914
     - 6
     - 2
   * - ``freeze_mon``
     - 2
     - 44
     - 79
     - 0
     - 0
   * - ``pix_in``
     - 2
     - 20
     - 127
     - 1
     - 0
   * - ``pix_out``
     - 3
     - 128
     - 188
     - 1
     - 0
   * - ``pix_fifo``
     - 1
     - 30
     - 256
     - 1
     - 0
   * - ``csr``
     - 24
     - 1,655
     - 1,666
     - 3
     - 1
   * - ``cfg_shadow``
     - 2
     - 2,444
     - 2,454
     - 6
     - 1
   * - ``mizar_sdp``
     - 165
     - 9,171
     - 10,988
     - 24
     - 9

In the block's netlist 9,171 flops sit behind a gate, against 4,072 behind
release 1.2's 24 gates in E1.

Run E3 is the same target on the gated RTL of ``e7e14c0``, after the
pixel side's gates were made to load reset values on the edge where the
reset ends (Registers that get a gate). All 13 jobs are equivalent, the
block's release proof in 38 s. Before that change ``pix_in``, ``pix_out``
and the block differed at ``pixel_y[0]``, ``head_pop`` and
``out_data[16]``. The trace of ``pix_in`` has ``rst_n`` rising with a
clock edge, and ``frame_number`` differed as well. The input stage now has
19 flops behind its 2 gates, not 20, since ``first_sof`` went back to its
hold mux.

CI runs the target on every landing. On commit ``611c0ea``, whose RTL
(with slices of 8 flops for the large groups) is the one that R28 laid
out, all 13 jobs are equivalent (159 s on a loaded machine).

``make rtl-equivalence-bad`` proves a gated ``freeze_mon`` of the test cases
and then the same file with the synchronous reset term (``!srst_n``) taken
out of the repeat count gate's enable, which must be found not equivalent.
In E1 the first was proved and the second differed at ``freeze_count[0]``
within 1 s. E2's ``freeze_mon`` narrows its gates' enables, clearing a
disabled monitor only while a register is not yet 0, and is proved as it
stands. On E2's RTL we also ran four changed copies by hand:

* ``!srst_n`` out of ``repeat_load`` or out of ``record_load`` of
  ``freeze_mon``,
* ``freeze_count != 4'd0`` narrowed to ``freeze_count > 4'd1`` in
  ``repeat_load``,
* ``restart`` out of ``set_load`` of ``tt_fetch``.

Each was found not equivalent.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* Functional mode only. Shift and capture are left to the scan checks.
* A gate is taken as an ideal enable. Glitches on the gated clock and the
  latch's timing are left to timing. In the units with two clocks
  (``pix_out``, ``pix_fifo``) and in the block the rule against pulses on
  clocks and resets is off, as in the netlist equivalence.
* Where release 1.2's unit holds an x (``tt_scale``, ``tt_fetch``,
  ``pix_in``, ``pix_out``, ``csr`` and the block), the x may take any value
  that serves.
* The netlist in the chain is the unit's own synthesis, not the block's.
  The block's netlist is proved against the RTL by the netlist equivalence,
  as before.
* Behind the wrapper the reference's boxes gain the wrapper's name and pair
  by kind alone. That holds for one SRAM (``pix_fifo``) but not for several
  of a kind, so a unit with several SRAMs must keep its ports.

Estimated saving
----------------

Method
~~~~~~

``make enable-report`` (``scripts/enables``) maps every flop of the
synthesized netlist that sign-off reads to its RTL register, from the RTL
read in Yosys after ``proc`` and ``opt_dff``. Flops are grouped by the
register's enable and clock. The run fails on a flop that names no RTL
register, or that holds under an enable that its RTL register does not
have (``make enable-report-bad``). Four small groups whose enable
``opt_dff`` does not give (``gstate``, ``in_win``, ``abort``,
``fill_done``) take it from the RTL's mux tree in front of the register.

Each group is then measured in the final netlist, with the sign-off's
activity and power of the power window.

* Flop names survive synthesis, scan insertion and both ECOs, 11,066 of
  11,066. The enables' names do not (1 of the 9 enables that are a single
  RTL signal is a net of the final netlist), so the duty is read at the
  hold mux instead. The report traces each flop's data input back to its
  output through the cells of the input's cone and evaluates them from the
  Liberty functions. Where the hold depends on one select net, that net's
  duty is the enable's, exactly. This covers 87.6% of the saving.
* Where synthesis merged the hold into other logic, the probability that
  the data input equals the output is taken over the cone's inputs as if
  they were independent. It is never taken below the fraction of clock
  edges at which the flop's output toggled (1,409 flops were raised to it
  in R24). These groups carry 3.32 mW of the saving.
* The clock pin's share of a flop's internal power is the sign-off figure
  split in proportion to the Liberty energies at each pin's toggle rate,
  from the clock pin's unconditioned table, the data pins' tables and the
  clock to output arc. Over all flops the clock pins take 33.90 mW of the
  34.40 mW of internal power in R24. The split keeps the sign-off's double
  count of the clock pin (Error, below).
* The leaf net's share is the switching power of the flop's clock net,
  which sign-off charges to the driving buffer, split by pin capacitance.
* The hold mux's power is that of the cells on the path from the flop's
  output to its input, from the sign-off table, and of the buffers that
  only fan its select out.
* A gate's own power comes from the kit's Liberty at its clock pin's toggle
  rate. It counts the clock pin, the output at the enabled rate, the
  leakage, and the switching of the clock pin on the net that drives it.

For a group of flops with clock pin power P\ :sub:`clk`, leaf share
P\ :sub:`leaf`, hold mux power P\ :sub:`mux`, n gates of power
P\ :sub:`gate` and duty d, the saving is

    S = (P\ :sub:`clk` + P\ :sub:`leaf`) (1 - d) + P\ :sub:`mux` - n P\ :sub:`gate`

For the first group, (4,543.1 + 694.3 uW) x (1 - 0.00036) + 1.0 uW - 14 x
2.61 uW = 5,200 uW. Each ``clk_core`` gate costs 2.61 uW, of which 1.75 uW
is its clock pin (0.00728 pJ a transition at 240 M transitions a second)
and 0.86 uW the switching of that pin on the tree.

As the Liberty intends, P\ :sub:`clk` is the clock pin's unconditioned
table at the pin's toggle rate and the rest of the sum stays. For the
first group that is 2,266.2 uW in place of 4,543.1 uW, and the saving is
(2,266.2 + 694.3 uW) x (1 - 0.00036) + 1.0 uW - 36.5 uW = 2,924 uW.

Total
~~~~~

The two columns price the flops' clock pins the two ways, both on R24's
activity. The router's timer stands for the Liberty's pricing of the whole
block (power breakdown notes, Two timers).

.. list-table:: Saving of the 62 gated groups (R24, mW)
   :header-rows: 1

   * - Part
     - As sign-off prices it
     - As the Liberty intends
   * - Release 1.2
     - 54.76
     - 38.33
   * - Flop clock pins, x (1 - d)
     - +23.35
     - +11.88
   * - Leaf nets, x (1 - d)
     - +3.71
     - +3.71
   * - Hold muxes and their select buffers
     - +0.10
     - +0.10
   * - 143 gates
     - -0.37
     - -0.37
   * - Saving
     - 26.80
     - 15.32
   * - Block after gating
     - 27.96
     - 23.01

Release 1.2 is the sign-off's total in the first column and the router's
timer on the same inputs in the second. The blocks after gating are
54.76 - 26.80 = 27.96 mW and 38.33 - 15.32 = 23.01 mW. They differ by
4.95 mW, which is the double count on the clock pins that still toggle
after gating (33.90 - 23.35 = 10.55 mW in the sign-off against 17.61 -
11.88 = 5.73 mW in the router's timer) and 0.13 mW that the timers price
differently outside the flops' clock pins.

Against R23
~~~~~~~~~~~

R23's light workload gave a saving of 26.02 mW as sign-off prices it and
15.66 mW with the Liberty's clock pin, for the same 62 groups. The
product's use case raises some duties (``set_load`` from 0.0315 to 0.1295,
``pv[3]`` from 0.0061 to 0.0433), so the saving as the Liberty prices it
fell by 0.34 mW. As sign-off prices it, the saving rose by 0.78 mW, because
the gated flops hold their values on more of the edges in R24, and the
sign-off counts a holding flop's clock pin twice (power breakdown notes,
From R23 to R24).

Error
~~~~~

* The pricing of the flops' clock pins is the largest term. Sign-off
  charges a flop 2.02 times (median, quartiles 1.98 and 2.03, range 1.00
  to 2.08) the power that the Liberty tables give at the same toggle
  rates. On the gated groups the factor is 23.35 / 11.88 = 1.97. It is
  OpenSTA's double count of the scan flop's clock pin, which applies while
  a flop holds its value (power breakdown notes, Two timers), and not an
  error of the split. Each column of the table above is consistent in
  itself. The Liberty column takes the unconditioned table, which is
  within about 5% of the conditional ones.
* The gate model is within -3.9% to -2.4% of the sign-off power of the
  RTL's 24 gates, which moves the total by about 0.01 mW.
* Duties within a group agree to 0.0004 where they are exact. The 12.4%
  of the saving from estimated duties (3.32 mW) could be lower where the
  merged logic hides the enable.
* Most enables are still near zero on the product's use case, and the
  saving falls as duties rise. The Liberty column is taken from the groups
  table of R24 by the same sum:

  .. list-table::
     :header-rows: 1

     * - Every duty at least
       - Saving as sign-off prices it (mW)
       - As the Liberty intends (mW)
     * - as measured
       - 26.80
       - 15.32
     * - 0.1
       - 24.59
       - 14.06
     * - 0.25
       - 20.60
       - 11.76
     * - 0.5
       - 13.68
       - 7.78

* Not counted are the leaf buffers below the gates (2.52 mW at the gated
  rate), the shorter tree above the gates, the enable buffers, and the
  cells that timing repair adds or removes.

Target
~~~~~~

The next release is signed off by the same timer, so we set its power
target as sign-off prices it, 54.76 - 26.80 = 27.96 mW at the typical
corner on the product-level workload. As the Liberty intends, the same
release draws 38.33 - 15.32 = 23.01 mW. The target moves with the error
above. With every duty at least 0.1 it would be 54.76 - 24.59 = 30.17 mW
(38.33 - 14.06 = 24.27 mW), the estimated duties carry 3.32 mW of the
saving, and the uncounted leaf buffers could lower it by up to 2.52 mW.

The plan of R23 took its target as 48.46 - 15.66 = 32.80 mW. That
subtracted a saving priced with the Liberty's clock pin from a total priced
with the sign-off's, which counts the same pins about twice, so the figure
belonged to neither pricing. It was 10.36 mW looser than the sign-off's
own estimate on R23 (22.44 mW), and that difference is the second count on
the gated flops' clock pins. On R23 the two pricings give 22.44 and 34.19 -
15.66 = 18.53 mW. The same mix on R24 would give 54.76 - 15.32 =
39.43 mW, and the enable report no longer prints that remainder.

Renewed estimate (R26)
----------------------

This estimate replaces the one above. It prices each group at the duty of
the enable that its gate will use, counted in the simulator rather than
read at the netlist's hold select, and it counts the leaf buffers, hold
cells and pads that the first estimate left out. The baseline is run R26,
the sign-off of release 1.2's unchanged layout on the kit's Liberty, at
55.12 mW at the typical corner as the sum of its power check's instances.
The router's timer gives 38.32 mW for the same layout, activity and
Liberty (``make power-corners`` of run R25, typical corner of the kit).

Duties at the own enables
~~~~~~~~~~~~~~~~~~~~~~~~~

``make enable-duties`` runs the bench's ``workload`` test with a probe
module beside it as a second top. The probe holds hierarchical references
into ``mizar_sdp_tb.dut`` and counts, at every rising edge of each enable's
clock between the FIGURE lines of R26's bench log (322224.611 to
1986216.382 ns), the edges at which the enable is high. Its lines come from
two places:

* every ``clock_gate`` instance of the RTL, found by elaborating the RTL
  with the gate kept as a cell, and measured at its ``enable`` port, so the
  gated RTL is measured as it lands;
* ``scripts/enables/enable_candidates.tsv``, which gives release 1.2's RTL
  enables, narrower load conditions where the RTL allows them, and the
  stage valids of the pipeline registers.

The run fails on a name that the RTL lacks and on a window that holds no
edge (``make enable-duties-bad``), and it checks that its own FIGURE lines
give the same window. The gated RTL of work-scale, work-fetch and
work-misc holds no new gate yet, so the 24 gates measured are the RTL's
present ones and the groups below are priced on the candidate table.

Measured this way, the review's three cases move as expected:

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Duty at the hold select
     - Duty at the enable
   * - ``u_scale`` ``pa``, ``pb``
     - ``go && !restart`` (RTL)
     - 0.0152
     - 0.6923
   * - ``u_scale`` ``pa``, ``pb``
     - ``go && (start || adv)`` (narrowed)
     - 0.0152
     - 0.0154
   * - ``u_in`` position registers
     - ``keep``
     - 0.1238
     - 0.6923
   * - ``u_fifo`` ``queue[0]`` to ``queue[2]``
     - push or pop
     - 0.317 to 0.400
     - 0.839 to 0.840

The narrowed enable of ``pa`` and ``pb`` is what the gate must use, because
the registers change only at a window start or a texel step.

Gated groups
~~~~~~~~~~~~

Every group of 4 flops or more is gated where its saving is positive in
both pricings. That gives 83 groups of 6,360 flops with 166 gates, 816 leaf
buffers below them and 8 enable buffers. Gates follow the slicing rule:
one gate per slice of up to 64 flops with one level of up to 8 leaf
buffers, and one gate per word for arrays written at a computed index
(``q_mem`` 16, ``tf_mem``, ``w_first0`` and ``w_first1`` 8 each, the
fetch's per-window fields 8 and ``row2_addr`` 1, ``row_a`` 4, ``pa`` and
``pb`` 1).

.. list-table:: Largest savings (R26, uW)
   :header-rows: 1

   * - Rank
     - Registers
     - Enable
     - Flops
     - Gates
     - Duty
     - Sign-off
     - Liberty
   * - 1
     - ``u_scale`` ``ctx`` and its fields
     - ``swap``
     - 892
     - 14
     - 0.0004
     - 5,661
     - 3,388
   * - 2
     - ``u_fetch`` ``win``, ``width_m1``, ``height_m1``
     - ``set_load``
     - 605
     - 10
     - 0.1295
     - 3,404
     - 2,034
   * - 3
     - ``u_scale`` ``q_mem``
     - ``pv[3] && q_wp == i``
     - 528
     - 16
     - 0.0433
     - 3,205
     - 1,954
   * - 4
     - ``u_fetch`` per-window fields, ``row2_addr``
     - ``state == ROW_R && cw_slot == i``
     - 377
     - 9
     - 0.0001
     - 2,371
     - 1,420
   * - 5
     - ``u_fetch`` ``icon_q`` (pipeline)
     - ``icon_rd``, a cycle earlier
     - 256
     - 4
     - 0.0007
     - 1,640
     - 982
   * - 6
     - ``u_fetch`` ``row_a``
     - ``state == ROW_WAIT``
     - 256
     - 4
     - 0.0004
     - 1,640
     - 985
   * - 7, 8
     - ``u_fill`` ``w_first0``, ``w_first1``
     - write strobe and slot, word by word
     - 512
     - 16
     - 0.0001
     - 3,249
     - 1,924
   * - 9
     - ``u_scale`` ``tf_mem``
     - ``tf_push && tf_wp == i``
     - 256
     - 8
     - 0.0018
     - 1,495
     - 961
   * - 10
     - ``u_fetch`` ``xl``, ``yoff``, ``w_width_m1``, ``w_line0``
     - ``state == COVER``
     - 172
     - 3
     - 0.0004
     - 1,054
     - 666
   * - 11
     - ``u_fill`` blend stages (pipeline)
     - ``valid[2]``
     - 136
     - 3
     - 0.0154
     - 833
     - 496
   * - 12
     - ``u_out`` raster settings
     - ``load && update_seen``
     - 117
     - 2
     - 0.0000
     - 745
     - 489
   * - 13
     - ``u_scale`` ``nx``
     - ``nx_load``
     - 107
     - 2
     - 0.0007
     - 673
     - 404
   * - 15
     - ``u_scale`` ``pa``, ``pb``
     - ``go && (start || adv)``
     - 64
     - 1
     - 0.0154
     - 411
     - 255

The region checkers' ``crc`` registers, which hold unless ``member_5 ||
start``, are 12 groups of 32 flops at duties of 0.0029 to 0.0289 and save
2.35 mW (1.47 mW as the Liberty intends). Fifteen gated groups load on more
than half the edges (the scaler's pixel stages, ``u_pipe``, ``u_in``,
``signature``, ``cur_n``/``tcur``/``u``, ``x``, the FIFO's head queue and
capture word). Together they save 0.98 mW as sign-off prices it, each under
0.21 mW, and they are the first to go if the pricing of a loading flop's
clock pin proves lower than assumed. Every group, with its duty at its own
enable and at the hold select, is in ``build/enables/enable_groups.tsv``.

Dropped groups
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Duty
     - Why
   * - ``u_axi`` ``req_wdata``, ``req_wstrb``, ``s_axi_rdata``,
       ``req_addr``
     - 84
     - 0.0001 to 0.0011
     - Port-facing, stay ungated (279 uW not taken).
   * - ``u_scale`` ``q_wp``, ``q_rp``
     - 8
     - 0.6923
     - The gates cost more than they save.
   * - ``u_in`` port register (``port_data`` and the flags)
     - 34
     - 1.0000
     - ``in_valid`` is high on every edge of the window.
   * - Groups under 4 flops
     - 36 groups
     -
     - Too small for a gate.

Enable timing
~~~~~~~~~~~~~

Each gate's GATE pin is clocked one gate and one leaf buffer ahead of its
flops. The enable's budget is the period less 1.05 x (gate + leaf buffer),
the GATE pin's setup and the setup uncertainty. At the slow corner with
the kit's Liberty and a clock slew of 0.1 ns, the gate takes 0.314 ns into
8 leaf buffers and the leaf buffer 0.229 ns into 8 flops, and the GATE
setup is 0.196 ns. A gate of 8 flops or fewer drives its flops directly
(0.276 to 0.324 ns, no leaf buffer).

.. list-table:: Enable budget (slow corner, ns)
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Budget with a leaf buffer
   * - ``clk_core``
     - 8.333
     - 0.25
     - 7.318
   * - ``clk_pix``
     - 10.101
     - 0.303
     - 9.033
   * - ``clk_axi``
     - 16.666
     - 0.5
     - 15.401

The enable's arrival is read by OpenSTA at the slow corner on R26's final
netlist and parasitics with ``constraints/mizar_sdp.func.sdc``, at the
driver of the group's hold select, at the stage valid's register, or, where
neither exists, at the worst D pin of the group (an upper bound), less the
clock's arrival at the group's flops. No group is short. The tightest are
these:

.. list-table:: Tightest enables (R26, ns)
   :header-rows: 1

   * - Registers
     - Read at
     - Arrival
     - Slack through it today
     - Budget
     - Margin
   * - ``u_scale`` ``rd_slot``
     - select
     - 6.202
     - 1.030
     - 7.597
     - 1.395
   * - ``u_scale`` ``rd_entry``
     - D
     - 6.148
     - 1.488
     - 7.572
     - 1.424
   * - ``u_freeze`` ``freeze_prev_frame``, ``freeze_signature``
     - D
     - 5.834
     - 1.702
     - 7.318
     - 1.484
   * - ``u_regions`` region 1 ``result``
     - D
     - 5.588
     - 1.948
     - 7.318
     - 1.730
   * - ``u_scale`` ``x``
     - D
     - 5.456
     - 2.160
     - 7.318
     - 1.861

The wide decodes that the first estimate named (``swap``, the fetch
states, ``pv[3]``) arrive within 1.5 ns of the clock and have more than
5 ns of margin. No group needs slices of 8, a gate straight to its flops or
an enable registered a cycle early on R26. Twelve ``crc`` groups and six
pipeline groups have no single net for their enable in the netlist and
were not timed. Their enables (``member_5 || start``, ``emit``, ``keep``,
``tex_go``, ``pixel_valid``, ``icon_rd``) are flop outputs or short decodes.

Hold cells and pads
~~~~~~~~~~~~~~~~~~~

Removing a hold mux takes its earliest delay off every path into the flop,
and a gated subtree arrives later where the tree builder does not pad it
(35 ps at the fast corner). The fast-corner hold slack at each gated flop's
D, less the mux's own delay from its data inputs to D and those 35 ps, stays
positive on every gated flop. The least is 0.064 ns, at
``u_fetch.win[395]`` (0.135 ns today, less 0.037 ns of hold mux). No hold
cell (``sg13g2_dlygate4sd1_1``, 0.121 ns) is needed.

The tree builder pads the ungated branches of each clock to the gates'
insertion delay. Counting one ``sg13g2_buf_2`` pad per ungated branch of
up to 64 flops gives 11 pads, 7 on ``clk_core`` (423 ungated flops), 2 on
``clk_pix`` and 2 on ``clk_axi``, clocked on every edge. They cost 60 uW.

Saving and total
~~~~~~~~~~~~~~~~

.. list-table:: Saving of the 83 gated groups (R26, mW)
   :header-rows: 1

   * - Part
     - As sign-off prices it
     - As the Liberty intends
   * - Release 1.2 on the kit's Liberty
     - 55.12
     - 38.32
   * - Flop clock pins, x (1 - d)
     - +28.58
     - +14.54
   * - Leaf nets, x (1 - d)
     - +4.72
     - +4.72
   * - Leaf buffers' internal power, x (1 - d)
     - +3.04
     - +3.04
   * - Hold muxes and their select buffers
     - +0.10
     - +0.10
   * - 166 gates and their output nets
     - -0.55
     - -0.55
   * - 8 enable buffers, hold cells
     - -0.00
     - -0.00
   * - 11 pads
     - -0.06
     - -0.06
   * - Saving
     - 35.82
     - 21.79
   * - Block after gating
     - 19.30
     - 16.53

The leaf buffers are counted once: the leaf net's switching stays in the
leaf nets' row and the buffers' own internal power in theirs. The saving
splits by where the enable comes from:

.. list-table::
   :header-rows: 1

   * - Groups
     - Groups
     - Flops
     - Gates
     - Sign-off (mW)
     - Liberty (mW)
   * - Release 1.2's RTL enables, ``pa``/``pb`` narrowed
     - 57
     - 4,842
     - 130
     - 28.74
     - 17.51
   * - ``crc`` of the region checkers
     - 12
     - 384
     - 12
     - 2.35
     - 1.47
   * - Pipeline registers on their stage valids
     - 14
     - 1,134
     - 24
     - 4.79
     - 2.87

Release 2.0 must draw at most 30.0 mW in the sign-off's pricing on the
kit's Liberty. The estimate gives 55.12 - 35.82 = 19.30 mW with every
group, and 55.12 - 28.74 - 2.35 + 0.06 = 24.09 mW without the pipeline
groups, which need an RTL change of their own. With every gated duty raised
to at least 0.25 the saving is still 27.57 mW (27.55 mW left), so the
target holds with about 2.5 mW to spare in that case, and with 10.7 mW at
the measured duties.

The estimate's own weaknesses are these:

* The duties come from the present RTL. Once the gated RTL lands, ``make
  enable-duties`` measures its gates directly, and a gate whose enable
  differs from the candidate table's will move its group.
* The pad count assumes one pad per ungated branch at the gates' level. The
  tree builder may pad higher in the tree with fewer cells, or balance the
  24 RTL gates' branches differently.
* Hold is read against zero slack after the SDC's hold uncertainty, with
  the mux delay taken from the cell in front of D alone. Where the hold
  logic is merged deeper, the removed delay can be larger.
* R26's sign-off total is taken as the sum of its power check's instances
  (55.12 mW), since its record was not written when the estimate was made.

Ungated registers
-----------------

.. list-table:: Flops left without a gate (R24)
   :header-rows: 1

   * - Registers
     - Flops
     - Clock pins and leaf (uW)
     - Why
   * - Pipelines with no RTL enable (checkers' CRCs 468, fill 332, scale
       319, fetch 257, blend and pipe 204, regions 112, input 91, FIFO 96,
       output 42, others 15)
     - 1,936
     - 10,611
     - They load on every cycle in the RTL, so there is no enable to gate.
       A gate on a coarser condition (no pixel valid, no line in flight)
       needs an RTL change.
   * - Synchronizers and reset synchronizers
     - 70
     - 318
     - They must sample on every edge.
   * - ``u_core.u_cfg`` shadow copies
     - 2,436
     - 0.1
     - Already behind the RTL's two gates.
   * - ``u_csr`` registers with a hold mux
     - 1,636
     - 0.01
     - Already behind the RTL's 22 gates.
   * - Enable groups under 4 flops
     - 51
     - 182 saved if gated
     - Too small for a gate.
   * - ``u_core.u_cfg.boot_step``
     - 2
     - -4.3 saved if gated
     - Measured as loading on every cycle, see below.

The first two rows are priced as sign-off prices them. Two groups that hold
under an enable load on half the cycles or more in R24. The frozen-frame
monitor's ``signature`` loads at every accepted pixel (duty 0.692, the
core's busy share), and its gate still saves 54 uW (47 uW as the Liberty
intends), so it keeps it. The other is ``boot_step``. Its RTL enable is off
once the start-up load is done, but synthesis makes the counter load its
final value rather than hold it, so the netlist shows no hold and the
report finds no gain.

Spare cells
-----------

The release places spare clusters for later metal-only ECOs. A cluster
holds the cell types that release 1.1's and 1.2's ECOs used most, a scan
flop as release 1.2's ECO added, and a clock gate with a buffer for a later
gating fix. Its inputs are tied off by its own tie cells within the fanout
limit, active-low inputs high.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_inv_1``
     - 2 each
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_and4_1``
     - 1 each
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_slgcp_1``, ``sg13g2_buf_2``
     - 1 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
   * - Area, leakage at the typical corner
     - 248.6 um2, 2.99 nW

The cluster's figures and the positions below come from the enable report
of R24. Each unit of 80 flops or more gets one cluster per started 500
flops, placed at the centres of its flops split into that many parts from
west to east. That is 29 clusters, 7,209 um2 (0.6% of the 1.191 mm2 of
placed standard cells in R24) and 0.09 uW of leakage. The spare flops stay
off the scan chains.

.. list-table:: Clusters by unit (positions from release 1.2's placement)
   :header-rows: 1

   * - Unit
     - Flops
     - Clusters
     - Positions (um)
   * - ``u_axi``
     - 94
     - 1
     - (1364, 497)
   * - ``u_csr``
     - 1,662
     - 4
     - (156, 657), (519, 663), (837, 674), (1217, 785)
   * - ``u_core.u_cfg``
     - 2,446
     - 5
     - (107, 762), (309, 629), (515, 734), (732, 747), (1177, 764)
   * - ``u_core.u_in``
     - 127
     - 1
     - (923, 917)
   * - ``u_core.u_pipe`` and its blenders
     - 204
     - 2
     - (1428, 1185), (1375, 1267)
   * - ``u_core.u_regions``
     - 128
     - 1
     - (646, 1157)
   * - ``u_core.u_regions`` checkers
     - 852
     - 2
     - (273, 1113), (696, 1157)
   * - ``u_core.u_tt.u_fetch``
     - 1,845
     - 4
     - (711, 627), (1126, 898), (1377, 680), (1708, 415)
   * - ``u_core.u_tt.u_fill``
     - 844
     - 2
     - (1733, 899), (2244, 313)
   * - ``u_core.u_tt.u_scale``
     - 2,292
     - 5
     - (1679, 885), (1816, 908), (1914, 955), (2070, 597), (2301, 593)
   * - ``u_fifo``
     - 216
     - 1
     - (1654, 706)
   * - ``u_out``
     - 172
     - 1
     - (1282, 651)

Timing models
-------------

Release 1.2 is built and modelled on the kit's cell Liberty (revision
0.1.4), while sign-off reads the flow platform's older copy (0.1.3). The two
hold the same cells. The newer revision gives most input pins a range of
capacitance, which the timer takes at its top for setup and at its bottom
for hold, and it re-characterizes ten cells by a few picoseconds. On
release 1.2's layout, which R24 signs off with the same slack as R23, the
kit's set reads 31 ps less setup slack at the slow corner
and 14 ps less hold slack at the fast corner, and with the ranges taken out
it repeats sign-off's slack exactly (integration notes, Timing libraries).

The next implementation reads one set throughout:

* the kit's standard cells from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``
  and its SRAMs from ``sg13g2_sram/lib``, at the three sign-off corners
  (the SRAMs' fast files are at -55 C, since the kit has none at -40 C);
* synthesis, the layout stages and the views already read these files
  through ``build/platform``;
* sign-off is pointed at the same files by a ``lib`` entry for each of its
  three corners and for the 512x64 SRAM's ``[[macro]]``, so that nothing is
  read from the flow platform's folder;
* the first sign-off run with that setting renews ``runs/signoff.csv``
  with ``--record``, and the slack it reports is the kit's (on release
  1.2's layout +0.698 ns setup at slow and +0.064 ns hold at fast, both
  still met).

Power moves with the change. R26 signs release 1.2's unchanged layout off
on the kit's set at 55.12 mW against R24's 54.76 mW on the same activity.
The kit's input capacitance ranges raise the switching power of every net,
the clock tree's most, and internal and leakage power stay within 0.05%
(R26's run record). Release 2.0's baseline is therefore R26.

Limits
------

* The figures come from one workload, the product's use case at a line
  scale of 1/60, where most enables are still near zero. Other display
  contents and busier register traffic were not priced.
* The target is in the sign-off's pricing, which counts a holding flop's
  clock pin about twice. If the sign-off's timer comes to count it once, as
  the router's timer does, the target is the Liberty column's 23.01 mW.
* 11 flops of ``s_axi_rdata`` have their hold merged into the read mux
  beyond the depth that the report follows. Their group is measured on its
  other 21 flops.
* Where synthesis turns a hold into a load of the same value
  (``boot_step``), the netlist cannot show the RTL enable and the report
  underestimates the saving.
* The report reads the kit's typical Liberty, while sign-off's power check
  reads the copy in the flow's installation. The cells used here have the
  same power and capacitance in both.
