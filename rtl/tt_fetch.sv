// Descriptor walk of each telltale line fill, icon row fetch and palette lookup sequence.
module tt_fetch (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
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
  assign set_load = restart || !frame_busy;
  assign loop_end = (state == LOOP) && phase && (col == cw_tmax);
  assign last_window = (k == 3'd7);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      loaded <= 1'b0;
      set_ready <= 1'b0;
      frame_busy <= 1'b0;
      width_m1 <= 11'd0;
      height_m1 <= 10'd0;
      line <= 10'd0;
      k <= 3'd0;
      fill_done <= 1'b0;
      overlap <= 1'b0;
      covered <= 8'd0;
      visible <= 8'd0;
      col <= 6'd0;
      phase <= 1'b0;
    end else begin
      overlap <= 1'b0;

      if (desc_load) begin
        loaded <= 1'b1;
        set_ready <= 1'b1;
      end else if (start && (line == 10'd0)) begin
        set_ready <= 1'b0;
      end

      if (set_load) begin
        width_m1 <= frame_width - 11'd1;
        height_m1 <= frame_height - 10'd1;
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
        state <= IDLE;
        line <= 10'd0;
        k <= 3'd0;
        fill_done <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= COVER;
            end
          end

          COVER: begin
            covered <= covered_d;
            k <= 3'd0;
            state <= OVERLAP;
          end

          OVERLAP: begin
            visible[k] <= covered[k] && !blocked && (test_x0 <= width_m1);
            overlap <= covered[k] && blocked;
            k <= k + 3'd1;
            if (last_window) begin
              state <= SETUP_A;
            end
          end

          SETUP_A: begin
            if (visible[k]) begin
              state <= SETUP_B;
            end else if (last_window) begin
              state <= FINISH;
            end else begin
              k <= k + 3'd1;
            end
          end

          SETUP_B: begin
            state <= SETUP_C;
          end

          SETUP_C: begin
            state <= ROW_R;
          end

          ROW_R: begin
            state <= ROW_R2;
          end

          ROW_R2: begin
            state <= ROW_WAIT;
          end

          ROW_WAIT: begin
            col <= 6'd0;
            phase <= 1'b0;
            state <= LOOP;
          end

          LOOP: begin
            phase <= !phase;
            if (phase) begin
              col <= col + 6'd1;
            end
            if (loop_end) begin
              if (last_window) begin
                state <= FINISH;
              end else begin
                k <= k + 3'd1;
                state <= SETUP_A;
              end
            end
          end

          FINISH: begin
            if (!fill_busy) begin
              fill_done <= 1'b1;
              line <= (line == height_m1) ? 10'd0 : line + 10'd1;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // DESCRIPTOR SET AND WALK DATA
  always_ff @(posedge clk) begin
    if (set_load) begin
      win <= desc;
    end
    if (state == COVER) begin
      yoff <= yoff_d;
      xl <= xl_d;
      test_x0 <= win[0].x0;
      test_xl <= xl_d[0];
    end
    if (state == OVERLAP) begin
      test_x0 <= win[k + 3'd1].x0;
      test_xl <= xl[k + 3'd1];
    end
  end

  // WINDOW SETUP
  always_ff @(posedge clk) begin
    if ((state == SETUP_A) && visible[k]) begin
      cw_x0 <= x0_k;
      cw_step <= win[k].step;
      cw_base <= win[k].base;
      cw_pal <= win[k].palette;
      cw_srch_m1 <= win[k].src_h - 7'd1;
      cw_tmax <= 6'(win[k].src_w - 7'd1);
      cw_last <= last_d;
      operand <= yoff[k];
    end
    if (state == SETUP_B) begin
      operand <= 8'(cw_last - cw_x0);
      cw_slot <= rank;
    end
    if ((state == SETUP_B) || (state == SETUP_C)) begin
      product <= operand * cw_step;
    end
    if (state == SETUP_C) begin
      fv <= product[7:0];
      row <= row_below ? v_row[6:0] : cw_srch_m1;
      row2 <= row_below ? (v_row[6:0] + 7'd1) : cw_srch_m1;
    end
    if (state == ROW_R) begin
      row2_addr <= cw_base + {2'd0, row2};
    end
    if (state == ROW_WAIT) begin
      row_a <= icon_q;
    end
  end

  // ICON CAPTURE
  always_ff @(posedge clk) begin
    icon_q <= icon_dout;
  end

  // LINE CONTEXT
  always_ff @(posedge clk) begin
    if (state == COVER) begin
      w_width_m1 <= width_m1;
      w_line0 <= (line == 10'd0);
    end
    if (state == ROW_R) begin
      w_x0[cw_slot] <= cw_x0;
      w_last[cw_slot] <= cw_last;
      w_step[cw_slot] <= cw_step;
      w_tmax[cw_slot] <= cw_tmax;
      w_n[cw_slot] <= n_d;
      w_k[cw_slot] <= k;
    end
    if (state == FINISH) begin
      w_count <= visible_count;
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
