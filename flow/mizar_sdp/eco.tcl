# ECO
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_scan_flop sg13g2_sdfrbpq_1
set eco_gate_prefix eco1
set eco_max_endpoints 200        ;# more than this calls for a new route, not an ECO
set eco_route_calls 3
set eco_edit_script $block_dir/eco_edit.tcl   ;# the functional change of release 1.1
