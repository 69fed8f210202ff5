source [file join [file dirname [info script]] common.tcl]
set reports [stage_reports place]

# DESIGN
read_views
read_db $build_dir/1_floorplan.odb
read_constraints
use_wire_values slow

# GLOBAL PLACEMENT
set start [clock milliseconds]
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# SCAN CHAINS
source $lib_dir/scan_stitch.tcl

# CLOCK GATES AND SPARE CELLS
# Both come after the chains, which take no spare flop.
source $lib_dir/spares.tcl
if {[info exists centre_gate_cell]} {
  puts "Placement: [centre_clock_gates $centre_gate_cell] clock gates moved to their slices"
}
if {[info exists spare_units]} {
  set spare_clusters [place_spare_clusters $spare_units $spare_cells $spare_flops_per_cluster $spare_min_flops \
    $macro_halo $spare_keepouts $tie_low_cell $spare_tie_high $spare_tie_fanout $reports/spare_clusters.txt]
  puts "Placement: $spare_clusters spare clusters"
  # Flops stay free, since the tree builder stops on a flop that it may not touch.
  set spare_logic {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]] && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      lappend spare_logic [$inst getName]
    }
  }
  set_dont_touch [get_cells $spare_logic]
  set_dont_touch [get_nets spare*_net]
}

# REPAIR
# The repair also builds the buffer tree of scan_en, which fans out to every flop.
connect_supplies
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
connect_supplies

# LEGALIZATION
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  stage_fail "placement is not legal: $message"
}
set place_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set summary [open $reports/timing.txt w]
foreach clock $scan_clocks {
  set worst ""
  set total 0.0
  set count 0
  tee -quiet -variable ::ends [list report_checks -path_delay max -path_group $clock -format end -digits 3 \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach line [split $::ends "\n"] {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$slack < 0} { set total [expr {$total + $slack}] }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      incr count
    }
  }
  if {$count == 0} { stage_fail "no timed endpoint of $clock" }
  puts $summary [format "%s endpoints %d worst_slack %.3f wns %.3f tns %.3f" \
    $clock $count $worst [expr {min($worst, 0.0)}] $total]
}
tee -quiet -variable ::all_wns {report_wns -digits 3}
tee -quiet -variable ::all_tns {report_tns -digits 3}
puts $summary "all [string trim $::all_wns] [string trim $::all_tns]"
puts $summary [format "global_placement_s %.1f" $global_seconds]
puts $summary [format "placement_s %.1f" $place_seconds]
close $summary

# CONGESTION
tee -file $reports/congestion.txt [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]

# CHECKS
check_unconstrained $reports/unconstrained.rpt
check_supplies
check_macros
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    stage_fail "power grid check of $net: $message"
  }
}

# RESULTS
write_stage 2_place
file mkdir $build_dir/place
write_verilog $build_dir/place/$block_name.v

# PICTURE
# The placer draws no picture, so the open tool renders the DEF.
set picture $reports/2_place_congestion.png
file delete -force $picture
if {[catch {exec env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=2_place IMAGE_REPORTS=place \
      openroad -no_init -no_splash -exit $lib_dir/image.tcl >& $reports/image.log} message]} {
  stage_fail "picture: $message"
}
if {![file exists $picture]} { stage_fail "no picture $picture" }
