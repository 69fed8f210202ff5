# CLOCKS
# The tester runs every clock at 40 ns on aligned edges, in shift and in
# capture, so the three are timed as one system in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# With scan_mode high each reset comes straight from its port. scan_en is
# left free, so that this mode times the shift cycle (scan_en high, every
# clock gate open) and the capture cycle (scan_en low, each gate on its
# enable) alike, on every clock at 40 ns from aligned edges. A flow may set
# shift_only to hold scan_en high, as release 1.2's layout was built.
set_case_analysis 1 [get_ports scan_mode]
if {[info exists ::shift_only] && $::shift_only} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axi clk_pix}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CLK_CORE: WEST PIXEL INPUT, FAULTS, RESET AND SCAN
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_data[*] in_sof in_eol in_frame[*] rst_core_n
                            scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {in_ready fault_crc fault_frozen scan_out[*]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CLK_AXI: AXI4-LITE SLAVE AND RESET
set axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready rst_axi_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# CLK_PIX: EAST PIXEL OUTPUT AND RESET
set pix [at_mean_arrival clk_pix]
set_input_delay {*}$pix -max 16.0 [get_ports rst_pix_n]
set_input_delay {*}$pix -min 0.0 [get_ports rst_pix_n]
set east_outputs [get_ports {out_data[*] out_de out_hsync out_vsync}]
set_output_delay {*}$pix -max 16.0 $east_outputs
set_output_delay {*}$pix -min 0.0 $east_outputs
