Flow library 2.0
================

The flow library in ``flow/lib`` takes a synthesized netlist of a hardened
block on IHP SG13G2 through floorplan, placement with scan, clock trees,
routing, fill, ECO stages and the hand-off views. A block brings its own
settings in ``flow/BLOCK/`` and its constraints in ``constraints/``. The
release is 2.0.0 (``flow/lib/VERSION``). These notes describe the library as
committed with that file. Mizar-SDP is the first block built with it.

Changes from 1.2
----------------

* The placement stage can move each clock gate to the centre of the flops
  on its output (``centre_gate_cell``), after the chains are stitched and
  before legalization, so that the tree below a gate stays short.
* The placement stage can place spare clusters (``spare_units``,
  ``spare_cells`` and the other ``spare_*`` settings). A unit gets one
  cluster for each started block of its flops, at the centres of its flops
  split into that many parts from west to east. A centre inside a macro's
  halo or a keep-out box moves to the nearest edge outside it. Each
  cluster's inputs are tied by its own tie cells, at most
  ``spare_tie_fanout`` pins a cell, active-low resets high. The clusters
  come after the scan chains, so no spare flop joins a chain, and the
  stage writes them with their places to ``reports/place/spare_clusters.txt``.
  Spare logic is kept from the repairs, spare flops are left free for the
  tree builder.
* The placement, clock tree and route stages can estimate wires with each
  corner's capacitance scale (``wire_values_by_corner``), as sign-off
  scales its extraction, and the clock tree stage can balance one clock to
  another at several corners (``cts_balance_tolerances``).
* None of these settings is given for release 1.2. Its block is rebuilt at
  commit ``f692643`` with the library as committed there (``make
  release-1.2-block``).

Changes from 1.1 in release 1.2
-------------------------------

* The ECO stage can run more than once. ``ECO_STAGE`` names the stage it
  writes and ``ECO_START`` the stage it starts from, and each ECO stage has
  its own settings, records and extraction. Mizar-SDP's Makefile runs ECO 1
  (``6_eco``, from ``5_finish``) and ECO 2 (``7_eco2``, from ``6_eco``), and
  ``FINAL`` defaults to ``7_eco2``.
* With ``eco_spacing_rule``, the nets that an ECO routes again take the
  block's ``signal_spacing`` rule as the route stage gives it, where 1.1 left
  them at the default spacing.
* With ``eco_keep_wires``, every net that the ECO does not route again keeps
  its wires exactly. 1.1 let the router move neighbouring wires, which
  changed the wiring of 1,263 nets besides the 113 that release 1.1's ECO
  routed again.
* The ECO stage compares every net's wiring before and after, counts the
  nets whose wiring changed and lists those that it did not route again.
  With ``eco_keep_wires`` it fails where such a net is found.
* The procedures that an edit uses for registers, gates, loads and new
  scan flops (``eco_q``, ``eco_d``, ``eco_gate``, ``eco_drive_d``,
  ``eco_loads``, ``eco_move_loads``, ``eco_add_flops``) are the stage's,
  where 1.1 had them in release 1.1's edit script. Release 1.1's edit uses
  them and rebuilds its layout with the same digest.
* Both settings are off unless a block's ECO settings turn them on. ECO 1
  keeps them off and rebuilds release 1.1's layout with its digest
  (``make check-eco1``).
* The ECO scripts and a block's ECO settings and edits count as inputs of
  the ECO stages only, so the first build after this change redoes every
  layout stage once.
* An ECO whose edit adds no cell draws no picture.
* With ``eco_protect_nets`` and ``eco_protect_pins``, the changed cells are
  legalized off the low wires of clock nets, of the nets next to the
  block's ports and of the nets that load the named pins, so that these
  nets are not cleared and routed again. Release 1.2's ECO cleared
  three clock nets and the net ahead of ``scan_out[0]``'s output buffer
  without it, which changed the block's timing views.

Changes from 1.0
----------------

* The ECO stage takes a block's scripted netlist edit (``eco_edit_script``)
  and gives it procedures to find, add, rewire and sweep cells. New cells
  are placed near the cells they connect to and legalized with every other
  cell locked, where 1.0 legalized with nothing locked, so that a clock
  buffer could move. The changed nets are routed inside an incremental
  global route.
* A detailed route of the changed nets that leaves violations is followed
  by another call, which goes on from its wires, up to ``eco_route_calls``
  calls. The stage fails where router or antenna violations remain, as the
  route stage does.
* The ECO stage records the changed cells and nets, the wire length and the
  timing of every scene before and after, traces the scan chains of the new
  netlist and draws the ECO's cells.
