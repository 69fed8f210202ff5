source $::env(BLOCK_DIR)/setup.tcl
set work $::env(CORRELATION_WORK)
set_thread_count [expr {min($num_threads, 4)}]
file mkdir $work

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)

# LENGTHS BY LAYER
# Both routers' lengths and via counts, net by net
report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $work/lengths_by_layer.csv

# NET PLACES
# Pin count and the mean of the pin positions, in um
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $work/nets.csv w]
puts $handle "net,clock,pins,x_um,y_um"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    set place [$iterm getAvgXY]
    if {[lindex $place 0]} {
      set x_sum [expr {$x_sum + [lindex $place 1]}]
      set y_sum [expr {$y_sum + [lindex $place 2]}]
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { continue }
  set clock [expr {[$net getSigType] eq "CLOCK" ? 1 : 0}]
  puts $handle [format "%s,%d,%d,%.2f,%.2f" [$net getName] $clock $count \
    [expr {$x_sum / $count / $scale}] [expr {$y_sum / $count / $scale}]]
}
close $handle

# ESTIMATE WITH THE SET-UP IN USE
source $rc_file
estimate_parasitics -global_routing -spef_file $work/estimate.spef

# ESTIMATED LENGTH ON EACH LAYER
# With 1 fF/um on one layer and next to nothing on the others, each net's
# estimated wire capacitance in fF is its estimated length on that layer.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $layers {
  foreach other $layers {
    set capacitance [expr {$other eq $layer ? 1e-3 : 1e-12}]
    set_layer_rc -layer $other -resistance 1e-3 -capacitance $capacitance
  }
  estimate_parasitics -global_routing -spef_file $work/estimate_$layer.spef
}
