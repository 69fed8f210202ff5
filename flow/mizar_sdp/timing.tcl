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
# repairs them with a margin. After the reset mends the repair upsized two
# loads of one inverter, and the routed net read 2.57 ns against the 2.51 ns
# limit where the repair had aimed under 2.13 ns, so the margin also covers
# that 20% between the repair's estimate and the extraction.
set eco_repair_design 1
set eco_slew_margin 30
