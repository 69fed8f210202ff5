source flow/lib/common.tcl
set gate $::env(GATE_LATENCY_BAD_GATE)
set delay_cells $::env(GATE_LATENCY_BAD_CELLS)

read_views
if {![file exists $::env(GATE_LATENCY_DB)]} { stage_fail "missing database $::env(GATE_LATENCY_DB)" }
read_db $::env(GATE_LATENCY_DB)

# DELAY CELLS AFTER ONE GATE
# Each cell goes between the gate and the tree below it, as a subtree that
# the tree builder left unbalanced would.
if {[llength [get_cells -quiet $gate]] != 1} { stage_fail "no clock gate $gate" }
for {set index 0} {$index < $delay_cells} {incr index} {
  set net [get_nets -of_objects [get_pins $gate/GCLK]]
  insert_buffer -buffer_cell $hold_mend_cell -net $net -buffer_name gate_delay_$index -net_name gate_delay_net_$index
}
detailed_placement

# GLOBAL ROUTES
# The check times the trees on global routes, as the clock-tree stage does.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

write_db $::env(GATE_LATENCY_BAD_DB)
