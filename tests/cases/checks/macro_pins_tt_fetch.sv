// Descriptor walk of each telltale line fill, icon row fetch and palette lookup sequence.
module tt_fetch (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    srst_n,
  input  logic                    restart,
  input  logic                    desc_load,
  input  sdp_pkg::window_t [7:0]  desc,
  input  logic [10:0]             frame_width,
  input  logic [9:0]              frame_height,
  input  logic                    swap,
  input  logic                    fill_busy,
  output logic                    fill_done,
  output logic                    overlap,
  input  logic [255:0]            icon_dout,
  output logic                    icon_rd,
  output logic                    icon_hold,
  output logic [8:0]              icon_addr,
  output logic [255:0]            icon_q,
  output logic                    pal_rd,
  output logic [7:0]              pal_addr,
  output logic                    tex_go,
  output logic [5:0]              tex_c,
  output logic [2:0]              tex_k,
  output logic [2:0]              tex_slot,
  output logic [7:0]              tex_fv,
  output logic                    tex_single,
  output logic [7:0][10:0]        w_x0,
  output logic [7:0][10:0]        w_last,
  output logic [7:0][8:0]         w_step,
  output logic [7:0][5:0]         w_tmax,
  output logic [7:0][5:0]         w_n,
  output logic [7:0][2:0]         w_k,
  output logic [3:0]              w_count,
  output logic [10:0]             w_width_m1,
  output logic                    w_line0
);

  typedef enum logic [3:0] {
    IDLE,
    COVER,
    OVERLAP,
    SETUP_A,
    SETUP_B,
    SETUP_C,
    ROW_R,
    ROW_R2,
    ROW_WAIT,
    LOOP,
    FINISH
  } state_t;

  localparam state_t STATE_RESET = IDLE;

  state_t                  state;
  sdp_pkg::window_t [7:0]  win;
  logic                    loaded;     // a descriptor set was taken since reset
  logic                    set_ready;  // set for line 0 not yet used
  logic                    set_load;
  logic                    frame_busy; // fills of the set's frame under way
  logic [10:0]             width_m1;
  logic [9:0]              height_m1;
  logic [9:0]              line;
  logic [2:0]              k;
  logic [7:0]              covered;
  logic [7:0]              visible;
  logic [7:0][7:0]         yoff;
  logic [7:0][11:0]        xl;         // last x of each window, unclipped
  logic [10:0]             test_x0;    // window under the overlap test
  logic [11:0]             test_xl;

  // current window
  logic [10:0]             cw_x0;
  logic [8:0]              cw_step;
  logic [8:0]              cw_base;
  logic [3:0]              cw_pal;
  logic [6:0]              cw_srch_m1;
  logic [5:0]              cw_tmax;
  logic [10:0]             cw_last;
  logic [2:0]              cw_slot;
  logic [7:0]              operand;
  logic [16:0]             product;
  logic [6:0]              row;
  logic [6:0]              row2;
  logic [8:0]              row2_addr;
  logic [7:0]              fv;
  logic [5:0]              col;
  logic                    phase;
  logic [255:0]            row_a;

  // WALK TERMS
  logic [7:0]              covered_d;
  logic [7:0][7:0]         yoff_d;
  logic [7:0][11:0]        xl_d;
  logic [10:0]             x0_k;
  logic [11:0]             xl_k;
  logic [7:0]              hit;
  logic                    blocked;
  logic [7:0]              left_of_k;
  logic [2:0]              rank;
  logic [3:0]              visible_count;
  logic [10:0]             last_d;
  logic [8:0]              v_row;
  logic                    row_below;
  logic [8:0]              h_texel;
  logic [5:0]              n_d;
  logic                    start;
  logic                    loop_end;
  logic                    last_window;
  logic                    finish_line;  // line done and its fill drained
  state_t                  state_d;
  logic [9:0]              line_d;
  logic [5:0]              col_d;
  logic [7:0]              visible_d;
  logic [10:0]             width_m1_d;
  logic [9:0]              height_m1_d;

  // GATE ENABLES
  logic                    state_step;
  logic                    line_step;
  logic                    col_step;
  logic                    covered_load;
  logic                    visible_load;
  logic                    walk_load;
  logic                    test_load;
  logic                    window_setup;
  logic                    operand_load;
  logic                    product_load;
  logic                    row_load;
  logic                    row_read;
  logic                    row_a_load;
  logic [7:0]              field_load;   // one per window slot
  logic                    count_load;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [10:0] dy;
      logic [7:0]  dst_h;
      logic [7:0]  dst_w;
      dy = {1'b0, line} - {1'b0, win[i].y0};
      dst_h = (win[i].dst_h == 8'd0) ? 8'd128 : win[i].dst_h;
      dst_w = (win[i].dst_w == 8'd0) ? 8'd128 : win[i].dst_w;
      covered_d[i] = loaded && win[i].enable && !dy[10] && (dy[9:8] == 2'd0) && (dy[7:0] < dst_h);
      yoff_d[i] = dy[7:0];
      xl_d[i] = {1'b0, win[i].x0} + {4'd0, dst_w} - 12'd1;
    end
  end

  assign x0_k = win[k].x0;
  assign xl_k = xl[k];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hit[i] = covered[i] && (i < k) && ({1'b0, win[i].x0} <= test_xl) && ({1'b0, test_x0} <= xl[i]);
      left_of_k[i] = visible[i] && (win[i].x0 < cw_x0);
    end
  end

  assign blocked = |hit;

  always_comb begin
    rank = 3'd0;
    for (int i = 0; i < 8; i++) begin
      rank = rank + {2'd0, left_of_k[i]};
    end
  end

  always_comb begin
    visible_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      visible_count = visible_count + {3'd0, visible[i]};
    end
  end

  assign last_d = (xl_k > {1'b0, width_m1}) ? width_m1 : xl_k[10:0];

  // VERTICAL ROWS AND HORIZONTAL EXTENT
  assign v_row = product[16:8];
  assign row_below = v_row < {2'd0, cw_srch_m1};
  assign h_texel = product[16:8];
  assign n_d = (cw_tmax == 6'd0) ? 6'd0 : ((h_texel < {3'd0, cw_tmax}) ? h_texel[5:0] : (cw_tmax - 6'd1));

  assign start = (state == IDLE) && !fill_done && ((line != 10'd0) || set_ready);

  // A sample point can come while the last line of its own frame is still being filled, and a second one right
  // after a restart, so the fetch follows the staged set only between the last fill of a frame and the first of
  // the next. A restart takes it at once, before a sample point right after it can stage the next frame's set.
  assign set_load = !srst_n || restart || !frame_busy;
  assign loop_end = (state == LOOP) && phase && (col == cw_tmax);
  assign last_window = (k == 3'd7);
  assign finish_line = (state == FINISH) && !fill_busy;

  // Top bit of slice s of a gated group of n flops
  function automatic int slice_top(int s, int slice, int n);
    return ((s + 1) * slice < n) ? (s + 1) * slice - 1 : n - 1;
  endfunction

  // SEQUENCE
  // The state's gate stays shut in IDLE, LOOP and FINISH until the state moves on, so those arms name only the
  // state that follows.
  always_comb begin
    if (restart) begin
      state_d = IDLE;
    end else begin
      case (state)
        IDLE:     state_d = COVER;
        COVER:    state_d = OVERLAP;
        OVERLAP:  state_d = last_window ? SETUP_A : OVERLAP;
        SETUP_A: begin
          if (visible[k]) begin
            state_d = SETUP_B;
          end else if (last_window) begin
            state_d = FINISH;
          end else begin
            state_d = SETUP_A;
          end
        end
        SETUP_B:  state_d = SETUP_C;
        SETUP_C:  state_d = ROW_R;
        ROW_R:    state_d = ROW_R2;
        ROW_R2:   state_d = ROW_WAIT;
        ROW_WAIT: state_d = LOOP;
        LOOP:     state_d = last_window ? FINISH : SETUP_A;
        FINISH:   state_d = IDLE;
        default:  state_d = IDLE;
      endcase
    end
  end

  assign line_d = (restart || (line == height_m1)) ? 10'd0 : line + 10'd1;
  assign col_d = (state == ROW_WAIT) ? 6'd0 : col + 6'd1;

  always_comb begin
    visible_d = visible;
    visible_d[k] = covered[k] && !blocked && (test_x0 <= width_m1);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      loaded <= 1'b0;
      set_ready <= 1'b0;
      frame_busy <= 1'b0;
      k <= 3'd0;
      fill_done <= 1'b0;
      overlap <= 1'b0;
      phase <= 1'b0;
    end else begin
      overlap <= 1'b0;

      if (desc_load) begin
        loaded <= 1'b1;
        set_ready <= 1'b1;
      end else if (start && (line == 10'd0)) begin
        set_ready <= 1'b0;
      end

      if (restart) begin
        frame_busy <= 1'b1;
      end else if ((state == IDLE) && (line == 10'd0)) begin
        if (fill_done) begin
          frame_busy <= 1'b0;
        end else if (set_ready) begin
          frame_busy <= 1'b1;
        end
      end

      if (swap) begin
        fill_done <= 1'b0;
      end

      if (restart) begin
        k <= 3'd0;
        fill_done <= 1'b0;
      end else begin
        case (state)
          COVER: begin
            k <= 3'd0;
          end

          OVERLAP: begin
            overlap <= covered[k] && blocked;
            k <= k + 3'd1;
          end

          SETUP_A: begin
            if (!visible[k] && !last_window) begin
              k <= k + 3'd1;
            end
          end

          ROW_WAIT: begin
            phase <= 1'b0;
          end

          LOOP: begin
            phase <= !phase;
            if (loop_end && !last_window) begin
              k <= k + 3'd1;
            end
          end

          FINISH: begin
            if (!fill_busy) begin
              fill_done <= 1'b1;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // GATED SEQUENCE REGISTERS
  localparam int STATE_SLICE   = 8;
  localparam int LINE_SLICE    = 8;
  localparam int COL_SLICE     = 8;
  localparam int COVERED_SLICE = 8;
  localparam int VISIBLE_SLICE = 8;

  assign state_step = !srst_n || restart || start || loop_end || finish_line
                   || ((state != IDLE) && (state != LOOP) && (state != FINISH));
  assign line_step = !srst_n || restart || finish_line;
  assign col_step = !srst_n || (!restart && ((state == ROW_WAIT) || tex_go));
  assign covered_load = !srst_n || (!restart && (state == COVER));
  assign visible_load = !srst_n || (!restart && (state == OVERLAP));

  for (genvar s = 0; s < (4 + STATE_SLICE - 1) / STATE_SLICE; s++) begin : g_state_slice
    localparam int LO = s * STATE_SLICE;
    localparam int HI = slice_top(s, STATE_SLICE, 4);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (state_step),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge srst_n) begin
      if (!srst_n) begin
        state[HI:LO] <= STATE_RESET[HI:LO];
      end else begin
        state[HI:LO] <= state_d[HI:LO];
      end
    end
  end

  for (genvar s = 0; s < (10 + LINE_SLICE - 1) / LINE_SLICE; s++) begin : g_line_slice
    localparam int LO = s * LINE_SLICE;
    localparam int HI = slice_top(s, LINE_SLICE, 10);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (line_step),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!srst_n) begin
        line[HI:LO] <= '0;
      end else begin
        line[HI:LO] <= line_d[HI:LO];
      end
    end
  end

  for (genvar s = 0; s < (6 + COL_SLICE - 1) / COL_SLICE; s++) begin : g_col_slice
    localparam int LO = s * COL_SLICE;
    localparam int HI = slice_top(s, COL_SLICE, 6);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (col_step),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!srst_n) begin
        col[HI:LO] <= '0;
      end else begin
        col[HI:LO] <= col_d[HI:LO];
      end
    end
  end

  for (genvar s = 0; s < (8 + COVERED_SLICE - 1) / COVERED_SLICE; s++) begin : g_covered_slice
    localparam int LO = s * COVERED_SLICE;
    localparam int HI = slice_top(s, COVERED_SLICE, 8);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (covered_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!srst_n) begin
        covered[HI:LO] <= '0;
      end else begin
        covered[HI:LO] <= covered_d[HI:LO];
      end
    end
  end

  for (genvar s = 0; s < (8 + VISIBLE_SLICE - 1) / VISIBLE_SLICE; s++) begin : g_visible_slice
    localparam int LO = s * VISIBLE_SLICE;
    localparam int HI = slice_top(s, VISIBLE_SLICE, 8);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (visible_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!srst_n) begin
        visible[HI:LO] <= '0;
      end else begin
        visible[HI:LO] <= visible_d[HI:LO];
      end
    end
  end

  // DESCRIPTOR SET
  // set_load carries the restart from the far side of the core, so it drives the gates with only the reset beside it.
  localparam int SET_SLICE   = 8;
  localparam int WINDOW_BITS = $bits(sdp_pkg::window_t);
  localparam int WIN_BITS    = 8 * WINDOW_BITS;
  localparam int SET_GATES   = (WIN_BITS + 21 + SET_SLICE - 1) / SET_SLICE;

  logic [SET_GATES-1:0] set_clock;  // slices of win, width_m1, height_m1

  for (genvar s = 0; s < SET_GATES; s++) begin : g_set_slice
    clock_gate u_gate (
      .clk     (clk),
      .enable  (set_load),
      .scan_en (scan_en),
      .gclk    (set_clock[s])
    );
  end

  for (genvar b = 0; b < WIN_BITS; b++) begin : g_win
    always_ff @(posedge set_clock[b / SET_SLICE]) begin
      win[b / WINDOW_BITS][b % WINDOW_BITS] <= desc[b / WINDOW_BITS][b % WINDOW_BITS];
    end
  end

  assign width_m1_d = frame_width - 11'd1;
  assign height_m1_d = frame_height - 10'd1;

  for (genvar b = 0; b < 11; b++) begin : g_width_m1
    always_ff @(posedge set_clock[(WIN_BITS + b) / SET_SLICE]) begin
      if (!srst_n) begin
        width_m1[b] <= 1'b0;
      end else begin
        width_m1[b] <= width_m1_d[b];
      end
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_height_m1
    always_ff @(posedge set_clock[(WIN_BITS + 11 + b) / SET_SLICE]) begin
      if (!srst_n) begin
        height_m1[b] <= 1'b0;
      end else begin
        height_m1[b] <= height_m1_d[b];
      end
    end
  end

  // LINE SETUP
  localparam int WALK_SLICE  = 8;
  localparam int WALK_GATES  = (172 + WALK_SLICE - 1) / WALK_SLICE;
  localparam int TEST_SLICE  = 8;
  localparam int TEST_GATES  = (23 + TEST_SLICE - 1) / TEST_SLICE;

  logic [WALK_GATES-1:0] walk_clock;  // slices of xl, yoff, w_width_m1, w_line0
  logic [TEST_GATES-1:0] test_clock;  // slices of test_x0, test_xl
  logic [10:0]           test_x0_d;
  logic [11:0]           test_xl_d;

  assign walk_load = (state == COVER);
  assign test_load = (state == COVER) || (state == OVERLAP);

  for (genvar s = 0; s < WALK_GATES; s++) begin : g_walk_slice
    clock_gate u_gate (
      .clk     (clk),
      .enable  (walk_load),
      .scan_en (scan_en),
      .gclk    (walk_clock[s])
    );
  end

  for (genvar b = 0; b < 96; b++) begin : g_xl
    always_ff @(posedge walk_clock[b / WALK_SLICE]) xl[b / 12][b % 12] <= xl_d[b / 12][b % 12];
  end

  for (genvar b = 0; b < 64; b++) begin : g_yoff
    always_ff @(posedge walk_clock[(96 + b) / WALK_SLICE]) yoff[b / 8][b % 8] <= yoff_d[b / 8][b % 8];
  end

  for (genvar b = 0; b < 11; b++) begin : g_w_width_m1
    always_ff @(posedge walk_clock[(160 + b) / WALK_SLICE]) w_width_m1[b] <= width_m1[b];
  end

  always_ff @(posedge walk_clock[171 / WALK_SLICE]) begin
    w_line0 <= (line == 10'd0);
  end

  assign test_x0_d = (state == COVER) ? win[0].x0 : win[k + 3'd1].x0;
  assign test_xl_d = (state == COVER) ? xl_d[0] : xl[k + 3'd1];

  for (genvar s = 0; s < TEST_GATES; s++) begin : g_test_slice
    clock_gate u_gate (
      .clk     (clk),
      .enable  (test_load),
      .scan_en (scan_en),
      .gclk    (test_clock[s])
    );
  end

  for (genvar b = 0; b < 11; b++) begin : g_test_x0
    always_ff @(posedge test_clock[b / TEST_SLICE]) test_x0[b] <= test_x0_d[b];
  end

  for (genvar b = 0; b < 12; b++) begin : g_test_xl
    always_ff @(posedge test_clock[(11 + b) / TEST_SLICE]) test_xl[b] <= test_xl_d[b];
  end

  // WINDOW SETUP
  localparam int CW_SLICE      = 8;
  localparam int CW_GATES      = (57 + CW_SLICE - 1) / CW_SLICE;
  localparam int OPERAND_SLICE = 8;
  localparam int PRODUCT_SLICE = 8;
  localparam int ROW_SLICE     = 8;
  localparam int ROW_GATES     = (22 + ROW_SLICE - 1) / ROW_SLICE;
  localparam int ADDR_SLICE    = 8;
  localparam int ROW_A_SLICE   = 8;

  logic [CW_GATES-1:0]  cw_clock;   // slices of cw_x0, cw_step, cw_base, cw_pal, cw_srch_m1, cw_tmax, cw_last
  logic [ROW_GATES-1:0] row_clock;  // slices of fv, row, row2
  logic [6:0]           srch_m1_d;
  logic [5:0]           tmax_d;
  logic [7:0]           operand_d;
  logic [16:0]          product_d;
  logic [6:0]           row_d;
  logic [6:0]           row2_d;
  logic [8:0]           row2_addr_d;

  assign window_setup = (state == SETUP_A) && visible[k];
  assign operand_load = window_setup || (state == SETUP_B);
  assign product_load = (state == SETUP_B) || (state == SETUP_C);
  assign row_load = (state == SETUP_C);
  assign row_read = (state == ROW_R);
  assign row_a_load = (state == ROW_WAIT);

  for (genvar s = 0; s < CW_GATES; s++) begin : g_cw_slice
    clock_gate u_gate (
      .clk     (clk),
      .enable  (window_setup),
      .scan_en (scan_en),
      .gclk    (cw_clock[s])
    );
  end

  assign srch_m1_d = win[k].src_h - 7'd1;
  assign tmax_d = 6'(win[k].src_w - 7'd1);

  for (genvar b = 0; b < 11; b++) begin : g_cw_x0
    always_ff @(posedge cw_clock[b / CW_SLICE]) cw_x0[b] <= x0_k[b];
  end

  for (genvar b = 0; b < 9; b++) begin : g_cw_step
    always_ff @(posedge cw_clock[(11 + b) / CW_SLICE]) cw_step[b] <= win[k].step[b];
  end

  for (genvar b = 0; b < 9; b++) begin : g_cw_base
    always_ff @(posedge cw_clock[(20 + b) / CW_SLICE]) cw_base[b] <= win[k].base[b];
  end

  for (genvar b = 0; b < 4; b++) begin : g_cw_pal
    always_ff @(posedge cw_clock[(29 + b) / CW_SLICE]) cw_pal[b] <= win[k].palette[b];
  end

  for (genvar b = 0; b < 7; b++) begin : g_cw_srch_m1
    always_ff @(posedge cw_clock[(33 + b) / CW_SLICE]) cw_srch_m1[b] <= srch_m1_d[b];
  end

  for (genvar b = 0; b < 6; b++) begin : g_cw_tmax
    always_ff @(posedge cw_clock[(40 + b) / CW_SLICE]) cw_tmax[b] <= tmax_d[b];
  end

  for (genvar b = 0; b < 11; b++) begin : g_cw_last
    always_ff @(posedge cw_clock[(46 + b) / CW_SLICE]) cw_last[b] <= last_d[b];
  end

  assign operand_d = (state == SETUP_B) ? 8'(cw_last - cw_x0) : yoff[k];

  for (genvar s = 0; s < (8 + OPERAND_SLICE - 1) / OPERAND_SLICE; s++) begin : g_operand_slice
    localparam int LO = s * OPERAND_SLICE;
    localparam int HI = slice_top(s, OPERAND_SLICE, 8);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (operand_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      operand[HI:LO] <= operand_d[HI:LO];
    end
  end

  // The slot of three flops keeps its hold mux.
  always_ff @(posedge clk) begin
    if (state == SETUP_B) begin
      cw_slot <= rank;
    end
  end

  assign product_d = operand * cw_step;

  for (genvar s = 0; s < (17 + PRODUCT_SLICE - 1) / PRODUCT_SLICE; s++) begin : g_product_slice
    localparam int LO = s * PRODUCT_SLICE;
    localparam int HI = slice_top(s, PRODUCT_SLICE, 17);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (product_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      product[HI:LO] <= product_d[HI:LO];
    end
  end

  assign row_d = row_below ? v_row[6:0] : cw_srch_m1;
  assign row2_d = row_below ? (v_row[6:0] + 7'd1) : cw_srch_m1;

  for (genvar s = 0; s < ROW_GATES; s++) begin : g_row_slice
    clock_gate u_gate (
      .clk     (clk),
      .enable  (row_load),
      .scan_en (scan_en),
      .gclk    (row_clock[s])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_fv
    always_ff @(posedge row_clock[b / ROW_SLICE]) fv[b] <= product[b];
  end

  for (genvar b = 0; b < 7; b++) begin : g_row
    always_ff @(posedge row_clock[(8 + b) / ROW_SLICE]) row[b] <= row_d[b];
  end

  for (genvar b = 0; b < 7; b++) begin : g_row2
    always_ff @(posedge row_clock[(15 + b) / ROW_SLICE]) row2[b] <= row2_d[b];
  end

  assign row2_addr_d = cw_base + {2'd0, row2};

  for (genvar s = 0; s < (9 + ADDR_SLICE - 1) / ADDR_SLICE; s++) begin : g_row2_addr_slice
    localparam int LO = s * ADDR_SLICE;
    localparam int HI = slice_top(s, ADDR_SLICE, 9);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (row_read),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      row2_addr[HI:LO] <= row2_addr_d[HI:LO];
    end
  end

  for (genvar s = 0; s < (256 + ROW_A_SLICE - 1) / ROW_A_SLICE; s++) begin : g_row_a_slice
    localparam int LO = s * ROW_A_SLICE;
    localparam int HI = slice_top(s, ROW_A_SLICE, 256);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (row_a_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      row_a[HI:LO] <= icon_q[HI:LO];
    end
  end

  // ICON CAPTURE
  always_ff @(posedge clk) begin
    icon_q <= icon_dout;
  end

  // LINE CONTEXT
  // Each window slot is a word of its own, written in ROW_R when it is the current slot.
  localparam int FIELD_SLICE = 8;
  localparam int FIELD_GATES = (46 + FIELD_SLICE - 1) / FIELD_SLICE;
  localparam int COUNT_SLICE = 8;

  assign count_load = (state == FINISH);

  for (genvar w = 0; w < 8; w++) begin : g_field_word
    logic [FIELD_GATES-1:0] word_clock;  // slices of w_x0, w_last, w_step, w_tmax, w_n, w_k

    assign field_load[w] = row_read && (cw_slot == 3'(w));

    for (genvar s = 0; s < FIELD_GATES; s++) begin : g_slice
      clock_gate u_gate (
        .clk     (clk),
        .enable  (field_load[w]),
        .scan_en (scan_en),
        .gclk    (word_clock[s])
      );
    end

    for (genvar b = 0; b < 11; b++) begin : g_x0
      always_ff @(posedge word_clock[b / FIELD_SLICE]) w_x0[w][b] <= cw_x0[b];
    end

    for (genvar b = 0; b < 11; b++) begin : g_last
      always_ff @(posedge word_clock[(11 + b) / FIELD_SLICE]) w_last[w][b] <= cw_last[b];
    end

    for (genvar b = 0; b < 9; b++) begin : g_step
      always_ff @(posedge word_clock[(22 + b) / FIELD_SLICE]) w_step[w][b] <= cw_step[b];
    end

    for (genvar b = 0; b < 6; b++) begin : g_tmax
      always_ff @(posedge word_clock[(31 + b) / FIELD_SLICE]) w_tmax[w][b] <= cw_tmax[b];
    end

    for (genvar b = 0; b < 6; b++) begin : g_n
      always_ff @(posedge word_clock[(37 + b) / FIELD_SLICE]) w_n[w][b] <= n_d[b];
    end

    for (genvar b = 0; b < 3; b++) begin : g_k
      always_ff @(posedge word_clock[(43 + b) / FIELD_SLICE]) w_k[w][b] <= k[b];
    end
  end

  for (genvar s = 0; s < (4 + COUNT_SLICE - 1) / COUNT_SLICE; s++) begin : g_count_slice
    localparam int LO = s * COUNT_SLICE;
    localparam int HI = slice_top(s, COUNT_SLICE, 4);
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (count_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      w_count[HI:LO] <= visible_count[HI:LO];
    end
  end

  // MEMORY PORTS
  assign icon_rd = (state == ROW_R) || (state == ROW_R2);
  assign icon_hold = (state == ROW_WAIT) || (state == LOOP);
  assign icon_addr = (state == ROW_R) ? (cw_base + {2'd0, row}) : row2_addr;
  assign pal_rd = (state == LOOP);
  assign pal_addr = {cw_pal, phase ? icon_q[{col, 2'b00} +: 4] : row_a[{col, 2'b00} +: 4]};

  // TEXEL TAGS
  assign tex_go = (state == LOOP) && phase;
  assign tex_c = col;
  assign tex_k = k;
  assign tex_slot = cw_slot;
  assign tex_fv = fv;
  assign tex_single = (cw_tmax == 6'd0);

endmodule
