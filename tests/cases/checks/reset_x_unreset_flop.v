// Netlist of mizar_sdp's ports whose in_ready comes from a flop without a reset, for the reset check's bad run.
module mizar_sdp(clk_core, clk_axi, clk_pix, rst_core_n, rst_axi_n, rst_pix_n, in_valid, in_data,
    in_sof, in_eol, in_frame, in_ready, out_data, out_de, out_hsync, out_vsync,
    s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid,
    s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata,
    s_axi_rresp, fault_crc, fault_frozen, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_axi;
  input clk_pix;
  input rst_core_n;
  input rst_axi_n;
  input rst_pix_n;
  input in_valid;
  input [23:0] in_data;
  input in_sof;
  input in_eol;
  input [7:0] in_frame;
  output in_ready;
  output [23:0] out_data;
  output out_de;
  output out_hsync;
  output out_vsync;
  input s_axi_awvalid;
  output s_axi_awready;
  input [15:0] s_axi_awaddr;
  input s_axi_wvalid;
  output s_axi_wready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_bvalid;
  input s_axi_bready;
  output [1:0] s_axi_bresp;
  input s_axi_arvalid;
  output s_axi_arready;
  input [15:0] s_axi_araddr;
  output s_axi_rvalid;
  input s_axi_rready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output fault_crc;
  output fault_frozen;
  input scan_en;
  input scan_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;

  wire tie_low;
  wire ready_q;
  wire ready_q_n;

  sg13g2_tielo u_tie (.L_LO(tie_low));

  // The flop holds its own value and its reset pin is tied off, so it keeps
  // the value it started with.
  sg13g2_dfrbp_1 u_ready (.CLK(clk_core), .D(ready_q), .RESET_B(1'b1), .Q(ready_q), .Q_N(ready_q_n));

  assign in_ready = ready_q;
  assign out_data = {24{tie_low}};
  assign {out_de, out_hsync, out_vsync} = {3{tie_low}};
  assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} = {5{tie_low}};
  assign s_axi_bresp = {2{tie_low}};
  assign s_axi_rresp = {2{tie_low}};
  assign s_axi_rdata = {32{tie_low}};
  assign {fault_crc, fault_frozen} = {2{tie_low}};
  assign scan_out = {12{tie_low}};

endmodule
