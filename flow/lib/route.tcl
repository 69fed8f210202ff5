source [file join [file dirname [info script]] common.tcl]
set reports [stage_reports route]
set stage_start [clock milliseconds]

# VIEWS AT BOTH REPAIR CORNERS
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1

# MODES
read_modes
define_shift_scenes
use_wire_values slow

# Global routing reports its overflow in the last line of its congestion table.
proc routed_globally {report} {
  tee -quiet -variable text [list global_route -allow_congestion -verbose -congestion_report_file $report]
  set overflow ""
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} { stage_fail "no congestion table in the global routing log" }
  puts "Route: global route overflow $overflow"
  return $overflow
}

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SIGNAL SPACING
# Where the block sets signal_spacing, every signal net without a rule of
# its own keeps that spacing to its neighbours, so that its coupling stays
# small and alike from net to net. Nets on a macro's pins keep the default
# rule, since the pins stand closer than the wider spacing allows and the
# gcells along a macro's pin edge overflowed with it.
if {[info exists signal_spacing]} {
  create_ndr -name signal_spacing -spacing $signal_spacing
  set spaced 0
  set macro_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"} { continue }
    if {[on_macro_pin $net]} {
      incr macro_nets
      continue
    }
    assign_ndr -ndr signal_spacing -net [$net getName]
    incr spaced
  }
  puts "Route: $spaced signal nets keep the spacing $signal_spacing, $macro_nets nets on macro pins the default"
}

# GLOBAL ROUTE
set groute_start [clock milliseconds]
routed_globally $reports/congestion_first.rpt

# REPAIR ON GLOBAL ROUTES
# The SDC is read again on each new estimate, so that the port budgets count
# from the clock arrivals that it gives.
estimate_parasitics -global_routing
read_modes
# A block may keep a margin on slew here (route_slew_margin), since a routed
# wire can come out longer than its global route.
if {[info exists route_slew_margin]} {
  repair_design -slew_margin $route_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
estimate_wires fast global_routing
repair_timing -hold -hold_margin $route_hold_margin

# HOLD LEFT BY THE REPAIR
# The repair can leave an endpoint short of hold, such as a register that a
# port feeds straight, so each endpoint that still misses hold at the fast
# corner gets a delay cell in front of its pin.
set mended 0
dict for {group ends} [concat [endpoint_slacks fast min] [endpoint_slacks shift_fast min]] {
  foreach end $ends {
    lassign $end endpoint slack
    if {$slack >= 0 || [string first / $endpoint] < 0} { continue }
    if {$mended >= $hold_mend_max} { stage_fail "more than $hold_mend_max endpoints miss hold after the repair" }
    insert_buffer -buffer_cell $hold_mend_cell -load_pins [get_pins $endpoint] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
}
puts "Route: $mended delay cells in front of endpoints that the repair left"
use_wire_values slow
detailed_placement
connect_supplies

# ANTENNAS
set overflow [routed_globally $reports/congestion.rpt]
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  stage_fail "placement is not legal: $message"
}
connect_supplies
check_supplies
set overflow [routed_globally $reports/congestion.rpt]

# HOLD AFTER THE ANTENNA REPAIR
# Diodes and legalization move cells and reroute their nets, which can take
# back some of the hold repair. A block may repair hold once more on the new
# global routes (route_hold_after_antennas).
if {[info exists route_hold_after_antennas] && $route_hold_after_antennas} {
  estimate_parasitics -global_routing
  read_modes
  estimate_wires fast global_routing
  repair_timing -hold -hold_margin $route_hold_margin
  estimate_wires slow global_routing
  # The hold and setup repairs can leave a long wire behind a weak driver,
  # so slew is repaired after them too.
  if {[info exists route_slew_margin]} {
    repair_design -slew_margin $route_slew_margin
  }
  detailed_placement
  if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    stage_fail "placement is not legal: $message"
  }
  connect_supplies
  check_supplies
  set overflow [routed_globally $reports/congestion.rpt]
}
set groute_seconds [expr {([clock milliseconds] - $groute_start) / 1000.0}]

# GLOBAL ROUTE RESULTS
estimate_parasitics -global_routing
set groute_worst [write_timing $reports/groute_timing.txt $timing_scenes global_routing]
write_worst_endpoints $reports/worst_endpoints.txt slow $worst_endpoint_count
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.rpt
estimate_wires fast global_routing
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 > $reports/groute_hold.rpt
estimate_wires slow global_routing
report_design_area > $reports/groute_area.rpt
write_db $build_dir/4_1_groute.odb

# Detailed routing takes most of the stage, so it starts only from a clean
# global route with timing within reach.
if {$overflow > 0} {
  stage_fail "global route overflow of $overflow tracks; the global route is in 4_1_groute.odb"
}
if {[dict get $groute_worst setup] < $route_min_setup_slack || [dict get $groute_worst hold] < $route_min_hold_slack} {
  stage_fail "slack at global route (setup [dict get $groute_worst setup], hold [dict get $groute_worst hold] ns) is too far from met"
}

# DETAILED ROUTE
set droute_start [clock milliseconds]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set droute_seconds [expr {([clock milliseconds] - $droute_start) / 1000.0}]

# CHECKS
set antennas [check_antennas -report_file $reports/antenna.rpt]
set markers 0
if {[file exists $reports/drc.rpt]} {
  set text [read [set handle [open $reports/drc.rpt]]]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]
}
connect_supplies
check_supplies
check_macros
write_stage 4_route

# EXTRACTED TIMING
read_signoff_parasitics $build_dir/4_route.def $build_dir/route $repair_corners
read_modes
write_timing $reports/timing.txt $timing_scenes
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set handle [open $reports/route.txt w]
puts $handle "# Generated by flow/lib/route.tcl"
puts $handle "hold_mends $mended"
puts $handle "global_route_overflow $overflow"
puts $handle "router_violations $markers"
puts $handle "antenna_violations $antennas"
puts $handle [format "global_route_s %.1f" $groute_seconds]
puts $handle [format "detailed_route_s %.1f" $droute_seconds]
puts $handle [format "stage_s %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $handle

if {$markers > 0 || $antennas > 0} {
  stage_fail "$markers router violations and $antennas antenna violations, listed in $reports"
}
