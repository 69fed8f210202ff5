Mizar-SDP integration notes
===========================

Mizar-SDP is delivered as a hardened block, ``mizar_sdp``, with a die of
2,460.00 x 1,670.76 um on IHP SG13G2. The SoC holds two instances, one per
display output. Signals route on Metal1 to Metal5, the supply pins are on
TopMetal1, and nothing is drawn on TopMetal2.

Changes from release 1.2
------------------------

Release 2.0 is a new implementation of the block with clock gates in the
RTL (power plan). For the chip the pins stay: the sign-off's ``frozen``
check holds the ports, pin shapes, pin order and outline with TopMetal1 and
TopMetal2 against release 1.2's routed block (run R30), so the block drops
into the same place and its supply straps meet the chip's grid as before.
Everything inside is new: cells, clock trees, scan chains and wires.

* Power at the typical corner on the product's use case falls from 55.12 mW
  (release 1.2 on the same Liberty, run R26) to 27.56 mW as the sign-off
  prices it (Power, below).
* Every clock gate takes its test enable from ``scan_en``. In capture, with
  ``scan_mode`` high and ``scan_en`` low, each gate follows its enable
  (Scan, below). The chip's scan patterns must be made again from the new
  netlist, since the chains are stitched anew.
* The block holds 28 spare clusters for metal-only ECOs (Spare cells,
  below).
* Five faults of release 2.0's first RTL are mended (design review R6-1 to
  R6-5). A core-side AXI transfer is answered two ``clk_axi`` cycles
  (33.3 ns) later than before, so that one accepted after a core reset's
  assertion and before its release answers SLVERR (interface notes,
  AXI4-Lite slave).
  Switching the output off no longer raises ``ERROR.underflow``. The
  palette, icon, line buffer and FIFO write pins now change only on
  ``clk_core`` edges, also when ``rst_core_n`` falls between them.
* Every port arc moved, since the trees and wires are new. The largest
  changes against release 1.2's models are listed under Views
  (``make compare-models``, run R30).

Changes from release 1.1
------------------------

Release 1.2 is release 1.1's layout with a second functional ECO (runs R20
and R22). It fixes the telltale fetch's descriptor set where a sample point
comes during a fill of its own frame, stops the input stage's x count at
2047 on a long line, and ends the regions' forced flags at a frame's first
pixel after a frame without a frame end (design review R4-1 to R4-3 and
R4-5). The specification also states four rules that the core already
followed (R4-4, R4-6 to R4-8). The one that software can see is R4-6: a
set sampled at a frame's sample point takes effect with the next accepted
``in_sof``, so until then the monitor status and ``fault_frozen`` keep the
last monitored frame's values.

For the chip nothing changes at the pins: the sign-off command's ``frozen``
check holds the ports, pin shapes, pin order, outline, clock trees and
TopMetal1 and TopMetal2 against release 1.1's layout (run R23). The
netlist gains 34 cells and loses one inverter. One of the new cells is the
scan flop ``frame_busy`` in the chain of ``set_ready``, so the chip's scan
patterns must be made again.

``make compare-models`` compares every timing table with release 1.1's
models (R23):

.. list-table::
   :header-rows: 1

   * - Models
     - Largest change
   * - functional, slow / typical / fast
     - clock to output of ``s_axi_rdata[1]``, +74 / +48 / +32 ps; every
       other table at most 10 ps
   * - shift, slow / typical / fast
     - setup of ``rst_core_n``, +0.38 / +0.31 / +0.25 ns

The ECO routes again the nets whose wires lay over its new cells, but no
clock net, no net next to a port and no reset or scan enable net. A new
wire runs beside ``s_axi_rdata[1]``'s, and the new flop loads a net of the
reset tree. The chip's timing must be checked again with the new models.

Changes from release 1.0
------------------------

Release 1.1 is release 1.0's layout with one functional ECO (run R16d),
which fixes the telltale plane after a restart and after an early
``in_eol`` (design review R3-1 and R3-2). The pixel after an early
``in_eol`` is now drawn with a transparent telltale pixel, and ``in_ready``
falls at an early ``in_eol`` until the rest of the line is discarded
(specification, Frame errors). For the chip nothing changes at the pins:
the abstract LEF equals release 1.0's but for its header, and the sign-off
command's ``frozen`` check holds the ports, pin shapes, pin order, outline,
clock trees and TopMetal1 and TopMetal2 against release 1.0's layout (run
R17). The netlist gains 73 cells and loses 2, and scan chains 5 and 6 are
three and two flops longer (994 and 992), so the chip's scan patterns must
be made again from the new netlist.

