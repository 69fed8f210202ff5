# ECO
# Release 1.2 is a second netlist edit, on release 1.1's routed block. Its
# nets keep the block's signal spacing, and every other net keeps its wires.
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_scan_flop sg13g2_sdfrbpq_1
set eco_gate_prefix eco2
set eco_max_endpoints 200        ;# more than this calls for a new route, not an ECO
set eco_route_calls 3
set eco_spacing_rule 1
set eco_keep_wires 1
set eco_protect_nets {clock ports}   ;# their wires stay where the views were timed
set eco_protect_pins {RESET_B SCE}   ;# the reset and scan enable trees
set eco_edit_script $block_dir/eco2_edit.tcl   ;# the functional change of release 1.2
