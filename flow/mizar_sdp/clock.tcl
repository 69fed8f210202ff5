# CLOCK TREE
# The kit's Liberty allows a fanout of 8, which binds the leaves of the tree
# as well, so clusters hold 8 sinks at most.
set max_fanout 8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_root_buffer [lindex $clock_cells 0]
set cts_buffers [lrange $clock_cells 1 end]
set clock_gate_cell sg13g2_slgcp_1

# CLK_AXI BALANCE
set cts_reference_clock clk_core
set cts_balanced_clock clk_axi
set cts_balance_cell sg13g2_buf_8
set cts_balance_tolerance 0.03
set cts_balance_buffers_max 6
