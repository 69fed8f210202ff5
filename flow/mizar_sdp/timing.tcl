# ECO
# Release 2.0's last setup and hold misses on its extracted block, repaired
# on the routed database with no netlist edit.
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_scan_flop sg13g2_sdfrbpq_1
set eco_gate_prefix timing
set eco_max_endpoints 200        ;# more than this calls for a new route, not an ECO
set eco_route_calls 3
set eco_spacing_rule 1

set eco_edit_script ""
# Up to seven pins of the AXI write data's long nets came out 3% to 14% over
# the slew limit at slow after the hold and setup repairs, and the ECO
# repairs them with a margin.
set eco_repair_design 1
set eco_slew_margin 15
