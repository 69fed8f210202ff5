module pipe_pop_check (
  input         clk,
  input         rst_n,
  input         pixel_valid,
  input  [23:0] pixel_data,
  input         pixel_sof,
  input         pixel_eol,
  input         pixel_pop,
  input  [31:0] gold_tt_pixel,
  input  [31:0] gate_tt_pixel,
  input         cover_fallback
);

  // Two telltale pixels that agree whenever the pipe pops one
  always @* assume (!pixel_pop || gold_tt_pixel == gate_tt_pixel);

  wire        gold_start, gate_start;
  wire [23:0] gold_pixel, gate_pixel;
  wire        gold_valid, gate_valid;
  wire [25:0] gold_data, gate_data;

  main_pipe gold (
    .clk (clk), .rst_n (rst_n), .pixel_valid (pixel_valid), .pixel_data (pixel_data), .pixel_sof (pixel_sof),
    .pixel_eol (pixel_eol), .pixel_pop (pixel_pop), .tt_pixel (gold_tt_pixel), .cover_fallback (cover_fallback),
    .out_start (gold_start), .out_pixel (gold_pixel), .fifo_wr_valid (gold_valid), .fifo_wr_data (gold_data)
  );

  main_pipe gate (
    .clk (clk), .rst_n (rst_n), .pixel_valid (pixel_valid), .pixel_data (pixel_data), .pixel_sof (pixel_sof),
    .pixel_eol (pixel_eol), .pixel_pop (pixel_pop), .tt_pixel (gate_tt_pixel), .cover_fallback (cover_fallback),
    .out_start (gate_start), .out_pixel (gate_pixel), .fifo_wr_valid (gate_valid), .fifo_wr_data (gate_data)
  );

  always @* begin
    assert (gold_start == gate_start);
    assert (gold_pixel == gate_pixel);
    assert (gold_valid == gate_valid);
    assert (gold_data == gate_data);
  end

endmodule
