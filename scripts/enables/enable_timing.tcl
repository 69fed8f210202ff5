# Arrival and slack at the pins that the enable report lists, at one corner.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_spef $::env(TIMING_SPEF)
# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# The properties below crash the timer unless a full search has run first.
report_wns
report_tns

set pins [open $::env(TIMING_PINS) r]
set out [open $::env(TIMING_OUT) w]
puts $out "pin\tarrival_max\trise_max\tarrival_min\tslack_max\tslack_min"
while {[gets $pins name] >= 0} {
  if {$name eq ""} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts $out "$name\tmissing\t\t\t\t"
    continue
  }
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]
  set rise [get_property $pin arrival_max_rise]
  set late [expr {max($rise, [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  puts $out "$name\t$late\t$rise\t$early\t$slack_max\t$slack_min"
}
close $pins
close $out
puts "TIMING DONE"