* The views add a shift-mode timing model a corner and a shift-mode SDC
  written by the timer.
* ``FINAL`` defaults to ``6_eco`` in Mizar-SDP's Makefile, whose released
  block is the ECO's.

Stages
------

Each stage is one session of the layout tool. It reads the stage before it
from ``BUILD_DIR``, writes ``N_STAGE.odb`` and ``N_STAGE.def`` there, keeps
its reports in ``BUILD_DIR/reports/STAGE/`` and stops with ``ERROR:`` on a
fault, so make never takes a broken database further.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - What it does
   * - floorplan
     - ``floorplan.tcl``, ``pdn.tcl``, ``scan_swap.tcl``
     - the netlist
     - runs the block's ``floorplan.tcl`` (outline, macros, pin sides), makes
       the tracks, cuts rows round the macro halos, puts soft blockages in
       narrow macro channels, places the pins, swaps every flop for its scan
       twin, builds and checks the power grid, writes ``outline.txt``
   * - place
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``1_floorplan``
     - global placement, scan stitching by location, repair of slew, load
       and fanout, legalization, timing at the slow corner, a congestion
       estimate, a picture and the placed netlist ``place/BLOCK.v``
   * - cts
     - ``cts.tcl``
     - ``2_place``
     - a buffer on every port, the clock trees, a root buffer for a clock
       left without a tree, buffers on nets over the fanout limit, setup
       repair, the balance of one clock to another's insertion delay, hold
       repair in both modes at both repair corners
   * - route
     - ``route.tcl``
     - ``3_cts``
     - a spacing rule on every signal net where the block sets
       ``signal_spacing``, global routing with repair on its parasitics,
       delay cells where hold still fails, antenna repair, detailed routing,
       then extraction of the written DEF as sign-off extracts it
       (``extract.tcl``). It stops on global-route overflow and on any router
       or antenna violation
   * - finish
     - ``finish.tcl``
     - ``4_route``
     - repair on the route's extraction with the changed nets routed again,
       fill cells, final checks, the netlist without fill, the final
       extraction (``extract.tcl``) and timing, area figures and a picture
   * - eco, eco2
     - ``eco.tcl``, ``eco_image.tcl``
     - ``ECO_START`` (``5_finish`` and ``6_eco``)
     - the block's netlist edit, then timing repair on the extraction of
       the stage before where endpoints fail, legalization of the new and
       changed cells with all others locked, the changed nets routed again
       (with the signal spacing and with every other net's wires held,
       where the settings ask for them), fill put back, extraction, the
       record of the changes and a picture. With no edit and nothing
       failing it writes the block unchanged (the Mizar-SDP ECO procedure
       in ``eco/``)
   * - views
     - ``views.tcl``
     - ``FINAL`` (``5_finish``, ``6_eco`` or ``7_eco2``)
     - one session a corner on the SPEF that the make rule extracts
       beforehand as the sign-off does: the Liberty timing model of each
       mode from its SDC without ``set_driving_cell``, and with the first
       corner the abstract LEF, netlist and the SDC of each mode
   * - extraction
     - ``extract.tcl``
     - a written DEF
     - run in OpenROAD by the route, finish and ECO stages and by the views:
       OpenRCX with the kit's rules on the DEF and the technology LEF's via
       resistances, one SPEF a corner with its capacitance scaled by
       ``rc_capacitance_scale``. The layout tool's own extraction read some
       long nets 5 to 6% under this one
   * - GDS
     - ``gds.py``
     - the DEF of ``FINAL``
     - merges the routed DEF with the kit's cell and SRAM layouts in
       KLayout, and copies pin shapes to the drawing datatype
   * - picture
     - ``image.tcl``
     - a stage's DEF
     - the placement and congestion pictures, drawn by OpenROAD

``common.tcl`` is sourced by every layout stage. It checks the environment,
sources the block's ``setup.tcl``, reads views and constraints, connects
the supplies and holds the shared checks and timing reports. A stage stops
where an SDC line matches no object, since the timer only warns and the path
would go untimed.

