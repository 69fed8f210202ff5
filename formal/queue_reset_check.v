module queue_reset_check (
  input            clk,
  input            rst_n,
  input            restart,
  input            restart_at_2,
  input            tt_pop,
  input            tt_skip_line,
  input            fill_done,
  input  [87:0]    w_x0,
  input  [87:0]    w_last,
  input  [71:0]    w_step,
  input  [47:0]    w_tmax,
  input  [47:0]    w_n,
  input  [23:0]    w_k,
  input  [255:0]   w_first0,
  input  [255:0]   w_first1,
  input  [3:0]     w_count,
  input  [10:0]    w_width_m1,
  input            w_line0,
  input  [31:0]    lb_dout0,
  input  [31:0]    lb_dout1
);

  // RESET WINDOW
  // From a core reset to the first restart after it; the restart only counts with the reset released.
  reg  window_q = 1'b0;
  wire window = !rst_n || window_q;

  always @(posedge clk)
    window_q <= window && !(restart && rst_n);

  // No pop and no line skip in the window, as the input stage guarantees.
  always @* assume (!window || (!tt_pop && !tt_skip_line));

  wire [31:0] gold_pixel, gate_pixel;
  wire [4:0]  gold_level, gate_level;
  wire        gold_swap, gate_swap;
  wire        gold_rbuf, gate_rbuf;
  wire        gold_lb_rd, gate_lb_rd;
  wire [8:0]  gold_lb_raddr, gate_lb_raddr;
  wire [3:0]  gold_pointer, gate_pointer;
  wire        gold_discard, gate_discard;

  queue_scope gold (
    .clk (clk), .rst_n (rst_n), .restart (restart), .restart_at_2 (restart_at_2),
    .tt_pop (tt_pop), .tt_skip_line (tt_skip_line), .fill_done (fill_done),
    .w_x0 (w_x0), .w_last (w_last), .w_step (w_step), .w_tmax (w_tmax), .w_n (w_n), .w_k (w_k),
    .w_first0 (w_first0), .w_first1 (w_first1), .w_count (w_count), .w_width_m1 (w_width_m1),
    .w_line0 (w_line0), .lb_dout0 (lb_dout0), .lb_dout1 (lb_dout1), .tt_pixel (gold_pixel),
    .tt_level (gold_level), .swap (gold_swap), .rbuf (gold_rbuf), .lb_rd (gold_lb_rd), .lb_raddr (gold_lb_raddr),
    .read_pointer (gold_pointer), .discard (gold_discard)
  );

  queue_scope_gate gate (
    .clk (clk), .rst_n (rst_n), .restart (restart), .restart_at_2 (restart_at_2),
    .tt_pop (tt_pop), .tt_skip_line (tt_skip_line), .fill_done (fill_done),
    .w_x0 (w_x0), .w_last (w_last), .w_step (w_step), .w_tmax (w_tmax), .w_n (w_n), .w_k (w_k),
    .w_first0 (w_first0), .w_first1 (w_first1), .w_count (w_count), .w_width_m1 (w_width_m1),
    .w_line0 (w_line0), .lb_dout0 (lb_dout0), .lb_dout1 (lb_dout1), .tt_pixel (gate_pixel),
    .tt_level (gate_level), .swap (gate_swap), .rbuf (gate_rbuf), .lb_rd (gate_lb_rd), .lb_raddr (gate_lb_raddr),
    .read_pointer (gate_pointer), .discard (gate_discard)
  );

  // OUTPUTS AGREE IN EVERY CYCLE
  // The pipe reads the telltale pixel only with a pop.
  always @* begin
    assert (gold_level == gate_level);
    assert (gold_swap == gate_swap);
    assert (gold_rbuf == gate_rbuf);
    assert (gold_lb_rd == gate_lb_rd);
    assert (gold_lb_raddr == gate_lb_raddr);
    assert (!tt_pop || gold_pixel == gate_pixel);
  end

  // LEMMAS
  always @* begin
    assert (window || gold_pointer == gate_pointer);
    assert (!window || (!gold_discard && !gate_discard));
  end

endmodule
