set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
source $::env(PLATFORM_DIR)/platform.tcl

# LIBRARIES
# The cells come first, since the first Liberty sets the units, and the SRAMs last.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
flow_source $::env(LAYER_PARASITICS_FILE)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)

# SETTINGS
set_thread_count $::env(NUM_THREADS)
set_reset_inputs {rst_core_n rst_axi_n rst_pix_n}

# Modules are kept only to count cells by module. Logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# Registers stay as the RTL names them and never hold their complement, so
# that the register-by-register checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates placed in the RTL stay, also those that scan_mode alone opens.
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt

file delete $out/paths.rpt
foreach clock {clk_core clk_axi clk_pix} {
  set paths [open $out/paths.rpt a]
  puts $paths "\nWORST SETUP PATHS TO $clock (estimated wires, ideal clocks)\n"
  close $paths
  report_checks -path_count 5 -to [get_clocks $clock] >> $out/paths.rpt
}

# COUNTS
set buffers 0
set inverters 0
set ties 0
set macros 0
set cell_area 0.0
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  }
}
set instances [llength $cells]
set summary [open $out/summary.rpt w]
puts $summary [format "%-28s %10d" instances $instances]
puts $summary [format "%-28s %10d" macros $macros]
puts $summary [format "%-28s %10d" buffers $buffers]
puts $summary [format "%-28s %10d" inverters $inverters]
puts $summary [format "%-28s %10d" ties $ties]
puts $summary [format "%-28s %10d" "logic cells (no buffers, ties)" [expr {$instances - $macros - $buffers - $ties}]]
foreach clock {clk_core clk_axi clk_pix} {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {![get_property $cell is_macro]} {
      incr flops
    }
  }
  puts $summary [format "%-28s %10d" "flops on $clock" $flops]
}
puts $summary [format "%-28s %10.1f" "standard-cell area (um2)" $cell_area]
close $summary
