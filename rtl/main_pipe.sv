// Blend, fallback mux and output pixel register between the input stage and the FIFO.
module main_pipe (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,            // the core's srst_n

  // INPUT REGISTER
  input  logic        pixel_valid,
  input  logic [23:0] pixel_data,
  input  logic        pixel_sof,
  input  logic        pixel_eol,
  input  logic        pixel_pop,
  input  logic [31:0] tt_pixel,

  // REGION SIDE
  input  logic        cover_fallback,   // stage 2, combinational
  output logic        out_start,        // stage 4
  output logic [23:0] out_pixel,        // stage 4

  // FIFO WRITE SIDE
  output logic        fifo_wr_valid,
  output logic [25:0] fifo_wr_data
);

  // TELLTALE PIXEL
  // A pixel that takes nothing from the queue is transparent.
  logic [7:0] alpha;

  assign alpha = pixel_pop ? tt_pixel[31:24] : 8'd0;

  // BLEND
  logic [2:0][7:0] blended;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    blend u_blend (
      .clk        (clk),
      .alpha      (alpha),
      .main_value (pixel_data[8*c +: 8]),
      .tell_value (tt_pixel[8*c +: 8]),
      .result     (blended[c])
    );
  end

  // STAGES 2 AND 3
  logic [23:0] tell_rgb_2;
  logic [23:0] tell_rgb_3;
  logic        eol_2;
  logic        eol_3;
  logic        eol_4;
  logic [2:0]  fallback_select;   // one copy a channel
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        sof_2;
  logic        sof_3;
  logic        sof_4;

  always_ff @(posedge clk) begin
    tell_rgb_2 <= pixel_pop ? tt_pixel[23:0] : 24'd0;
    tell_rgb_3 <= tell_rgb_2;
    eol_2      <= pixel_eol;
    eol_3      <= eol_2;
    eol_4      <= eol_3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_select <= '0;
      valid_2         <= 1'b0;
      valid_3         <= 1'b0;
      valid_4         <= 1'b0;
      sof_2           <= 1'b0;
      sof_3           <= 1'b0;
      sof_4           <= 1'b0;
    end else begin
      fallback_select <= {3{cover_fallback}};
      valid_2         <= pixel_valid;
      valid_3         <= valid_2;
      valid_4         <= valid_3;
      sof_2           <= pixel_sof;
      sof_3           <= sof_2;
      sof_4           <= sof_3;
    end
  end

  // FALLBACK MUX
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      out_pixel[8*c +: 8] <= fallback_select[c] ? tell_rgb_3[8*c +: 8] : blended[c];
    end
  end

  assign out_start     = sof_4;
  assign fifo_wr_valid = valid_4;
  assign fifo_wr_data  = {eol_4, sof_4, out_pixel};

endmodule
