module commit_scope (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 srst_n,
  input  logic [$bits(sdp_pkg::config_t)-1:0]  bus_bits,
  input  logic                                 commit_req,
  input  logic                                 commit_clean,
  input  logic                                 frame_start,
  input  logic                                 restart,
  input  logic                                 sample_point,
  input  logic                                 pixel_valid,
  input  logic [10:0]                          pixel_x,
  input  logic [9:0]                           pixel_y,
  output logic                                 commit_ack,
  output logic                                 no_config,
  output logic                                 boot_busy,
  output logic                                 boot_desc,
  output logic                                 desc_load,
  output logic                                 tt_restart,
  output logic                                 tt_restart_at_2,
  output logic [$bits(sdp_pkg::window_t)*8-1:0] desc,
  output logic [10:0]                          desc_width,
  output logic [9:0]                           desc_height,
  output logic [$bits(sdp_pkg::region_t)*12-1:0] regions,
  output logic [11:0]                          region_enable,
  output logic [10:0]                          width,
  output logic [9:0]                           height,
  output logic                                 freeze_enable,
  output logic [3:0]                           freeze_threshold,
  output logic [11:0]                          member,
  // probes
  output logic [1:0]                           boot_step,
  output logic                                 staged,
  output logic                                 origin_patch,
  output logic [$bits(sdp_pkg::region_t)*12+12+11+10+1+4-1:0] staging,
  output logic [$bits(sdp_pkg::region_t)*12+12+11+10+1+4-1:0] active,
  output logic [$bits(sdp_pkg::region_t)*12+12+11+10+1+4-1:0] bus_view,
  output logic [$bits(sdp_pkg::window_t)*8-1:0] bus_windows
);

  sdp_pkg::config_t                  bus_cfg;
  sdp_pkg::window_t [7:0]            desc_windows;
  sdp_pkg::region_t [11:0]           region_set;
  logic [11:0]                       origin_member;

  assign bus_cfg = sdp_pkg::config_t'(bus_bits);
  assign desc    = desc_windows;
  assign regions = region_set;

  cfg_shadow #(.NUM_REGIONS(12)) u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .srst_n           (srst_n),
    .scan_en          (1'b0),
    .bus_cfg          (bus_cfg),
    .commit_req       (commit_req),
    .commit_clean     (commit_clean),
    .commit_ack       (commit_ack),
    .no_config        (no_config),
    .frame_start      (frame_start),
    .restart          (restart),
    .sample_point     (sample_point),
    .boot_busy        (boot_busy),
    .boot_desc        (boot_desc),
    .desc_load        (desc_load),
    .tt_restart       (tt_restart),
    .tt_restart_at_2  (tt_restart_at_2),
    .desc             (desc_windows),
    .desc_width       (desc_width),
    .desc_height      (desc_height),
    .regions          (region_set),
    .region_enable    (region_enable),
    .width            (width),
    .height           (height),
    .freeze_enable    (freeze_enable),
    .freeze_threshold (freeze_threshold),
    .origin_patch     (origin_patch),
    .origin_member    (origin_member)
  );

  // MEMBERSHIP, WHERE THE ORIGIN PATCH IS USED
  for (genvar i = 0; i < 12; i++) begin : g_region
    region_check u_check (
      .clk           (clk),
      .scan_en       (1'b0),
      .rst_n         (rst_n),
      .srst_n        (srst_n),
      .region        (region_set[i]),
      .enable        (region_enable[i]),
      .origin_patch  (origin_patch),
      .origin_member (origin_member[i]),
      .pixel_valid   (pixel_valid),
      .pixel_x       (pixel_x),
      .pixel_y       (pixel_y),
      .term          (32'd0),
      .start         (1'b0),
      .compare       (1'b0),
      .frame_break   (1'b0),
      .set_all       (1'b0),
      .force_all     (1'b0),
      .clear_write   (1'b0),
      .clear_bit     (1'b0),
      .member        (member[i]),
      .fallback      (),
      .result        ()
    );
  end

  assign boot_step = u_cfg.boot_step;
  assign staged    = u_cfg.staged;
  assign staging   = {u_cfg.staging_regions, u_cfg.staging_enable, u_cfg.desc_width, u_cfg.desc_height,
                      u_cfg.staging_freeze_enable, u_cfg.staging_threshold};
  assign active    = {region_set, region_enable, width, height, freeze_enable, freeze_threshold};
  assign bus_view  = {bus_cfg.regions[11:0], bus_cfg.region_enable[11:0], bus_cfg.width, bus_cfg.height,
                      bus_cfg.freeze_enable, bus_cfg.freeze_threshold};
  assign bus_windows = bus_cfg.windows;

endmodule

// RESETS AND INPUT STAGE
// One copy drives both scopes, with the frame size and start-up state of the unmutated one.
module commit_env (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [7:0]  in_frame,
  input  logic [8:0]  fifo_free,
  input  logic [4:0]  tt_level,
  input  logic        pix_in_reset,
  input  logic [10:0] width,
  input  logic [9:0]  height,
  input  logic        boot_busy,
  input  logic        boot_desc,
  output logic        rst_n,
  output logic        srst_n,
  output logic        frame_start,
  output logic        restart,
  output logic        sample_point,
  output logic        pixel_valid,
  output logic [10:0] pixel_x,
  output logic [9:0]  pixel_y
);

  reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n),
    .srst_n    (srst_n)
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
    .pixel_valid       (pixel_valid),
    .pixel_data        (),
    .pixel_x           (pixel_x),
    .pixel_y           (pixel_y),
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

endmodule