Files a block supplies
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Sourced by
     - Must define
   * - ``flow/BLOCK/setup.tcl``
     - every stage, and the picture
     - the variables in the next section
   * - ``flow/BLOCK/floorplan.tcl``
     - the floorplan stage, after the netlist is linked and the SDC read
     - ``initialize_floorplan``, every macro placed and fixed, the pin
       regions, and ``core_width``, ``core_height``, ``die_x1``, ``die_y1``,
       ``cell_area`` and ``macro_area`` (um and um2) for ``outline.txt``
   * - ``flow/BLOCK/clock.tcl``
     - the cts stage
     - the clock tree settings below
   * - ``flow/BLOCK/NAME.tcl``, for each ECO stage ``N_NAME``
     - that ECO stage
     - the ECO settings below
   * - the script that ``eco_edit_script`` names
     - the ECO stage, after the block and its parasitics are read
     - the netlist edit, with the stage's procedures
   * - ``constraints/BLOCK.func.sdc``, ``constraints/BLOCK.shift.sdc``
     - every stage from the floorplan, by default
     - the functional and shift modes (``SDC_FUNC`` and ``SDC_SHIFT``
       name others)

Every ``.tcl`` file in ``flow/lib`` and in ``flow/BLOCK`` that is not a
stage script counts as an input of every stage, so a new one there makes
make redo the whole layout. Mizar-SDP's Makefile counts ``clock.tcl`` for
the cts stage alone, and ``eco.tcl``, ``eco_image.tcl`` and the block's
``eco*.tcl`` for the ECO stages alone. An ECO stage ``N_NAME`` reads the
block's ``NAME.tcl`` and ``NAME_edit.tcl``.

Variables of setup.tcl
----------------------

The library reads these and sets none of them. Sizes are in um, margins
and slacks in ns.

.. list-table::
   :header-rows: 1

   * - Used by
     - Variables
   * - every stage
     - ``tech_lef``, ``cell_lef``, ``macro_lefs``, ``slow_libs``,
       ``rc_file`` (wire values for estimates), ``dont_use_cells``,
       ``num_threads``
   * - cts, route, finish, eco
     - ``repair_corners`` (such as ``slow fast``), ``corner_libs`` (a dict
       from corner to its Liberty files, every repair and view corner, also
       read by the views), ``min_routing_layer`` and ``max_routing_layer``
       (also read by the floorplan), ``route_layer_adjustments``
   * - place, cts, route
     - optionally ``wire_values_by_corner``: at 1 each step estimates wires
       with ``rc_file``'s capacitance scaled by ``rc_capacitance_scale`` for
       the corner it judges (slow for setup and slew, fast for hold), and
       the stages' timing reports time each corner on its own values
   * - floorplan
     - ``track_layers``, ``track_x_pitch``, ``track_y_pitch``,
       ``macro_halo``, ``channel_min``, ``soft_blockage_density``,
       ``pin_hor_layer``, ``pin_ver_layer``, ``pin_min_distance``
   * - power grid
     - ``supply_pin_layer``, ``ring_layers``, ``ring_width``,
       ``ring_spacing``, ``ring_core_offset``, ``rail_width``,
       ``strap_m5_width``, ``strap_m5_pitch``, ``strap_m5_offset``,
       ``strap_tm1_width``, ``strap_tm1_pitch``, ``strap_tm1_offset``,
       ``sram_masters``, ``sram_strap_width``, ``sram_strap_pitch``
   * - scan swap
     - ``scan_swap`` (a dict from each plain flop to its scan twin),
       ``tie_low_cell`` (master and pin)
   * - place and scan stitching
     - ``place_density``, ``place_timing_driven``, ``slew_margin``,
       ``cap_margin``, ``scan_clocks`` (also where the cts stage looks for
       clocks without a tree), ``scan_chain_count``,
       ``scan_chain_max``, ``scan_band_height``, ``scan_no_end_patterns``,
       ``scan_buffer_cell``
   * - cts
     - ``cts_setup_margin``, ``cts_hold_margin``, ``worst_endpoint_count``
   * - route
     - ``route_setup_margin``,
       ``route_hold_margin``, ``hold_mend_cell``, ``hold_mend_max``,
       ``route_min_setup_slack``, ``route_min_hold_slack``, ``diode_cell``,
       ``antenna_ratio_margin``, ``rcx_rules``, ``rc_capacitance_scale``
       (a dict from corner to its capacitance factor),
       ``worst_endpoint_count``, and optionally ``signal_spacing``, a
       spacing rule for every signal net that has none of its own
   * - finish
     - ``fill_cells``, ``hold_mend_cell``, ``hold_mend_max``,
       ``rcx_rules``, ``rc_capacitance_scale``
   * - eco
     - ``fill_cells``, ``rcx_rules``, ``rc_capacitance_scale``
   * - views
     - ``fill_cells``

