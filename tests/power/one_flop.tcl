read_liberty $::env(POWER_LIB)
read_verilog tests/power/one_flop.v
link_design one_flop
set_cmd_units -time ns -capacitance pF
set_load 0.01 [get_ports q]
set_input_transition 0.1 [all_inputs]

# CLOCK AT 120 MHZ, EVERY OTHER PIN STILL
set_power_activity -input_ports clk -density 0.24 -duty 0.5
set_power_activity -input_ports {scan_in scan_en} -density 0 -duty 0
set_power_activity -input_ports reset_n -density 0 -duty 1
set_power_activity -pins [get_pins flop/Q] -density 0 -duty 0
foreach duty {0 0.5 1} {
  set_power_activity -input_ports d -density 0 -duty $duty
  puts [format "D duty %.1f internal %.4f uW" $duty [expr {[lindex [sta::instance_power [get_cells flop] [sta::cmd_scene]] 0] * 1e6}]]
}

# CASES OF THE CIRCUIT SIMULATION
# Q follows D: held low, held high, and both toggling once a cycle.
foreach {case density duty} {hold_low 0 0 hold_high 0 1 toggle 0.12 0.5} {
  set_power_activity -input_ports d -density $density -duty $duty
  set_power_activity -pins [get_pins flop/Q] -density $density -duty $duty
  puts "CASE $case [lmap value [sta::instance_power [get_cells flop] [sta::cmd_scene]] { format %.6e $value }]"
}