``make compare-models`` compares every timing table of the new models with
release 1.0's, built from the rebuilt release 1.0 layout in the same run
(R17):

.. list-table::
   :header-rows: 1

   * - Models
     - Tables
     - Changed by more than 1 ps
     - Largest change
   * - functional, slow
     - 823
     - 88
     - 33 ps, the minimum period of ``clk_pix``
   * - functional, typical
     - 823
     - 87
     - 24 ps, clock to output of ``fault_crc``
   * - functional, fast
     - 823
     - 81
     - 18 ps, ``fault_crc``
   * - shift, slow, typical, fast
     - 846 each
     - 105, 103, 92
     - 33, 24 and 18 ps, as above

The largest changes are the minimum period of ``clk_pix`` at the slow
corner and the clock to output of ``fault_crc`` (31 ps slow), then
``scan_out[5]`` (25 ps slow), whose chain gained three flops, and the AXI
read data outputs. Some of their nets were moved by the router to make way
for the ECO's nets. Every other table changes by less.

Views
-----

Every view of release 2.0 is made from the same routed database,
``6_timing``: release 2.0's layout after its timing ECO (``make views``).
Release 1.2's views are made from its ``7_eco2``, rebuilt at commit
``f692643`` under ``build/release_1.2_tree`` (``make release-1.2-block``). The files are in
``build/`` and are never committed.

Against release 1.2's models (``make compare-models``, run R30) every
table moves, since the trees and wires are new: 712 of 823 functional
tables at slow change by more than 1 ps. The largest changes are the setup
and hold of ``s_axi_wstrb[3]`` against ``clk_axi`` (up to 1.07 ns at slow),
the minimum period of ``clk_axi`` (1.05 ns at slow), the clock-to-output of
``scan_out[7]`` (1.05 ns at slow), the setup and hold of ``in_frame[4]``
against ``clk_core`` (up to 0.56 ns at typical), and in shift mode the
reset ports' setup against the clocks that they clear (up to 1.95 ns at
slow). The shift-mode models gain 14 tables, ``scan_en``'s and
``rst_pix_n``'s setup and hold against the clocks, since the shift mode now
times the capture cycle with ``scan_en`` free. The chip's timing must be checked again with release 2.0's models.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - Layout
     - ``6_timing.gds`` (``release_1.2_tree/build/release_1.2/mizar_sdp/7_eco2.gds`` for release 1.2)
     - the routed DEF merged with the kit's cell and SRAM layouts
   * - Abstract
     - ``views/mizar_sdp.lef``
     - pins on their routed layers with antenna areas, and obstructions on
       Metal1 to TopMetal1 over the whole die
   * - Netlist
     - ``views/mizar_sdp.v``
     - the routed netlist without fill cells
   * - Parasitics
     - ``views/mizar_sdp.{slow,typ,fast}.spef``
     - the sign-off extraction (below)
   * - Timing models
     - ``views/mizar_sdp_{slow,typ,fast}.lib``
     - one Liberty cell a corner, functional mode
   * - Shift-mode timing models
     - ``views/mizar_sdp_shift_{slow,typ,fast}.lib``
     - one Liberty cell a corner, shift mode
   * - Constraints
     - ``views/mizar_sdp.sdc``
     - the functional constraints as written by the timer, for the netlist
       and SPEF
   * - Shift-mode constraints
     - ``views/mizar_sdp.shift.sdc``
     - the shift-mode constraints as written by the timer, for the netlist
       and SPEF

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, the SRAMs' views at -55 C).

The SPEF is extracted as sign-off extracts it, by OpenRCX with the kit's
rules (``IHP_rcx_patterns.rules``) on the DEF and with the via resistances
of the technology LEF. The rules hold one model, so the slow SPEF scales its
capacitance by 1.12 and the fast one by 0.88, in ``*C_UNIT``, with
resistance unchanged. In run R07 the three files equal sign-off's own
extraction of the same layout (run R05) byte for byte, but for the date.

