// COUNTER AGAINST ITS OWN RULE
// The counter must hold in every cycle the value that its rule asked for in the cycle before, and
// stay at or below its bound. Both probes are widened, and a narrower counter fails the first term.
// The lemmas go into the same assertion, because the engines prove each assertion on its own and
// would not take one as a lemma for another.
module counter_watch #(parameter LIMIT = 0) (
  input         clk,
  input         rst_n,
  input  [15:0] value,
  input  [15:0] value_next,
  input         lemmas
);

  reg        armed = 1'b0;
  reg [15:0] expected = 16'd0;

  always @(posedge clk) begin
    armed    <= rst_n;
    expected <= value_next;
  end

  always @* if (rst_n) assert ((!armed || value == expected) && value <= LIMIT && lemmas);

endmodule

// INPUT STAGE
// The inputs are undriven wires, which the flow turns into free inputs. The counter is watched from
// the first reset on, so that the start state is the reset state.
module input_bound #(parameter COUNTER = "", parameter LIMIT = 0, parameter STEADY = 0) (
  input clk
);

  wire        rst_n;
  wire        in_valid;
  wire        in_sof;
  wire        in_eol;
  wire [10:0] width_in;
  wire [9:0]  height_in;
  wire [8:0]  fifo_free;
  wire [4:0]  tt_level;
  wire        pix_in_reset;
  wire        boot_busy;
  wire        boot_desc;
  wire [15:0] hold, hold_next;
  wire [15:0] next_x, next_x_next;

  reg         reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n) reset_seen <= 1'b1;

  // FRAME SIZE
  // A steady frame size is taken during the reset and kept, within the range that FRAME_SIZE allows.
  reg  [10:0] width_held = 11'd0;
  reg  [9:0]  height_held = 10'd0;
  wire [10:0] width = STEADY ? width_held : width_in;
  wire [9:0]  height = STEADY ? height_held : height_in;

  always @(posedge clk)
    if (!rst_n) begin
      width_held  <= width_in;
      height_held <= height_in;
    end

  always @* if (STEADY && reset_seen) assume (width >= 11'd16 && height >= 10'd2);

  input_bounds scope (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_sof (in_sof), .in_eol (in_eol), .width (width),
    .height (height), .fifo_free (fifo_free), .tt_level (tt_level), .pix_in_reset (pix_in_reset),
    .boot_busy (boot_busy), .boot_desc (boot_desc), .hold (hold), .hold_next (hold_next), .next_x (next_x),
    .next_x_next (next_x_next)
  );

  wire [15:0] value      = COUNTER == "hold" ? hold : next_x;
  wire [15:0] value_next = COUNTER == "hold" ? hold_next : next_x_next;

  counter_watch #(.LIMIT (LIMIT)) watch (
    .clk (clk), .rst_n (rst_n && reset_seen), .value (value), .value_next (value_next), .lemmas (1'b1)
  );

endmodule