``clock.tcl`` sets ``max_fanout``, ``cts_cluster_size``,
``cts_cluster_diameter``, ``cts_root_buffer``, ``cts_buffers``,
``clock_gate_cell``, ``cts_reference_clock``, ``cts_balanced_clock``,
``cts_balance_cell``, ``cts_balance_tolerance`` and
``cts_balance_buffers_max``. The balance step always runs: a block with no
pair of clocks to balance names the same clock twice, and the loop then
adds nothing. Where ``cts_balance_tolerances`` (a dict from corner to its
tolerance) is set, the balance takes each corner's gap on that corner's
wire values, and each step adds the root buffer of ``cts_balance_cells``
that leaves the smallest largest gap over its tolerance, up to
``cts_balance_steps_max`` buffers, until every gap is within its
tolerance or no buffer helps. An ECO stage's settings set ``eco_setup_margin``,
``eco_hold_margin``, ``eco_delay_cell``, ``eco_max_endpoints``,
``eco_route_calls``, ``eco_edit_script`` (empty for none), and for an edit
``eco_scan_flop`` and ``eco_gate_prefix``, and may turn on
``eco_spacing_rule`` and ``eco_keep_wires``, which are 0 unless set, and
list ``eco_protect_nets`` (``clock``, ``ports``) and ``eco_protect_pins``
(pin names), both empty unless set.

The edit script has these procedures. Each stops the stage with
``ERROR: netlist edit:`` where an object is missing or a name is taken.

.. list-table::
   :header-rows: 1

   * - Procedure
     - What it does
   * - ``eco_inst NAME``, ``eco_iterm INST PIN``, ``eco_pin_net INST PIN``
     - find an instance, its pin, and the net on the pin
   * - ``eco_new_net NAME``
     - a new net
   * - ``eco_add_cell MASTER NAME {PIN NET ...}``
     - a new cell with its pins connected
   * - ``eco_connect INST PIN NET``
     - moves a pin to a net
   * - ``eco_sweep NETS``
     - removes the cells that now drive nothing, from these nets' drivers
       back, and the nets left empty
   * - ``eco_q NAME``, ``eco_d NAME``
     - the nets on a register's Q and D pins
   * - ``eco_gate MASTER NAME NET ...``
     - a new gate named ``eco_gate_prefix_NAME`` on a new output net, its
       inputs in the order of the cell's input pin names
   * - ``eco_drive_d NAME NET``
     - moves a register's D pin to a net
   * - ``eco_loads NET``, ``eco_move_loads PINS NET``
     - a net's loads but its scan inputs, and moves such loads to a net
   * - ``eco_add_flops NEIGHBOUR CLOCK_FROM {NAME D Q ...}``
     - new scan flops (``eco_scan_flop``) on the clock leaf of
       ``CLOCK_FROM``, in the chain right ahead of ``NEIGHBOUR``; the stage
       stops where the leaf would drive more than 8

Every net whose pins changed is routed again.

Routing of an ECO
-----------------

The changed nets are routed inside an incremental global route, then in
detail. Two settings shape that route:

.. list-table::
   :header-rows: 1

   * - Setting
     - At 1
   * - ``eco_spacing_rule``
     - every net routed again takes the block's ``signal_spacing`` rule,
       unless it is a clock net, has a rule of its own or touches a macro
       pin, as in the route stage. The rule is created where the database
       lacks it
   * - ``eco_keep_wires``
     - every net that is not routed again keeps its wires

The router moves other nets' wires to make way, whatever their wire type or
``dont_touch``. To keep them, each held net is made a special net for the
detailed route, with a special wire for each shape of its wire, which the
router leaves as it is. The net's own wire is detached meanwhile and
attached again afterwards, so that it comes back exactly. The stage does
this itself, on its database. The release 1.1 ECO's edit, run
with both settings (run R19), routed clean in one call and left every
other net's wiring as it was.

A new cell is placed where other nets' wires already run. Held wire on the
lowest routing layer or below over its pins shuts them in, and the router
then stops without routing. So with ``eco_keep_wires`` the nets that have
such wire within one track of a new or resized cell are routed again too.
The record lists them as cleared.

``eco_protect_nets`` keeps chosen nets off that list. For the legalization
of the changed cells, each low wire shape of a protected net, grown by a
track, becomes a placement blockage, which is removed again afterwards.
``clock`` protects the clock nets, ``ports`` the nets of every cell that
has a pin on a port's net, and ``eco_protect_pins`` the nets that load a pin
of that name (Mizar-SDP names the flops' ``RESET_B`` and ``SCE``, for its
reset and scan enable trees). Protecting every net moved release 1.2's
new register 657 um from its seed, since few sites lie under no low wire,
so the setting takes only these classes.

Before and after the route, each net's wiring is taken as a checksum of its
shapes. ``eco.txt`` counts the nets routed again whose wiring changed and
the other nets whose wiring changed, and ``moved_nets.txt`` lists the
cleared nets and the others. With ``eco_keep_wires`` the stage fails where
any other net's wiring changed.