The models of each corner are written in a session of their own, because
with several corners loaded the fast model takes the slow clock-to-output.
The functional model comes first, and the shift-mode model follows in the
same session once the functional constraints are dropped. The models
are written from their mode's SDC without ``set_driving_cell``, so the
chip's own drivers count on the clock and data ports and no driver is
counted twice. They hold no clock uncertainty, so the chip's constraints
must add their own. The models leave out the exceptions that name a
capturing clock, the bounds on the crossings between the block's clocks.
The one port path among them is ``scan_in[11]`` into its ``clk_pix``
chain in functional mode, where the scan data has no effect.

Timing libraries
~~~~~~~~~~~~~~~~

The models are written from the kit's own Liberty, the files that
``build/platform`` copies unchanged from ``$PDK_ROOT/ihp-sg13g2/libs.ref``:
the standard cells of ``sg13g2_stdcell/lib`` at revision 0.1.4 and the four
SRAMs of ``sg13g2_sram/lib``. Synthesis and every layout stage read the same
files. Sign-off reads the flow platform's copy of the standard cells in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3. It takes the SRAMs
from the kit, except ``RM_IHPSG13_1P_512x64_c2_bm_bist``, which it reads
from the flow platform. That copy differs from the kit's file in one line
only, the ``max_capacitance`` of ``A_DOUT`` written as ``"6.4e-14"`` in a
library whose load unit is 1 pF, and sign-off corrects it to 0.064 in a copy
of its own that equals the kit's file byte for byte. The SRAM views are
therefore the same on both sides, and the two sets differ in the standard
cells alone.

Both cell revisions hold the same 84 cells with the same areas, units, table
templates and operating conditions at every corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Difference, 0.1.4 against 0.1.3
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - Date of the file
     - 4 Nov 2025 against 13 Jun 2025
     - the same
     - the same
   * - Input capacitance ranges with a spread (of 412)
     - 392, median +8.9% and -9.3% about the pin's capacitance
     - 392, +10.0% and -10.1%
     - 392, +9.9% and -11.0%
   * - Delay and transition tables changed (of 1,022)
     - 188, delay at most 4.2 ps, transition 14.7 ps
     - 188, 3.9 ps and 3.1 ps
     - 188, 1.5 ps and 6.6 ps
   * - Setup and hold tables changed (of 177)
     - 13, at most 2.7 ps
     - 9, at most 3.0 ps
     - 4, at most 2.8 ps

The changed timing tables belong to ten cells (``a21oi_1``, ``a21oi_2``,
``a22oi_1``, ``nand4_1``, ``nor4_2``, ``o21ai_1``, ``dfrbpq_1``,
``dfrbpq_2``, ``sdfrbp_1`` and ``sdfrbp_2``). Their internal power tables
change too, as do four of ``sdfrbpq_2``. The other differences do not touch
timing: footprints in lower case (``a21o`` for ``AO21``), ``&&`` for ``&``
in ``sdf_cond``, ``!RESET_B`` for ``RESET_B'`` in the flop and latch
functions, and leakage by less than 0.01%.

Revision 0.1.3 writes every ``rise_capacitance_range`` and
``fall_capacitance_range`` as a single value equal to the pin's
capacitance. The timer takes the top of a range for late paths and the
bottom for early ones, so with 0.1.4 every setup path sees more load and
every hold path less. Timed flat from the views of run R23 (netlist, SPEF
and functional SDC), this accounts for the whole difference:

.. list-table::
   :header-rows: 1

   * - Cell Liberty
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - flow platform, 0.1.3 (sign-off)
     - +0.729 / +1.502 / +1.902
     - +0.312 / +0.176 / +0.078
   * - kit, 0.1.4 (synthesis, layout, views)
     - +0.698 / +1.470 / +1.876
     - +0.280 / +0.149 / +0.064
   * - kit, 0.1.4 without its capacitance ranges
     - +0.729 / +1.502 / +1.902
     - +0.312 / +0.176 / +0.078

The first row gives sign-off's figures of R23, but for typical setup
(+1.505 ns there), because the SDC view's port budgets refer to registers
chosen at the slow corner. The models handed to the chip are timed with
the kit's capacitance ranges, so at the corners that bind they are 31 ps
more pessimistic in setup (slow) and 14 ps in hold (fast) than the block's
sign-off. The chip should time the models and its own cells with the kit's
0.1.4 files, so that both sides of a port path see the same loads.

