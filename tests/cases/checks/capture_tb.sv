`timescale 1ns / 1ps

module capture_tb;
  // The chosen flops, their chain places and the forces on their gates'
  // GATE nets and their D nets come from the check.
  import capture_targets_pkg::*;

  localparam real PERIOD = 40.0;

  // CLOCKS AND TEST PORTS
  logic test_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [11:0] scan_in = '0;

  mizar_sdp dut (
    .clk_core(test_clock), .clk_axi(test_clock), .clk_pix(test_clock),
    .rst_core_n(1'b1), .rst_axi_n(1'b1), .rst_pix_n(1'b1),
    .scan_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(),
    .in_valid(1'b0), .in_data(24'h0), .in_sof(1'b0), .in_eol(1'b0), .in_frame(8'h0), .in_ready(),
    .out_data(), .out_de(), .out_hsync(), .out_vsync(), .fault_crc(), .fault_frozen(),
    .s_axi_awvalid(1'b0), .s_axi_awaddr(16'h0), .s_axi_awready(),
    .s_axi_wvalid(1'b0), .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0), .s_axi_wready(),
    .s_axi_bready(1'b0), .s_axi_bvalid(), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_araddr(16'h0), .s_axi_arready(),
    .s_axi_rready(1'b0), .s_axi_rvalid(), .s_axi_rdata(), .s_axi_rresp());

  // FORCES
  logic forcing = 1'b0;
  logic [FLOPS-1:0] gate_value = '0;
  logic [FLOPS-1:0] data_value = '0;
  logic [FLOPS-1:0] flop_value;

  capture_forces forces (.forcing, .gate_value, .data_value, .flop_value);

  // Inputs change in the middle of the low phase, while each gate's latch is
  // open, so the latch passes a new GATE value before the next rising edge.
  task automatic pulse();
    #(PERIOD / 4.0);
    test_clock = 1'b1;
    #(PERIOD / 2.0);
    test_clock = 1'b0;
    #(PERIOD / 4.0);
  endtask

  initial begin : run
    int shifts = 0;
    foreach (POSITION[flop]) if (POSITION[flop] + 1 > shifts) shifts = POSITION[flop] + 1;

    for (int round = 0; round < ROUNDS; round++) begin
      logic [FLOPS-1:0] start;
      logic [FLOPS-1:0] shifted;
      logic [FLOPS-1:0] held;

      // SHIFT
      // The bit driven before edge k lands at position shifts - 1 - k.
      for (int flop = 0; flop < FLOPS; flop++) start[flop] = 1'(round ^ (flop & 1));
      scan_en = 1'b1;
      for (int edge_index = 0; edge_index < shifts; edge_index++) begin
        scan_in = '0;
        foreach (POSITION[flop])
          if (POSITION[flop] == shifts - 1 - edge_index) scan_in[CHAIN[flop]] = start[flop];
        pulse();
      end
      shifted = flop_value;

      // CAPTURE, ENABLE LOW
      scan_en = 1'b0;
      gate_value = '0;
      data_value = ~shifted;
      forcing = 1'b1;
      pulse();
      held = flop_value;

      // CAPTURE, ENABLE HIGH
      gate_value = '1;
      pulse();
      forcing = 1'b0;

      for (int flop = 0; flop < FLOPS; flop++)
        $display("CAPTURE round %0d flop %0d start %b shifted %b hold %b load %b", round, flop, start[flop],
                 shifted[flop], held[flop], flop_value[flop]);
    end
    $finish;
  end

endmodule
