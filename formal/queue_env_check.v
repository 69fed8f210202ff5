module queue_env_check (
  input            clk,
  input            rst_in_n,
  input            in_valid,
  input  [23:0]    in_data,
  input            in_sof,
  input            in_eol,
  input  [7:0]     in_frame,
  input  [8:0]     fifo_free,
  input            pix_in_reset,
  input  [2117:0]  bus_bits,
  input            commit_req,
  input            commit_clean,
  input  [4:0]     tt_level
);

  wire        rst_n;
  wire        tt_restart;
  wire        pixel_pop;
  wire        pixel_skip_line;

  queue_env env (
    .clk             (clk),
    .rst_in_n        (rst_in_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sof          (in_sof),
    .in_eol          (in_eol),
    .in_frame        (in_frame),
    .fifo_free       (fifo_free),
    .pix_in_reset    (pix_in_reset),
    .bus_bits        (bus_bits),
    .commit_req      (commit_req),
    .commit_clean    (commit_clean),
    .tt_level        (tt_level),
    .rst_n           (rst_n),
    .tt_restart      (tt_restart),
    .tt_restart_at_2 (),
    .pixel_valid     (),
    .pixel_data      (),
    .pixel_sof       (),
    .pixel_eol       (),
    .pixel_pop       (pixel_pop),
    .pixel_skip_line (pixel_skip_line),
    .in_ready        ()
  );

  // RESET WINDOW, AS IN THE QUEUE CHECK
  reg  window_q = 1'b0;
  wire window = !rst_n || window_q;

  always @(posedge clk)
    window_q <= window && !(tt_restart && rst_n);

  always @* assert (!window || (!pixel_pop && !pixel_skip_line));

endmodule
