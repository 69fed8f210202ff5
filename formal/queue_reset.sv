module queue_scope (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             restart_at_2,
  input  logic             tt_pop,
  input  logic             tt_skip_line,
  input  logic             fill_done,
  input  logic [7:0][10:0] w_x0,
  input  logic [7:0][10:0] w_last,
  input  logic [7:0][8:0]  w_step,
  input  logic [7:0][5:0]  w_tmax,
  input  logic [7:0][5:0]  w_n,
  input  logic [7:0][2:0]  w_k,
  input  logic [7:0][31:0] w_first0,
  input  logic [7:0][31:0] w_first1,
  input  logic [3:0]       w_count,
  input  logic [10:0]      w_width_m1,
  input  logic             w_line0,
  input  logic [31:0]      lb_dout0,
  input  logic [31:0]      lb_dout1,
  output logic [31:0]      tt_pixel,
  output logic [4:0]       tt_level,
  output logic             swap,
  output logic             rbuf,
  output logic             lb_rd,
  output logic [8:0]       lb_raddr,
  output logic [3:0]       read_pointer,   // probes
  output logic             discard
);

  tt_scale u_scale (
    .clk          (clk),
    .scan_en      (1'b0),
    .rst_n        (rst_n),
    .restart      (restart),
    .restart_at_2 (restart_at_2),
    .tt_pop       (tt_pop),
    .tt_skip_line (tt_skip_line),
    .tt_pixel     (tt_pixel),
    .tt_level     (tt_level),
    .fill_done    (fill_done),
    .swap         (swap),
    .rbuf         (rbuf),
    .w_x0         (w_x0),
    .w_last       (w_last),
    .w_step       (w_step),
    .w_tmax       (w_tmax),
    .w_n          (w_n),
    .w_k          (w_k),
    .w_first0     (w_first0),
    .w_first1     (w_first1),
    .w_count      (w_count),
    .w_width_m1   (w_width_m1),
    .w_line0      (w_line0),
    .lb_rd        (lb_rd),
    .lb_raddr     (lb_raddr),
    .lb_dout0     (lb_dout0),
    .lb_dout1     (lb_dout1)
  );

  assign read_pointer = u_scale.q_rp;
  assign discard      = u_scale.discard;

endmodule

// RESETS, SHADOWS AND INPUT STAGE
// One copy drives both scopes, with the queue level of the unmutated one.
module queue_env (
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    in_valid,
  input  logic [23:0]             in_data,
  input  logic                    in_sof,
  input  logic                    in_eol,
  input  logic [7:0]              in_frame,
  input  logic [8:0]              fifo_free,
  input  logic                    pix_in_reset,
  input  logic [$bits(sdp_pkg::config_t)-1:0] bus_bits,
  input  logic                    commit_req,
  input  logic                    commit_clean,
  input  logic [4:0]              tt_level,
  output logic                    rst_n,
  output logic                    tt_restart,
  output logic                    tt_restart_at_2,
  output logic                    pixel_valid,
  output logic [23:0]             pixel_data,
  output logic                    pixel_sof,
  output logic                    pixel_eol,
  output logic                    pixel_pop,
  output logic                    pixel_skip_line,
  output logic                    in_ready
);

  logic                                srst_n;
  logic                                frame_start;
  logic                                restart;
  logic                                sample_point;
  logic                                boot_busy;
  logic                                boot_desc;
  logic [10:0]                         width;
  logic [9:0]                          height;
  sdp_pkg::config_t                    bus_cfg;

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
    .in_data           (in_data),
    .in_sof            (in_sof),
    .in_eol            (in_eol),
    .in_frame          (in_frame),
    .in_ready          (in_ready),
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
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_x           (),
    .pixel_y           (),
    .pixel_sof         (pixel_sof),
    .pixel_eol         (pixel_eol),
    .pixel_frame_end   (),
    .pixel_pop         (pixel_pop),
    .pixel_skip_line   (pixel_skip_line),
    .pixel_frame_error (),
    .pixel_early_sof   (),
    .pixel_line_error  (),
    .frame_number      ()
  );

endmodule
