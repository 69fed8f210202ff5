# PLATFORM
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

if {[file exists $platform_dir/platform.tcl]} {
  source $platform_dir/platform.tcl
  set tech_lef $::env(TECH_LEF)
  set cell_lef $::env(SC_LEF)
  set macro_lefs $::env(ADDITIONAL_LEFS)
  set slow_libs $::env(SLOW_LIB_FILES)
  set typ_libs $::env(TYP_LIB_FILES)
  set fast_libs $::env(FAST_LIB_FILES)
  set rc_file $::env(LAYER_PARASITICS_FILE)
  set rcx_rules $::env(RCX_RULES)
  set dont_use_cells $::env(DONT_USE_CELLS)
  set clock_cells [split [string trim [read [open $platform_dir/clock_cells.txt]]] "\n"]
} else {
  # The platform folder is not built yet, so the views are taken from the PDK.
  set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  set macro_lefs {}
  set slow_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set typ_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  set fast_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach master $sram_masters {
    lappend macro_lefs $kit_ref/sg13g2_sram/lef/$master.lef
    lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend typ_libs $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    lappend fast_libs $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}
  set clock_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
}

set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set tie_low_cell {sg13g2_tielo L_LO}
set scan_buffer_cell sg13g2_buf_1

# FLOORPLAN
set core_utilization 0.52        ;# cells with scan flops and macros over the core
set core_aspect 1.5              ;# width over height
# The outline is fixed at RTL freeze: 52% starting utilization of the frozen
# netlist (1,056,852 um2 of cells with scan, 905,605 um2 of macros) gave this
# core, and a later netlist keeps it.
set core_fixed {2379.36 1587.60}
# Margins hold the ring. They are whole sites in x and whole rows in y, so the
# tracks (0.48 and 0.42 um from the die corner) stay in step with the rows.
set core_margin_x 40.32
set core_margin_y 41.58
set row_site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 40.0
set line_channel 200.0           ;# between u_line0 and u_line1, for the scaler
# The palette's pins face u_line0's top edge. With only the halos between
# them its read data ran 450 um to the first row and overloaded three outputs
# (73.95 fF against 64 fF), so the channel holds 40 um of rows.
set palette_channel 120.0
set channel_min 120.0            ;# narrower macro channels get a soft blockage
set soft_blockage_density 0.3

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_min_distance 2

# POWER GRID
set rail_width 0.44
set ring_layers {Metal5 TopMetal1}
set ring_width 5.0
set ring_spacing 4.0
set ring_core_offset 6.0
set strap_m5_width 2.2
set strap_m5_pitch 75.6
# Metal5 straps run midway between two rails. Above a rail of the other net a
# strap takes every via of that rail, and pdngen then fails on the channel.
set strap_m5_offset [expr {10.5 * $row_height}]
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set supply_pin_layer TopMetal1

# SCAN
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 12
set scan_chain_max 1200
set scan_clocks {clk_core clk_axi clk_pix}
set scan_band_height 30.24       ;# eight rows a band in the serpentine order
# A chain must not end on the first stage of a synchronizer: the stage1 flops
# of sync_2ff, and both asynchronous stages of reset_sync.
set scan_no_end_patterns {*stage1* *async_stages*}

# PLACEMENT
# The cells spread evenly over the core, where a target of 0.60 packed them
# into its middle and left an empty band along the west edge (run R10).
set place_density uniform
set place_timing_driven 1
set slew_margin 10
set cap_margin 10
# Stage margin: over the 200 worst endpoints, placement slack read up to
# 0.276 ns above sign-off slack in R10e and 0.247 ns in R10f to R13 (mean
# -0.030 ns). R10c and R10d were not measured.
set place_setup_margin 0.3

# CLOCK TREE AND REPAIR
set repair_corners {slow fast}
# Stage margin and repair target: clock-tree slack read up to 0.141 ns above
# sign-off slack in R10e, before the margin was a repair target, and 0.066 ns
# in R10f to R13 (mean -0.013 ns).
set cts_setup_margin 0.15
set cts_hold_margin 0.1
set worst_endpoint_count 200

# ROUTING
# Metal2 is kept emptiest, since crowding it slows detailed routing most.
# With 0.65 and 0.5 on Metal2 and Metal3 the region checkers in the middle
# of the core overflowed by four tracks.
set route_layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
# Signal wires keep twice the layers' spacing. Coupling then stays small and
# alike from net to net, so that one value a layer prices it (run R10). The
# routing resources allow it: signal wire filled about a fifth of the tracks.
set signal_spacing {Metal2:Metal5 *2}
# Stage margin and repair target: global-route slack read up to 0.206 ns
# above sign-off slack in R10e and 0.127 to 0.128 ns in R10f to R13 (mean
# -0.017 ns). The margin covers R10e's figure. In R13 the stages are release
# 1.0's and the sign-off slack is the ECO's.
set route_setup_margin 0.25
set route_hold_margin 0.1
set hold_mend_cell sg13g2_dlygate4sd3_1
set hold_mend_max 20
set route_min_setup_slack -0.05  ;# detailed routing starts only above these
set route_min_hold_slack -0.02
set diode_cell sg13g2_antennanp
set antenna_ratio_margin 30
# The kit's extraction rules have one model, so the corners scale its
# capacitance by the spread that the sign-off timing takes for IHP.
set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# RELEASES
# Release 1.2's layout was built with scan_en held high in shift mode.
if {[info exists ::env(RELEASE)] && $::env(RELEASE) eq "1.2"} {
  set ::shift_only 1
} else {
  source [file join [file dirname [info script]] release_2.tcl]
}
