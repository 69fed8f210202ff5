source flow/lib/common.tcl
source $block_dir/clock.tcl
set work $::env(CHECK_WORK)
set corner $::env(GATE_LATENCY_CORNER)
set database $::env(GATE_LATENCY_DB)
set parasitics $::env(GATE_LATENCY_PARASITICS)
set_thread_count [expr {min($num_threads, 4)}]
set start [clock milliseconds]

# VIEWS OF ONE CORNER
# With several corners loaded a generated latency can mix them, so each
# corner gets a session of its own.
if {![dict exists $corner_libs $corner]} { stage_fail "unknown corner $corner" }
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  if {![file exists $lef]} { stage_fail "missing LEF $lef" }
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  if {![file exists $lib]} { stage_fail "missing Liberty $lib" }
  read_liberty $lib
}
if {![file exists $database]} { stage_fail "missing database $database" }
read_db $database

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -$parasitics

# FLOPS
# SRAMs and clock gates have clock pins too, and are no flops.
set flop_pins {}
set flop_cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} { continue }
  dict set flop_pins [get_full_name $cell] $pin
  dict set flop_cells [get_full_name $cell] $cell
}
if {[dict size $flop_pins] == 0} { stage_fail "no edge-triggered flops in $database" }

# GATED FLOPS
set gates [get_cells -quiet -filter "ref_name == $clock_gate_cell" *]
if {[llength $gates] == 0} { stage_fail "no $clock_gate_cell in $database" }
set gate_of {}
set empty_gates {}
set spare_gates {}
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]

  # A spare gate has neither a clock nor a load.
  set clocked 0
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} { set clocked 1 }
  }
  set net [get_nets -quiet -of_objects $output]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {!$clocked && $loads == 0} {
    lappend spare_gates [get_full_name $gate]
    continue
  }

  set count 0
  foreach pin [get_fanout -from $output -endpoints_only] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $flop_pins $name]} { continue }
    dict set gate_of $name [get_full_name $gate]
    incr count
  }
  if {$count == 0} { lappend empty_gates [get_full_name $gate] }
}
set gate_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# REGISTER STAGE NEIGHBOURS
# Launching flops are the clock pins among the startpoints of a gated flop's
# D, capturing flops those whose D is among the endpoints of its outputs.
# Scan data, resets and enables of the clock gates are left out.
set pairs [open $work/pairs.txt w]
set no_data {}
set launch_count 0
set capture_count 0
dict for {name gate} $gate_of {
  set cell [dict get $flop_cells $name]
  set data [get_pins -of_objects $cell -filter "name == D"]
  if {[llength $data] != 1} {
    lappend no_data $name
    continue
  }
  foreach pin [get_fanin -to $data -startpoints_only] {
    if {![get_property $pin is_register_clock]} { continue }
    set other [get_full_name [$pin instance]]
    if {$other eq $name || ![dict exists $flop_pins $other]} { continue }
    puts $pairs "$name\t$other\tlaunch"
    incr launch_count
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin name] ne "D"} { continue }
    set other [get_full_name [$pin instance]]
    if {$other eq $name || ![dict exists $flop_pins $other]} { continue }
    puts $pairs "$name\t$other\tcapture"
    incr capture_count
  }
}
close $pairs
set walk_seconds [expr {([clock milliseconds] - $start) / 1000.0 - $gate_seconds}]

# CLOCK ARRIVAL
# Early and late arrival of the rising edge at every flop, derates included.
set flops [open $work/flops.txt w]
dict for {name pin} $flop_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "-"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $flops "$name\t[join $clocks ,]\t$gate\t$early\t$late"
}
close $flops

set handle [open $work/summary.txt w]
puts $handle "corner $corner"
puts $handle "database [file normalize $database]"
puts $handle "parasitics $parasitics"
puts $handle "gates [llength $gates]"
puts $handle "flops [dict size $flop_pins]"
puts $handle "falling_edge_flops [llength [all_registers -fall_clock [all_clocks] -edge_triggered -cells]]"
puts $handle "gated_flops [dict size $gate_of]"
puts $handle "spare_gates [llength $spare_gates] [lrange $spare_gates 0 4]"
puts $handle "empty_gates [llength $empty_gates] [lrange $empty_gates 0 4]"
puts $handle "no_data_pin [llength $no_data] [lrange $no_data 0 4]"
puts $handle "launch_pairs $launch_count"
puts $handle "capture_pairs $capture_count"
puts $handle [format "gate_s %.1f" $gate_seconds]
puts $handle [format "walk_s %.1f" $walk_seconds]
puts $handle [format "total_s %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $handle
