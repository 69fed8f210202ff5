// INPUT STAGE ALONE
// Every input is left free, the frame size included.
module input_bounds (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [10:0] width,
  input  logic [9:0]  height,
  input  logic [8:0]  fifo_free,
  input  logic [4:0]  tt_level,
  input  logic        pix_in_reset,
  input  logic        boot_busy,
  input  logic        boot_desc,
  output logic [15:0] hold,         // probes, widened
  output logic [15:0] hold_next,
  output logic [15:0] next_x,
  output logic [15:0] next_x_next
);

  pix_in u_in (
    .clk               (clk),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (24'd0),
    .in_sof            (in_sof),
    .in_eol            (in_eol),
    .in_frame          (8'd0),
    .in_ready          (),
    .width             (width),
    .height            (height),
    .fifo_free         (fifo_free),
    .tt_level          (tt_level),
    .pix_in_reset      (pix_in_reset),
    .boot_busy         (boot_busy),
    .boot_desc         (boot_desc),
    .frame_start       (),
    .restart           (),
    .sample_point      (),
    .pixel_valid       (),
    .pixel_data        (),
    .pixel_x           (),
    .pixel_y           (),
    .pixel_sof         (),
    .pixel_eol         (),
    .pixel_frame_end   (),
    .pixel_pop         (),
    .pixel_skip_line   (),
    .pixel_frame_error (),
    .pixel_early_sof   (),
    .pixel_line_error  (),
    .frame_number      ()
  );

  // UPDATE RULES IN WIDE ARITHMETIC
  // Each next value repeats the unit's own rule without its width, so that a wrap or a truncating
  // load shows as a difference one cycle later.
  assign hold      = 16'(u_in.hold);
  assign hold_next = (u_in.frame_end || u_in.restart || u_in.early_eol || u_in.boot_desc) ? 16'(u_in.HOLD_CYCLES)
                   : (u_in.hold != '0) ? hold - 16'd1 : hold;

  assign next_x      = 16'(u_in.next_x);
  assign next_x_next = !u_in.keep ? next_x : u_in.port_eol ? 16'd0 : (u_in.x_now == 11'h7FF) ? 16'd2047 :
                       16'(u_in.x_now) + 16'd1;

endmodule

// INPUT STAGE, SHADOWS AND SCALER
// The scaler's pops, line skips and restarts come from the real input stage and shadows, with the
// pixel stream, the bus side and the line fill left free.
module scaler_bounds (
  input  logic                                 clk,
  input  logic                                 rst_in_n,
  input  logic                                 in_valid,
  input  logic                                 in_sof,
  input  logic                                 in_eol,
  input  logic [8:0]                           fifo_free,
  input  logic                                 pix_in_reset,
  input  logic [$bits(sdp_pkg::config_t)-1:0]  bus_bits,
  input  logic                                 commit_req,
  input  logic                                 commit_clean,
  input  logic                                 fill_done,
  input  logic [7:0][10:0]                     w_x0,
  input  logic [7:0][10:0]                     w_last,
  input  logic [7:0][8:0]                      w_step,
  input  logic [7:0][5:0]                      w_tmax,
  input  logic [7:0][5:0]                      w_n,
  input  logic [7:0][2:0]                      w_k,
  input  logic [3:0]                           w_count,
  input  logic [10:0]                          w_width_m1,
  input  logic                                 w_line0,
  output logic                                 rst_n,
  output logic [15:0]                          cut,           // probes, widened
  output logic [15:0]                          cut_next,
  output logic [15:0]                          drop,
  output logic [15:0]                          drop_next,
  output logic [15:0]                          passes,
  output logic [15:0]                          passes_next,
  output logic [15:0]                          eol_count,
  output logic [15:0]                          eol_count_next,
  output logic [15:0]                          q_count,
  output logic [15:0]                          q_count_next,
  output logic [15:0]                          occ,
  output logic [15:0]                          occ_next,
  output logic [15:0]                          tf_count,
  output logic [15:0]                          tf_count_next,
  output logic [15:0]                          tf_occ,
  output logic [15:0]                          tf_occ_next,
  output logic [15:0]                          drain,
  output logic [15:0]                          drain_next,
  output logic [6:0]                           credit_facts,  // lemmas, grouped
  output logic [1:0]                           eol_facts,
  output logic [3:0]                           restart_facts,
  output logic [1:0]                           texel_facts
);

  logic                srst_n;
  logic                frame_start;
  logic                restart;
  logic                sample_point;
  logic                boot_busy;
  logic                boot_desc;
  logic                tt_restart;
  logic                tt_restart_at_2;
  logic                pixel_pop;
  logic                pixel_skip_line;
  logic [10:0]         width;
  logic [9:0]          height;
  logic [4:0]          tt_level;
  sdp_pkg::config_t    bus_cfg;

  assign bus_cfg = sdp_pkg::config_t'(bus_bits);

  reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n),
    .srst_n    (srst_n)
  );

  cfg_shadow #(.NUM_REGIONS(12)) u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .srst_n           (srst_n),
    .scan_en          (1'b0),
    .bus_cfg          (bus_cfg),
    .commit_req       (commit_req),
    .commit_clean     (commit_clean),
    .commit_ack       (),
    .no_config        (),
    .frame_start      (frame_start),
    .restart          (restart),
    .sample_point     (sample_point),
    .boot_busy        (boot_busy),
    .boot_desc        (boot_desc),
    .desc_load        (),
    .tt_restart       (tt_restart),
    .tt_restart_at_2  (tt_restart_at_2),
    .desc             (),
    .desc_width       (),
    .desc_height      (),
    .regions          (),
    .region_enable    (),
    .width            (width),
    .height           (height),
    .freeze_enable    (),
    .freeze_threshold (),
    .origin_patch     (),
    .origin_member    ()
  );

  pix_in u_in (
    .clk               (clk),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (24'd0),
    .in_sof            (in_sof),
    .in_eol            (in_eol),
    .in_frame          (8'd0),
    .in_ready          (),
    .width             (width),
    .height            (height),
    .fifo_free         (fifo_free),
    .tt_level          (tt_level),
    .pix_in_reset      (pix_in_reset),
    .boot_busy         (boot_busy),
    .boot_desc         (boot_desc),
    .frame_start       (frame_start),
    .restart           (restart),
    .sample_point      (sample_point),
    .pixel_valid       (),
    .pixel_data        (),
    .pixel_x           (),
    .pixel_y           (),
    .pixel_sof         (),
    .pixel_eol         (),
    .pixel_frame_end   (),
    .pixel_pop         (pixel_pop),
    .pixel_skip_line   (pixel_skip_line),
    .pixel_frame_error (),
    .pixel_early_sof   (),
    .pixel_line_error  (),
    .frame_number      ()
  );

  tt_scale u_scale (
    .clk          (clk),
    .scan_en      (1'b0),
    .rst_n        (rst_n),
    .restart      (tt_restart),
    .restart_at_2 (tt_restart_at_2),
    .tt_pop       (pixel_pop),
    .tt_skip_line (pixel_skip_line),
    .tt_pixel     (),
    .tt_level     (tt_level),
    .fill_done    (fill_done),
    .swap         (),
    .rbuf         (),
    .w_x0         (w_x0),
    .w_last       (w_last),
    .w_step       (w_step),
    .w_tmax       (w_tmax),
    .w_n          (w_n),
    .w_k          (w_k),
    .w_first0     ('0),
    .w_first1     ('0),
    .w_count      (w_count),
    .w_width_m1   (w_width_m1),
    .w_line0      (w_line0),
    .lb_rd        (),
    .lb_raddr     (),
    .lb_dout0     (32'd0),
    .lb_dout1     (32'd0)
  );

  // UPDATE RULES IN WIDE ARITHMETIC
  // A restart clears or loads every counter here, in place of its step.
  logic scaler_restart;

  assign scaler_restart = u_scale.restart;

  assign cut      = 16'(u_scale.cut);
  assign cut_next = scaler_restart ? 16'(u_scale.restart_at_2 && u_scale.tt_skip_line)
                  : (u_scale.begin_waiting && u_scale.cut != '0) ? cut - 16'd1
                  : u_scale.skip_first ? cut + 16'd1 : cut;

  assign drop      = 16'(u_scale.drop);
  assign drop_next = scaler_restart ? (u_scale.restart_at_2 ? 16'd2 : 16'd0)
                   : (u_scale.skip_first && u_scale.cut != '0) ? drop + 16'd1
                   : (u_scale.go && u_scale.drop != '0) ? drop - 16'd1 : drop;

  assign passes      = 16'(u_scale.passes);
  assign passes_next = scaler_restart ? 16'd0 : passes + 16'(u_scale.skip) - 16'(u_scale.pass_end);

  assign eol_count      = 16'(u_scale.eol_count);
  assign eol_count_next = scaler_restart ? 16'd0
                        : eol_count + 16'(u_scale.emit && u_scale.line_end) - 16'(u_scale.q_pop && u_scale.head_eol);

  assign q_count      = 16'(u_scale.q_count);
  assign q_count_next = scaler_restart ? 16'd0 : q_count + 16'(u_scale.pv[3]) - 16'(u_scale.q_pop);

  assign occ      = 16'(u_scale.occ);
  assign occ_next = scaler_restart ? 16'd0 : occ + 16'(u_scale.emit) - 16'(u_scale.q_pop);

  assign tf_count      = 16'(u_scale.tf_count);
  assign tf_count_next = scaler_restart ? 16'd0 : tf_count + 16'(u_scale.tf_push) - 16'(u_scale.tf_pop);

  assign tf_occ      = 16'(u_scale.tf_occ);
  assign tf_occ_next = scaler_restart ? 16'd0 : tf_occ + 16'(u_scale.rd_issue) - 16'(u_scale.tf_pop);

  assign drain      = 16'(u_scale.drain);
  assign drain_next = scaler_restart ? 16'd0
                    : ((u_scale.gstate == 2'd2) && u_scale.drain == '0 && u_scale.nx_valid) ? 16'(u_scale.nx.n)
                    : (u_scale.go && u_scale.here && (u_scale.win_end || u_scale.line_end)) ? 16'(u_scale.left)
                    : (u_scale.tf_pop && !u_scale.go) ? drain - 16'd1 : drain;

  // CREDIT
  // The input stage pops at most as many entries as the queue held when it raised in_ready, and pops
  // nothing while the queue discards or restarts.
  logic [15:0] pipe_count;
  logic [15:0] pops_ahead;

  assign pipe_count = 16'(u_scale.pv[1]) + 16'(u_scale.pv[2]) + 16'(u_scale.pv[3]);
  assign pops_ahead = 16'(u_in.pixel_pop) + 16'(u_in.pop) + 16'(u_in.in_ready);

  assign credit_facts[0] = occ == q_count + pipe_count;
  assign credit_facts[1] = occ <= 16'd16;
  assign credit_facts[2] = q_count >= pops_ahead;
  assign credit_facts[3] = u_scale.discard == ((u_scale.passes != '0) || u_scale.one);
  assign credit_facts[4] = !u_scale.discard || (!u_in.in_ready && !u_in.port_ready && !u_in.pixel_pop);
  assign credit_facts[5] = !scaler_restart || (!u_in.in_ready && !u_in.pop && u_in.hold != '0);
  assign credit_facts[6] = (!boot_busy || (!u_in.in_ready && !u_in.port_ready))
                        && (!u_in.pixel_skip_line || (u_in.hold == 2'd3 && u_in.skip_next && !u_in.in_ready));

  // LINE ENDS IN THE QUEUE
  logic [15:0] queued_eols;

  always_comb begin
    queued_eols = 16'(u_scale.pv[1] && u_scale.pe[1]) + 16'(u_scale.pv[2] && u_scale.pe[2])
                + 16'(u_scale.pv[3] && u_scale.pe[3]);
    for (int k = 0; k < 16; k++) begin
      if (k < q_count) begin
        queued_eols += 16'(u_scale.q_mem[4'(u_scale.q_rp + k)][32]);
      end
    end
  end

  assign eol_facts[0] = 4'(u_scale.q_wp) == 4'(u_scale.q_rp + q_count);
  assign eol_facts[1] = eol_count == queued_eols;

  // RESTART DROPS AND CUT LINES
  // Only the restart pixel and the one after it can end a line early while drops are pending, because
  // in_ready waits for queue entries, which come only after the drops.
  logic [15:0] skips_ahead;

  assign skips_ahead = 16'(u_in.pixel_skip_line) + 16'(u_in.port_ready) + 16'(u_in.in_ready);

  assign restart_facts[0] = drop == '0 || occ == '0;
  assign restart_facts[1] = drop == '0 || scaler_restart || cut + skips_ahead <= 16'd2;
  assign restart_facts[2] = drop == '0 || scaler_restart || drop + skips_ahead <= 16'd3;
  assign restart_facts[3] = cut <= 16'd2;

  // TEXEL FIFO
  assign texel_facts[0] = tf_occ == tf_count + 16'(u_scale.rd_valid[1]) + 16'(u_scale.rd_valid[2]);
  assign texel_facts[1] = tf_occ <= 16'd8;

endmodule
