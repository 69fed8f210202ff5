# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_axi is clk_core divided by two in the SoC and arrives on its own port
# with rising edges aligned, so both are timed as one system. Its period is
# written as 16.666 ns, exactly twice clk_core's, because with 16.667 the
# timer finds edges 1 ps apart over the common period.
create_clock -name clk_axi -period 16.666 [get_ports clk_axi]
set_clock_uncertainty -setup 0.5 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# Paths between clk_core and clk_axi also carry the 100 ps skew that chip
# integration allows between the two ports.
set_clock_uncertainty -setup 0.60 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_axi] -to [get_clocks clk_core]

create_clock -name clk_pix -period 10.101 [get_ports clk_pix]
set_clock_uncertainty -setup 0.303 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the scan muxes select functional data, clock gates follow
# their enables and resets pass through their synchronizers. A flow may set
# scan_ports_free to leave both ports free, so that shift paths get hold
# repair too.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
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

# CLK_CORE: WEST PIXEL INPUT
set core [at_mean_arrival clk_core]
set west_inputs [get_ports {in_valid in_data[*] in_sof in_eol in_frame[*]}]
set_input_delay {*}$core -max 5.4 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 5.4 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# CLK_CORE: FAULTS
set_output_delay {*}$core -max 4.2 [get_ports {fault_crc fault_frozen}]
set_output_delay {*}$core -min 0.0 [get_ports {fault_crc fault_frozen}]

# CLK_CORE: SCAN
# The chains carry data only in shift mode, which its own constraints time.
# Here scan_en is held low, and the ports are timed on clk_core with 1 ns
# outside the block, which the first and last flop of each chain meet directly.
set_input_delay {*}$core -max 1.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 1.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# CLK_AXI: AXI4-LITE SLAVE
set axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 7.5 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.5 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# CLK_PIX: EAST PIXEL OUTPUT
set pix [at_mean_arrival clk_pix]
set east_outputs [get_ports {out_data[*] out_de out_hsync out_vsync}]
set_output_delay {*}$pix -max 4.0 $east_outputs
set_output_delay {*}$pix -min 0.0 $east_outputs

# CROSSINGS
# clk_pix is asynchronous to clk_core and clk_axi. Its crossings pass Gray
# pointers and levels through two-flop synchronizers, so each keeps a bound of
# the smaller period involved, and only its hold check is dropped.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay 10.101 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_pix]
set_max_delay 10.101 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_axi]

# RESETS
# Reset assertion is asynchronous and release is synchronized in the reset's
# own domain, so each reset port is bounded by its domain's period to the
# synchronizer and clear pins, and has no hold or removal check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
set_max_delay 10.101 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

