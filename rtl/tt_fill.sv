// Vertical blend of two palette colours per texel into the line buffer being filled.
module tt_fill (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  srst_n,
  input  logic                  restart,
  input  logic [31:0]           pal_dout,
  output logic [31:0]           pal_q,
  input  logic                  tex_go,
  input  logic [5:0]            tex_c,
  input  logic [2:0]            tex_k,
  input  logic [2:0]            tex_slot,
  input  logic [7:0]            tex_fv,
  input  logic                  tex_single,
  output logic                  busy,
  output logic                  lb_we,
  output logic [8:0]            lb_addr,
  output logic [31:0]           lb_wdata,
  output logic [7:0][31:0]      w_first0,
  output logic [7:0][31:0]      w_first1
);

  typedef struct packed {
    logic [5:0] c;
    logic [2:0] k;
    logic [2:0] slot;
    logic [7:0] fv;
    logic       single;
  } tag_t;

  logic [4:1]            valid;
  tag_t [4:1]            tag;
  logic [31:0]           upper;      // colour of row r
  logic [31:0]           base2;
  logic [31:0]           base3;
  logic [3:0][8:0]       diff;
  logic [3:0][15:0]      prod;
  logic [31:0]           blend;
  logic                  write;
  logic [5:0]            write_c;
  logic [2:0]            write_slot;
  logic                  write_single;

  // PALETTE CAPTURE
  always_ff @(posedge clk) begin
    pal_q <= pal_dout;
  end

  // TAG PIPE
  // write is the line buffers' write enable, so the pipe clears synchronously.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid <= 4'd0;
      write <= 1'b0;
    end else if (restart) begin
      valid <= 4'd0;
      write <= 1'b0;
    end else begin
      valid <= {valid[3:1], tex_go};
      write <= valid[4];
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= '{c: tex_c, k: tex_k, slot: tex_slot, fv: tex_fv, single: tex_single};
    tag[4:2] <= tag[3:1];
  end

  // BLEND
  always_ff @(posedge clk) begin
    upper <= pal_q;
    for (int ch = 0; ch < 4; ch++) begin
      diff[ch] <= {1'b0, pal_q[8*ch +: 8]} - {1'b0, upper[8*ch +: 8]};
      prod[ch] <= 16'($signed(diff[ch]) * $signed({1'b0, tag[3].fv}));
    end
    base2 <= upper;
    base3 <= base2;
  end

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      blend[8*ch +: 8] = base3[8*ch +: 8] + 8'((prod[ch] + 16'd128) >> 8);
    end
  end

  // LINE BUFFER WRITE
  always_ff @(posedge clk) begin
    lb_addr <= {tag[4].k, tag[4].c};
    lb_wdata <= blend;
    write_c <= tag[4].c;
    write_slot <= tag[4].slot;
    write_single <= tag[4].single;
  end

  assign lb_we = write;

  // FIRST TEXELS
  // Each slot is a word of its own, so every word gets its own gate on its select.
  localparam int FIRST0_SLICE = 8;
  localparam int FIRST1_SLICE = 8;

  logic [7:0] first0_load;
  logic [7:0] first1_load;

  for (genvar w = 0; w < 8; w++) begin : g_first0_word
    assign first0_load[w] = write && (write_c == 6'd0) && (write_slot == 3'(w));

    for (genvar s = 0; s < (32 + FIRST0_SLICE - 1) / FIRST0_SLICE; s++) begin : g_slice
      localparam int LO = s * FIRST0_SLICE;
      localparam int HI = ((LO + FIRST0_SLICE < 32) ? LO + FIRST0_SLICE : 32) - 1;
      logic gclk;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (first0_load[w]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        w_first0[w][HI:LO] <= lb_wdata[HI:LO];
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_first1_word
    assign first1_load[w] = write && ((write_c == 6'd1) || write_single) && (write_slot == 3'(w));

    for (genvar s = 0; s < (32 + FIRST1_SLICE - 1) / FIRST1_SLICE; s++) begin : g_slice
      localparam int LO = s * FIRST1_SLICE;
      localparam int HI = ((LO + FIRST1_SLICE < 32) ? LO + FIRST1_SLICE : 32) - 1;
      logic gclk;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (first1_load[w]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        w_first1[w][HI:LO] <= lb_wdata[HI:LO];
      end
    end
  end

  assign busy = (|valid) || write;

endmodule