// SCALER IN ITS ENVIRONMENT
// Each lemma group is taken where the counter's proof needs it.
module scaler_bound #(
  parameter COUNTER = "",
  parameter LIMIT   = 0,
  parameter CREDIT  = 0,
  parameter EOLS    = 0,
  parameter RESTART = 0,
  parameter TEXEL   = 0
) (
  input clk
);

  wire           rst_in_n;
  wire           in_valid;
  wire           in_sof;
  wire           in_eol;
  wire [8:0]     fifo_free;
  wire           pix_in_reset;
  wire [2117:0]  bus_bits;
  wire           commit_req;
  wire           commit_clean;
  wire           fill_done;
  wire [87:0]    w_x0;
  wire [87:0]    w_last;
  wire [71:0]    w_step;
  wire [47:0]    w_tmax;
  wire [47:0]    w_n;
  wire [23:0]    w_k;
  wire [3:0]     w_count;
  wire [10:0]    w_width_m1;
  wire           w_line0;
  wire           rst_n;
  wire [15:0]    cut, cut_next, drop, drop_next, passes, passes_next, eol_count, eol_count_next;
  wire [15:0]    q_count, q_count_next, occ, occ_next, tf_count, tf_count_next, tf_occ, tf_occ_next;
  wire [15:0]    drain, drain_next;
  wire [6:0]     credit_facts;
  wire [1:0]     eol_facts;
  wire [3:0]     restart_facts;
  wire [1:0]     texel_facts;

  scaler_bounds scope (
    .clk (clk), .rst_in_n (rst_in_n), .in_valid (in_valid), .in_sof (in_sof), .in_eol (in_eol),
    .fifo_free (fifo_free), .pix_in_reset (pix_in_reset), .bus_bits (bus_bits), .commit_req (commit_req),
    .commit_clean (commit_clean), .fill_done (fill_done), .w_x0 (w_x0), .w_last (w_last), .w_step (w_step),
    .w_tmax (w_tmax), .w_n (w_n), .w_k (w_k), .w_count (w_count), .w_width_m1 (w_width_m1),
    .w_line0 (w_line0), .rst_n (rst_n), .cut (cut), .cut_next (cut_next), .drop (drop), .drop_next (drop_next),
    .passes (passes), .passes_next (passes_next), .eol_count (eol_count), .eol_count_next (eol_count_next),
    .q_count (q_count), .q_count_next (q_count_next), .occ (occ), .occ_next (occ_next), .tf_count (tf_count),
    .tf_count_next (tf_count_next), .tf_occ (tf_occ), .tf_occ_next (tf_occ_next), .drain (drain),
    .drain_next (drain_next), .credit_facts (credit_facts), .eol_facts (eol_facts),
    .restart_facts (restart_facts), .texel_facts (texel_facts)
  );

  wire [15:0] value      = COUNTER == "cut"       ? cut
                         : COUNTER == "drop"      ? drop
                         : COUNTER == "passes"    ? passes
                         : COUNTER == "eol_count" ? eol_count
                         : COUNTER == "q_count"   ? q_count
                         : COUNTER == "occ"       ? occ
                         : COUNTER == "tf_count"  ? tf_count
                         : COUNTER == "tf_occ"    ? tf_occ
                         : drain;
  wire [15:0] value_next = COUNTER == "cut"       ? cut_next
                         : COUNTER == "drop"      ? drop_next
                         : COUNTER == "passes"    ? passes_next
                         : COUNTER == "eol_count" ? eol_count_next
                         : COUNTER == "q_count"   ? q_count_next
                         : COUNTER == "occ"       ? occ_next
                         : COUNTER == "tf_count"  ? tf_count_next
                         : COUNTER == "tf_occ"    ? tf_occ_next
                         : drain_next;

  wire lemmas = (!CREDIT || &credit_facts) && (!EOLS || &eol_facts) && (!RESTART || &restart_facts)
             && (!TEXEL || &texel_facts);

  counter_watch #(.LIMIT (LIMIT)) watch (
    .clk (clk), .rst_n (rst_n), .value (value), .value_next (value_next), .lemmas (lemmas)
  );

endmodule

// ONE TOP A COUNTER
module bound_hold (input clk);
  input_bound #(.COUNTER ("hold"), .LIMIT (3)) check (.clk (clk));
endmodule

module bound_next_x (input clk);
  input_bound #(.COUNTER ("next_x"), .LIMIT (2047), .STEADY (1)) check (.clk (clk));
endmodule

module bound_cut (input clk);
  scaler_bound #(.COUNTER ("cut"), .LIMIT (2), .CREDIT (1), .RESTART (1)) check (.clk (clk));
endmodule

module bound_drop (input clk);
  scaler_bound #(.COUNTER ("drop"), .LIMIT (3), .CREDIT (1), .RESTART (1)) check (.clk (clk));
endmodule

module bound_passes (input clk);
  scaler_bound #(.COUNTER ("passes"), .LIMIT (2)) check (.clk (clk));
endmodule

module bound_eol_count (input clk);
  scaler_bound #(.COUNTER ("eol_count"), .LIMIT (16), .CREDIT (1), .EOLS (1)) check (.clk (clk));
endmodule

module bound_q_count (input clk);
  scaler_bound #(.COUNTER ("q_count"), .LIMIT (16), .CREDIT (1)) check (.clk (clk));
endmodule

module bound_occ (input clk);
  scaler_bound #(.COUNTER ("occ"), .LIMIT (16), .CREDIT (1)) check (.clk (clk));
endmodule

module bound_tf_count (input clk);
  scaler_bound #(.COUNTER ("tf_count"), .LIMIT (8), .TEXEL (1)) check (.clk (clk));
endmodule

module bound_tf_occ (input clk);
  scaler_bound #(.COUNTER ("tf_occ"), .LIMIT (8), .TEXEL (1)) check (.clk (clk));
endmodule

module bound_drain (input clk);
  scaler_bound #(.COUNTER ("drain"), .LIMIT (63)) check (.clk (clk));
endmodule
