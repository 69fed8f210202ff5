// Two-port 256x32 SRAM whose write port is three cycles late, for the latency check's bad run.
module sram_tp_256x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  localparam int DELAY = 3;

  logic [DELAY-1:0]       late_enable;
  logic [DELAY-1:0][7:0]  late_addr;
  logic [DELAY-1:0][31:0] late_data;
  logic [31:0]            unused_a_dout;

  always_ff @(posedge write_clk) begin
    late_enable <= {late_enable[DELAY-2:0], write_enable};
    late_addr   <= {late_addr[DELAY-2:0], write_addr};
    late_data   <= {late_data[DELAY-2:0], write_data};
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (late_enable[DELAY-1] === 1'b1),
    .A_WEN       (late_enable[DELAY-1] === 1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (late_addr[DELAY-1]),
    .A_DIN       (late_data[DELAY-1]),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'b0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'b0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

endmodule