Pins and budgets
----------------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge, as the routed DEF has them. The north edge has no pins. Every
input expects a driver no weaker than ``sg13g2_buf_4`` (clocks
``sg13g2_buf_8``) and every output is timed into 20 fF.

The budgets are the time outside the block, counted from the mean clock
arrival at the block's registers, as the specification's section Sizes and
margins derives them. The model's figures count from the clock port, so
they include the block's insertion delay. Every west, east and fault port
goes straight to a register, so the west inputs have a negative setup
figure and a hold figure close to the insertion delay. The chip's clock
tree must reach the block's clock ports earlier than its own registers by
the insertion delay below, as the budgets assume.

.. include:: integration_ports.inc

The scan ports carry data in shift mode only (Scan, below). In functional
mode they are timed on ``clk_core`` with 1 ns outside the block, and
``scan_en`` and ``scan_mode`` must be held low.

Clocks
------

* ``clk_axi`` must be ``clk_core`` divided by two, with rising edges
  aligned. The block times paths between them as synchronous, so the chip
  must keep the skew between the two ports within 100 ps in either
  direction, at every corner. The block's constraints add this 100 ps to
  the setup and hold uncertainty between the two clocks. The chip must
  check it, because the paths inside the block cannot be seen in the
  Liberty view.
* ``clk_pix`` is asynchronous to both.
* In shift mode every clock runs at 40 ns.

Inside the block the two synchronous trees are balanced to each other. At
the slow corner the mean arrival at the registers is 2.030 ns on
``clk_core``, 2.087 ns on ``clk_axi`` and 0.817 ns on ``clk_pix`` (run
R11). The insertion delays of the models are in the clock table under Pins
and budgets.

Resets
------

Each clock has its own active-low reset. Assertion is asynchronous, and
release is synchronized in the reset's own domain by two flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - Domain
     - Edge
     - Held low for at least
   * - ``rst_core_n``
     - ``clk_core``
     - south
     - 200 ns
   * - ``rst_axi_n``
     - ``clk_axi``
     - south
     - 200 ns
   * - ``rst_pix_n``
     - ``clk_pix``
     - east
     - 200 ns

The 200 ns cover the synchronizers and every handshake that a reset clears
in the other domains. Resets may be asserted in any order and at any time,
alone or together. Release is bounded by its domain's period from the port
to the synchronizers, which the models give as a setup figure.

Scan
----

The block has 12 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each
within one clock (the chain table under Pins and budgets). In shift mode
every clock runs at 40 ns with ``scan_en`` and ``scan_mode`` high, and
every port has 16 ns outside the block. ``scan_mode`` takes each reset
straight from its port, bypassing its synchronizer.

In release 2.0 every clock gate (``sg13g2_slgcp_1``) takes ``scan_en`` as
its test enable. While ``scan_en`` is high the gates are open and the
chains shift. In the capture cycle, with ``scan_mode`` high and ``scan_en``
low, each gate follows its own enable, so a gated flop loads only where its
enable is high and the enable logic is observed. Release 1.2 took the test
enable from ``scan_mode`` and held every gate open in capture. Patterns for
release 2.0 must therefore be generated from the netlist with the gates'
latches and enables as they are, and the gated clocks must not be modelled
as copies of the port clocks. ``make check-capture`` simulates this on the
released netlist. It shifts one gated flop each of the frozen-frame
monitor, the region checkers and the scaler to a known value. Each must hold
that value over a capture edge with its gate's enable forced low and its D
forced to the complement, and must load the complement on the next edge with
the enable high.

With ``scan_mode`` low the scan ports have no effect on the function, and
each ``scan_out`` carries the last flop of its chain. The chip times shift
mode with the shift-mode models, or flat from the netlist and SPEF with
``views/mizar_sdp.shift.sdc``. That SDC is the timer's copy of
``constraints/mizar_sdp.shift.sdc``, which sources the sign-off helper for
its port budgets. The copy sources nothing, and its port delays keep the
reference pins that the helper chose, so they count from the mean clock
arrival as the budgets do.

