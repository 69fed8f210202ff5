`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIX_PERIOD  = 10.101;
  localparam real RESET_START = 100.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real SETTLE      = 50.0;     // after the release, before outputs are judged
  localparam real RUN_LENGTH  = 3000.0;   // after the release

  // CLOCKS AND RESETS
  // Resets start unknown, like every register, until they are asserted.
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_pix_n;

  // PORTS
  logic        in_valid = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic [7:0]  in_frame = '0;
  logic        in_ready;
  logic [23:0] out_data;
  logic        out_de;
  logic        out_hsync;
  logic        out_vsync;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        fault_crc;
  logic        fault_frozen;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mizar_sdp dut (.*);

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD / 2.0);
      clk_pix = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 12;
  string  names [OUTPUTS] = '{"in_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                              "s_axi_rvalid", "out_de", "out_hsync", "out_vsync", "fault_crc", "fault_frozen",
                              "scan_out"};
  int     unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int     samples = 0;
  bit     judging = 0;

  function automatic bit [OUTPUTS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(fault_frozen), $isunknown(fault_crc), $isunknown(out_vsync),
            $isunknown(out_hsync), $isunknown(out_de), $isunknown(s_axi_rvalid), $isunknown(s_axi_arready),
            $isunknown(s_axi_bvalid), $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(in_ready)};
  endfunction

  // Every edge of clk_core and clk_pix samples the outputs as they were
  // before it; clk_axi edges fall on clk_core edges.
  task automatic sample();
    bit [OUTPUTS-1:0] now = unknown_now();
    samples++;
    for (int index = 0; index < OUTPUTS; index++)
      if (now[index]) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
  endtask

  always @(clk_core or clk_pix) if (judging) sample();

  initial begin : run
    foreach (unknown[index]) unknown[index] = 0;
    #(RESET_START - 1.0);
    $display("RESETX_START unknown %0d", $countones(unknown_now()));
    #1.0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_pix_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_pix_n = 1'b1;
    #(SETTLE);
    judging = 1;
    #(RUN_LENGTH - SETTLE);
    judging = 0;
    foreach (names[index])
      $display("RESETX_PORT %s unknown %0d first_ns %0.3f", names[index], unknown[index],
               unknown[index] != 0 ? first_unknown[index] : -1.0);
    $display("RESETX_RESULT samples %0d", samples);
    $finish;
  end

endmodule
