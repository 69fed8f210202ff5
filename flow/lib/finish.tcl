source [file join [file dirname [info script]] common.tcl]
set reports [stage_reports finish]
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
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MODES
read_modes
define_shift_scenes

# Each corner reads the extraction with its capacitance scaled.
proc read_scaled_spef {spef} {
  set text [read [set handle [open $spef]]]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+([\d.]+)\s+(\S+)} $text unit_line unit_value unit_name]} {
    stage_fail "no *C_UNIT in $spef"
  }
  foreach corner $::repair_corners {
    set scaled [file rootname $spef].$corner.spef
    set unit "*C_UNIT [expr {$unit_value * [dict get $::rc_capacitance_scale $corner]}] $unit_name"
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list $unit_line $unit] $text]
    close $handle
    read_spef -corner $corner $scaled
    read_spef -corner shift_$corner $scaled
  }
}

proc failing_hold {} {
  set failing {}
  foreach scene $::timing_scenes {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 3]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+)\s.*\s(-?[\d.]+)\s+\(VIOLATED\)\s*$} $line -> endpoint slack]} {
        if {$endpoint ni $failing} { lappend failing $endpoint }
      }
    }
  }
  return $failing
}

foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/route/$block_name.$corner.spef
  read_spef -corner shift_$corner $build_dir/route/$block_name.$corner.spef
}
read_modes

# REPAIR ON EXTRACTED WIRES
# Routed clock trees arrive up to 0.1 ns off their estimates, so a few
# endpoints (the first register of a scan chain behind its port, an SRAM data
# pin) end short of hold, and some long nets over their load limit. On the
# route's extraction the limits are repaired, each endpoint that misses hold
# gets a delay cell in front of its pin, and the nets of every changed cell
# are routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set block [ord::get_db_block]
set before [cell_states]
repair_design
set failing [failing_hold]
if {[llength $failing] > $hold_mend_max} {
  stage_fail "[llength $failing] endpoints miss hold on extracted wires, more than $hold_mend_max"
}
set mended 0
foreach endpoint $failing {
  insert_buffer -buffer_cell $hold_mend_cell -load_pins [get_pins $endpoint] \
    -buffer_name finish_hold_$mended -net_name finish_hold_net_$mended
  puts "Finish: delay cell in front of $endpoint"
  incr mended
}

set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
puts "Finish: $changed cells changed, [dict size $touched] nets routed again"
set droute_seconds 0.0
if {$changed > 0} {
  detailed_placement
  connect_supplies
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
  set droute_start [clock milliseconds]
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set droute_seconds [expr {([clock milliseconds] - $droute_start) / 1000.0}]
}

# FILL
# Plain fill cells only: the kit's decap cells break its rule M1.b.
filler_placement $fill_cells
connect_supplies
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  stage_fail "placement is not legal: $message"
}
check_supplies
check_macros
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    stage_fail "power grid check of $net: $message"
  }
}
set antennas [check_antennas -report_file $reports/antenna.rpt]

# RESULTS
write_stage 5_finish
write_verilog -remove_cells $fill_cells $build_dir/5_finish.v

# FINAL TIMING
# Extraction comes after the database is written, since it drops the
# router's patches.
file mkdir $build_dir/finish
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/finish/$block_name.spef
read_scaled_spef $build_dir/finish/$block_name.spef
read_modes
set still_failing [failing_hold]

set handle [open $reports/timing.txt w]
puts $handle "# Generated by flow/lib/finish.tcl: scene, check, endpoints, failing, worst slack, TNS (ns)"
foreach scene $timing_scenes {
  foreach {delay check} {max setup min hold} {
    tee -quiet -variable text [list report_checks -path_delay $delay -scenes $scene -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
    set worst ""
    set total 0.0
    set count 0
    set failing 0
    foreach line [split $text "\n"] {
      if {![regexp {\s(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} { continue }
      incr count
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $handle [format "%s %s %d %d %.3f %.3f" $scene $check $count $failing $worst $total]
  }
}
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [block_macros] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

set handle [open $reports/finish.txt w]
puts $handle "# Generated by flow/lib/finish.tcl"
puts $handle "changed_cells $changed"
puts $handle "hold_mends $mended"
puts $handle "hold_failing_after [llength $still_failing]"
puts $handle "antenna_violations $antennas"
puts $handle "cells $cells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $handle [format "detailed_route_s %.1f" $droute_seconds]
puts $handle [format "stage_s %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $handle

# PICTURE
# The router draws no picture, so the open tool renders the DEF.
set picture $reports/5_finish_placement.png
file delete -force $picture
if {[catch {exec env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=5_finish IMAGE_REPORTS=finish \
      openroad -no_init -no_splash -exit $lib_dir/image.tcl >& $reports/image.log} message]} {
  stage_fail "picture: $message"
}
if {![file exists $picture]} { stage_fail "no picture $picture" }