In the shift-mode models ``scan_mode`` carries no arcs, since it is held
high. ``scan_en`` is free in that mode, which times the shift and the
capture cycles alike, so it has setup and hold figures against every
clock, into the scan muxes and every clock gate's test enable. Because
``scan_mode`` takes the resets straight to the registers, each reset port
has setup and hold figures against every clock whose registers it clears,
where the functional models give it only a setup figure against its own
clock.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um
wide, over the full core height. Each rail's straps repeat every 75.6 um.
The chip's grid joins them from horizontal TopMetal2 straps, with a macro
grid that only connects (``add_pdn_connect``) the two layers.

Release 2.0's power on the product's use case (specification, Power
workload) is 27.56 mW at the typical corner, the sign-off figure of run
R30 on the kit's Liberty, against 55.12 mW for release 1.2 on the same
Liberty (run R26). The same activity at each corner (``make
power-corners``, run R30) gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Sign-off's timer (mW)
     - Router's timer (mW)
     - Release 1.2, sign-off's timer (mW)
   * - slow, 1.08 V, 125 C
     - 22.25
     - 18.53
     - 44.19
   * - typical, 1.20 V, 25 C
     - 27.56 (sign-off), 27.49 (own run)
     - 22.78
     - 55.12 (sign-off), 55.05 (own run)
   * - fast, 1.32 V, -40 C
     - 33.75
     - 28.02
     - 67.38

The own typical run reads the kit's SRAM files where sign-off reads its
copies of them, and comes out 0.25% under the sign-off figure (0.13% in
R26); that gap was not traced.

The sign-off's timer counts a scan flop's clock-pin power twice while the
flop holds its value. A circuit simulation of one ``sg13g2_sdfrbpq_1``
(run R27, power breakdown notes, Circuit simulation of one flop) finds a
held flop's cycle at 0.34 to 0.35 times a toggling one, as the router's
timer prices it (0.35), where the sign-off's timer gives 0.50. The chip's
power budget should therefore take the router's figures for the same
inputs: 22.8 mW per instance at the typical corner, 18.5 mW at the slow
corner and 28.0 mW at the fast one. The sign-off's 27.56 mW stays the
block's recorded figure, the one that the target of 30.0 mW judges, and an
upper bound, so the IR drop below is conservative. The gap between the
timers is smaller than in release 1.2 (4.8 mW against 16.8 mW, run R30), since the
gated flops no longer see an edge while they hold. The flop's simulated
energy lies 6% to 10% under the Liberty's pricing on the kit's netlist and
25% to 29% over it on one extracted from the layout, so the Liberty itself
is uncertain by about that much for a single cell.

The specification's static IR drop limit is 3% per rail, 36 mV of the
1.20 V typical supply, and the drop inside the block adds to that of the
chip's grid. The block's own drop at 27.56 mW (run R30), fed at its
TopMetal1 pins:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Block's drop
     - Share of the 3% (36 mV)
     - Left for the chip's grid
   * - ``VDD``
     - 0.61 mV (0.050%)
     - 1.7%
     - 35.4 mV (2.95%)
   * - ``VSS``
     - 0.51 mV (0.043%)
     - 1.4%
     - 35.5 mV (2.96%)

The chip's grid must therefore hold its own drop down to the block's
TopMetal1 pins within 35.4 mV on ``VDD`` and 35.5 mV on ``VSS``. Scaling
the current with the fast corner's power, at the same resistance, gives
about 0.74 mV on ``VDD`` (an estimate, not a run).

TopMetal2 and metal fill
------------------------

The block leaves TopMetal2 empty. The chip can route and strap over the
block on TopMetal2, and every lower layer is obstructed over the whole die
in the abstract.

Metal fill
~~~~~~~~~~

Metal fill and the kit's density rules belong to the chip. The block is
delivered without fill, and the chip's fill covers it on every layer after
the GDS merge, where the rules are judged. ``make density`` measures the
block's own metal over the kit's 800 x 800 um windows (400 um step) and
over the whole block. In run R11 it reads:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit windows
     - Any window at 20 um steps
     - Whole block
     - Kit's rule
   * - Metal1
     - 22.3 to 26.5%
     - 22.3 to 28.0%
     - 24.4%
     - 25 to 75% a window, 35 to 60% global
   * - Metal2
     - 9.1 to 15.9%
     - 8.5 to 19.5%
     - 14.3%
     - the same
   * - Metal3
     - 11.0 to 18.1%
     - 10.5 to 21.8%
     - 16.2%
     - the same
   * - Metal4
     - 11.6 to 20.1%
     - 10.4 to 23.5%
     - 17.7%
     - the same
   * - Metal5
     - 14.5 to 19.4%
     - 14.2 to 19.7%
     - 16.8%
     - the same
   * - TopMetal1
     - 5.6 to 6.8%
     - 5.6 to 7.0%
     - 6.3%
     - 25 to 70% global
   * - TopMetal2
     - none
     - none
     - 0%
     - 25 to 70% global

