source $::env(BLOCK_DIR)/setup.tcl
set work $::env(CHECK_WORK)
set_thread_count [expr {min($num_threads, 4)}]

proc give_up {message} {
  puts "ERROR: $message"
  exit 1
}

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  if {![file exists $lef]} { give_up "missing LEF $lef" }
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# GLOBAL-ROUTE ESTIMATE
if {![file exists $::env(ROUTE_DB)]} { give_up "missing global-route database $::env(ROUTE_DB)" }
read_db $::env(ROUTE_DB)
source $rc_file
tee -quiet -file $work/layer_rc.txt { report_layer_rc }
set handle [open $work/layer_rc.txt a]
puts $handle "set by $rc_file"
close $handle
estimate_parasitics -global_routing -spef_file $work/global_route.spef
report_wire_length -net [get_nets *] -global_route -file $work/lengths.csv
