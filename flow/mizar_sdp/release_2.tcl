# CLOCK GATES
# Release 2.0's gates drive slices of their group's flops; each sits at the
# centre of its slice.
set centre_gate_cell sg13g2_slgcp_1

# SPARE CELLS
# One cluster for each started 500 flops of a unit of 80 flops or more, of
# the cell types that the ECOs of releases 1.1 and 1.2 used most, with a scan
# flop and a clock gate (power plan, Spare cells). The checkers' instance
# prefix comes ahead of the bank's, so that a checker's flops count for the
# checkers.
set spare_units {
  u_axi u_csr u_core.u_cfg u_core.u_in u_core.u_pipe u_core.u_regions.g_region u_core.u_regions
  u_core.u_tt.u_fetch u_core.u_tt.u_fill u_core.u_tt.u_scale u_fifo u_out
}
set spare_cells {
  sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_and4_1 1
  sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1 sg13g2_buf_2 1
}
set spare_flops_per_cluster 500
set spare_min_flops 80
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_fanout 6           ;# of the fanout limit of 8, to leave room for an ECO
set spare_keepouts {}            ;# x0 y0 x1 y1 (um) of congested areas

# PINS
# The chip keeps release 1.2's pins, so they come from its routed block.
set pin_table [file join [file dirname [info script]] pins.txt]

# ROUTING
# Legalization after the diodes left up to 20 endpoints 20 to 60 ps short of
# hold at the fast corner (the first release 2.0 runs), so hold is repaired
# once more after it.
set route_hold_after_antennas 1
# The first gated layouts left three to seven pins up to 14% over the slew
# limit at slow after detailed routing, on the AXI write data's long nets,
# where the hold and setup repairs had put weak cells after the slew repair.
# Slew is repaired with a 15% margin before and after them.
set route_slew_margin 15

# CLOCK TREE STAGE MARGIN
# On the kit's Liberty the clock-tree stage read up to 0.233 ns above
# sign-off slack on release 1.2's layout (R26) and 0.227 ns on release 2.0's
# (R28), past the 0.15 ns of the set-up, so the stage repairs to this one.
set cts_setup_margin 0.25

# WIRE VALUES BY CORNER
# Sign-off's slow extraction carries 1.12 times the typical capacitance,
# which the stages' estimates left out. Timed again with it, R29's stage
# slacks came within +0.211, +0.217 and +0.120 ns of sign-off at placement,
# clock tree and global route, against +0.295, +0.370 and +0.260 ns.
set wire_values_by_corner 1

# CLK_AXI BALANCE AT BOTH CORNERS
# Balanced at the fast corner alone, clk_axi's tree ended 0.087 ns before
# clk_core's at slow (R29), which put flops of the two clocks up to
# 0.175 ns apart there.
set cts_balance_tolerances {slow 0.04 fast 0.03}
set cts_balance_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_balance_steps_max 10