The environment gives ``BLOCK``, ``BLOCK_DIR`` and ``BUILD_DIR`` (all
stages), and optionally ``SDC_FUNC``, ``SDC_SHIFT``, ``SYNTH_NETLIST``
(default ``BUILD_DIR/synth/BLOCK.v``), ``CTS_TOOL_FLAGS`` (the tree builder's
own options), ``ECO_STAGE`` and ``ECO_START`` (an ECO stage, by default
``6_eco`` from ``5_finish``), ``FINAL``, ``VIEWS_DIR``, ``VIEW_CORNER`` and
``VIEW_CORNERS`` (views) and ``IMAGE_STAGE``, ``IMAGE_REPORTS`` and
``IMAGE_PIXELS`` (pictures). Mizar-SDP's ``setup.tcl`` also reads
``PLATFORM_DIR`` and ``NUM_THREADS``, which the library itself does not.

Conventions
-----------

* The scan enable is the port ``scan_en``, and chain i runs from
  ``scan_in[i]`` to ``scan_out[i]``, for i below ``scan_chain_count``. The
  RTL declares these ports, with each ``scan_out`` driven by a tie or a
  buffer on a tie.
* Every kit flop (``sg13g2_df*``) has a twin in ``scan_swap``, since the
  floorplan stops on a flop without one.
* Every entry of ``scan_clocks`` is a clock port.
* The supplies are VDD and VSS. The SRAMs' ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` are connected to them.
* The grid is Metal1 rails, Metal5 and TopMetal1 straps and a ring, with
  denser Metal5 straps over each SRAM's Metal4 supply pins.
* The stages add cells and nets under fixed names: ``scan_tie_low``,
  ``scan_out_buffer_N``, ``CLOCK_root``, ``CLOCK_delay_N``,
  ``fanout_buffer_N``, ``hold_mend_N``, ``finish_hold_N`` and
  ``eco_hold_N``. A block's own instances and nets must not take these
  names.
* A new flop of an edit connects its scan input to a chain, since the ECO
  stage fails where a scan flop lies on no chain from a ``scan_in`` port.

Tools
-----

The stages were run with the synthesis and layout tools whose versions
and steps the tool notes in ``tools/`` list. The Makefile reaches them
through ``tools/tools.mk`` only, and the layout scripts keep to OpenROAD's
commands. The pictures are drawn by OpenROAD 26Q2 and the GDS is merged
with the klayout module 0.30.12 of ``$PYTHON_EXE``.

Known limits of 1.2
-------------------

* A stage's stamp holds the names of its inputs as well as their contents,
  so a build in another ``BUILD_DIR`` or ``PLATFORM_DIR`` redoes every stage
  from synthesis, even where every file is the same.
* The edit script is written by hand. No tool here computes a functional
  patch, so each edit must be proven by the equivalence check afterwards.
* With ``eco_keep_wires`` the cleared nets are routed again although the
  edit did not change them (90 for release 1.1's edit in R19, against
  1,263 nets moved without the setting, and 61 for release 1.2's in R22).
  ``eco_protect_nets`` keeps chosen classes off that list, but a rerouted
  net may still run beside a held one and change its coupling (release
  1.2's ``s_axi_rdata[1]``, +74 ps).
* A held net is a special net while the router runs, so its own spacing
  rule is not seen. A net routed again keeps its rule's spacing to it only
  where the net has that rule itself. Where the router cannot keep a
  rule's spacing it writes the wire at the default spacing (``TAPER``), as
  in the route stage.
* The wiring checksum is a CRC-32 of a net's sorted shapes, so a changed
  wire can in rare cases go unseen.
* A new cell is seeded at the mean place of the cells it connects to, so a
  cell between two far groups lands between them, beside a macro where one
  lies in the way. An edit anchors such a cell by giving it an input from a
  placed cell of the group it should join.
* The ECO picture needs OpenROAD's GUI, run off screen, for its selection.
* The technology set-up in ``build/platform`` names its LEF, Liberty,
  wire and extraction files by absolute path. A copied build keeps reading
  the platform it was copied from until the two files ``platform.tcl`` and
  ``platform.mk`` are pointed at the copy, which changes every stage's
  stamp in turn.

Checks
------

``make check-flow-lib`` fails where any file of ``flow/lib`` names the
block, one of its RTL instances (``u_*``), one of its clock or reset ports,
or its core or die size. ``make check-flow-lib-bad`` plants ``u_fifo`` in a
copy of the library and passes only if the check fails on that line.