No window of the block's own metal reaches a maximum, so fill over the
block can bring every layer to the kit's minima without breaking one. The
abstract obstructs Metal1 to TopMetal1 over the whole die, so fill inside
the outline must be placed against the block's GDS, not its LEF. Activ and
GatPoly densities were not judged.

Instances and orientation
-------------------------

The SoC holds two instances, one per display output. Each takes its own
clocks and resets at its own ports, and the rules above hold at each. For
flat timing of the chip, both instances read the same netlist and SPEF
(``read_spef -path`` with each instance's name).

Each pin's layer must run across its edge, Metal3 (horizontal) on the west
and east edges and Metal2 (vertical) on the south edge, and the TopMetal1
supply straps must stay vertical, so that the chip's TopMetal2 straps cross
them. The orientations N, FN, FS and S keep both, and place the pin sides
as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - Orientation
     - Pixel input
     - Pixel output, ``clk_pix``, ``rst_pix_n``
     - AXI, faults, other clocks and resets, scan
   * - N
     - west
     - east
     - south, eastern part
   * - FN
     - east
     - west
     - south, western part
   * - FS
     - west
     - east
     - north, eastern part
   * - S
     - east
     - west
     - north, western part

The rotations by 90 degrees and their mirrors are not allowed. They would
put Metal2 pins on a side edge and Metal3 pins on the south or north edge,
across their tracks, and lay the supply straps parallel to the chip's
TopMetal2 straps. The die is a whole number of track pitches (5,125 x
0.48 um by 3,978 x 0.42 um), so with its origin on the chip's Metal1 to
Metal5 tracks every allowed orientation keeps the pins on them.

Spare cells
-----------

The block holds 28 spare clusters for metal-only ECOs, one for each started
500 flops of a unit of 80 flops or more, placed at the centres of the
unit's flops from west to east and moved out of the macro halos. Each
cluster has two each of ``sg13g2_and2_1``, ``sg13g2_or2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_xor2_1``,
``sg13g2_mux2_1``, ``sg13g2_and4_1``, ``sg13g2_sdfrbpq_1``,
``sg13g2_slgcp_1`` and ``sg13g2_buf_2``, six ``sg13g2_tielo`` cells that
tie at most 6 inputs each and one ``sg13g2_tiehi`` for the flop's
``RESET_B``. The spare flops are on no scan chain and their clock pins are
tied low. The clusters are in the netlist views and in LVS like any other
cell, and are named ``spareN_K`` (cells) and ``spareN_loK``, ``spareN_hi``
(ties).

.. include:: integration_spares.inc

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make views``
     - every view from ``7_eco2`` with its GDS, then the read-back
   * - ``make views FINAL=6_eco VIEWS_DIR=build/mizar_sdp/views_6_eco``
     - the same from release 1.1's database
   * - ``make compare-models``
     - both sets, and every timing table of the current models against
       release 1.1's (``COMPARE_FINAL=5_finish`` for release 1.0's)
   * - ``make views-check``
     - the read-back alone
   * - ``make views-doc VIEWS_RUN=Rnn``
     - the tables of this document from the views, naming run Rnn

The read-back loads each view in fresh OpenROAD and OpenSTA sessions. It
reads the GDS, compares the LEF's pins with the DEF's, loads each Liberty
model and checks its library name, links the netlist against the kit's
cell and SRAM Liberty, reads both SDCs, and asks of each SPEF that every
net with a load be annotated. Shift mode is timed flat at every corner,
and each shift-mode model is linked as the one instance of a wrapper and
timed there with the shift SDC, whose port delays then count from the
clock ports. Three bad cases run with it and must fail every time: a SPEF
with one net taken out, and each SDC with a missing port and a source line.
