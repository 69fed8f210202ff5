`timescale 1ns / 1ps

module scan_shift_tb;
  // Chain lengths come from scan_lengths_pkg, which the check writes from
  // the chain report of the netlist under test.
  import scan_lengths_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_SHIFTS = 200;

  // CLOCKS AND RESETS
  // Every clock runs at the shift period in phase; chains never mix clocks.
  logic shift_clock = 1'b0;
  logic clk_core;
  logic clk_axi;
  logic clk_pix;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic rst_pix_n = 1'b1;

  assign clk_core = shift_clock;
  assign clk_axi  = shift_clock;
  assign clk_pix  = shift_clock;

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
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mizar_sdp dut (.*);

  int shifts;
  int matched [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin : run
    int longest = 0;
    bit pattern [CHAINS][];
    foreach (LENGTHS[chain]) if (LENGTHS[chain] > longest) longest = LENGTHS[chain];
    shifts = longest + EXTRA_SHIFTS;

    // PATTERN
    // One 31-bit LFSR a chain, so that a chain one flop longer or shorter
    // than listed never lines up with its own pattern.
    foreach (LENGTHS[chain]) begin
      bit [30:0] state = 31'h1234567 ^ (31'(chain + 1) * 31'h9E3779B);
      pattern[chain] = new[shifts];
      for (int shift = 0; shift < shifts; shift++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][shift] = state[0];
      end
      matched[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Before rising edge k the bench drives bit k, so the sample taken
    // before edge k shows bit k - length.
    #(SHIFT_PERIOD / 4.0);
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      foreach (LENGTHS[chain]) begin
        int length = LENGTHS[chain];
        if (edge_index >= length) begin
          if (scan_out[chain] === pattern[chain][edge_index - length]) matched[chain]++;
          else begin
            if (wrong[chain] == 0) first_wrong[chain] = edge_index;
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(SHIFT_PERIOD / 4.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      shift_clock = 1'b0;
      #(SHIFT_PERIOD / 4.0);
    end

    foreach (LENGTHS[chain])
      $display("SCAN_CHAIN %0d length %0d matched %0d wrong %0d first_wrong %0d", chain, LENGTHS[chain],
               matched[chain], wrong[chain], first_wrong[chain]);
    $display("SCAN_RESULT chains %0d shifts %0d", CHAINS, shifts);
    $finish;
  end

endmodule
