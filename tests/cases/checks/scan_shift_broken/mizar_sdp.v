// Netlist of mizar_sdp's ports with two short chains, of which chain 1 leaves out its middle flop.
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
  wire [2:0] chain0_q;
  wire [2:0] chain1_q;

  sg13g2_tielo u_tie (.L_LO(tie_low));

  // CHAIN 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clk_core), .RESET_B(rst_core_n), .D(tie_low), .SCD(scan_in[0]), .SCE(scan_en),
                               .Q(chain0_q[0]));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk_core), .RESET_B(rst_core_n), .D(tie_low), .SCD(chain0_q[0]), .SCE(scan_en),
                               .Q(chain0_q[1]));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(clk_core), .RESET_B(rst_core_n), .D(tie_low), .SCD(chain0_q[1]), .SCE(scan_en),
                               .Q(chain0_q[2]));

  // CHAIN 1
  // The last flop takes its scan input from the first, so the chain is one
  // flop shorter than its listing.
  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(clk_axi), .RESET_B(rst_axi_n), .D(tie_low), .SCD(scan_in[1]), .SCE(scan_en),
                               .Q(chain1_q[0]));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clk_axi), .RESET_B(rst_axi_n), .D(tie_low), .SCD(chain1_q[0]), .SCE(scan_en),
                               .Q(chain1_q[1]));
  sg13g2_sdfrbpq_1 u_chain1_2 (.CLK(clk_axi), .RESET_B(rst_axi_n), .D(tie_low), .SCD(chain1_q[0]), .SCE(scan_en),
                               .Q(chain1_q[2]));

  sg13g2_buf_1 u_out0 (.A(chain0_q[2]), .X(scan_out[0]));
  sg13g2_buf_1 u_out1 (.A(chain1_q[2]), .X(scan_out[1]));

  assign in_ready = tie_low;
  assign out_data = {24{tie_low}};
  assign {out_de, out_hsync, out_vsync} = {3{tie_low}};
  assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} = {5{tie_low}};
  assign s_axi_bresp = {2{tie_low}};
  assign s_axi_rresp = {2{tie_low}};
  assign s_axi_rdata = {32{tie_low}};
  assign {fault_crc, fault_frozen} = {2{tie_low}};
  assign scan_out[11:2] = {10{tie_low}};

endmodule
