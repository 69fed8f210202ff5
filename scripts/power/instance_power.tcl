set out $::env(POWER_OUT)
file mkdir $out

# DESIGN AND PARASITICS
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation -report_unannotated
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# ACTIVITY
# The workload's rates are transitions per second, keyed by pin with a dot
# for the divider and no escapes.
set handle [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\(} $line]} {
    regexp {^::so::activity\((.*)\)$} [lindex $line 1] -> name
    set activity($name) [lindex $line 2]
    incr entries
  }
}
close $handle
puts "ACTIVITY entries $entries"

proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set annotated 0
set unannotated 0
foreach port [all_inputs] {
  set key [activity_key $port]
  if {[info exists activity($key)]} {
    lassign $activity($key) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin net] eq "NULL"} { continue }
    set key [activity_key $pin]
    if {[info exists activity($key)]} {
      lassign $activity($key) rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr annotated
    } else {
      incr unannotated
    }
  }
}
puts "PINS annotated $annotated unannotated $unannotated"

# INSTANCE POWER
set handle [open $out/instances.tsv w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [lmap value [sta::instance_power $inst [sta::cmd_scene]] { format %.9e $value }]
  puts $handle [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $handle

# CONNECTIVITY
set handle [open $out/pins.tsv w]
puts $handle "instance\tcell\tpin\tdirection\tregister_clock\tnet"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} { continue }
    puts $handle [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] \
      [get_property $pin is_register_clock] [string map {\\ {}} [get_full_name $net]]] \t]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $handle [join [list $name port $name [get_property $port direction] 0 $name] \t]
}
close $handle

# FLOPS' CLOCK PINS
# Every other pin of a flop is stopped at the duty it had, so the states
# that the Liberty's conditions name keep their weight and only the clock
# pin moves.
set flops {}
set stops {}
foreach inst [sta::network_leaf_instances] {
  if {[string match $::env(POWER_FLOPS) [get_property $inst ref_name]]} {
    lappend flops $inst
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin net] eq "NULL" || [get_property $pin is_register_clock]} { continue }
      lappend stops $pin [lindex [get_property $pin activity] 1]
    }
  }
}
# Reading an activity after a change propagates them all again, so every
# duty is read before the first change.
foreach {pin duty} $stops {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set handle [open $out/clock_pins.tsv w]
puts $handle "instance\tclock_internal_w"
foreach inst $flops {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $handle [join [list $name [format %.9e [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]]] \t]
}
close $handle
puts "FLOPS [llength $flops]"
puts "POWER RUN DONE"
