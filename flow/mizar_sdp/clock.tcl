# CLOCK TREE
# The kit's Liberty allows a fanout of 8, which binds the leaves of the tree
# as well, so clusters hold 8 sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_root_buffer [lindex $clock_cells 0]
set cts_buffers [lrange $clock_cells 1 end]
set cts_max_skew 0.15
