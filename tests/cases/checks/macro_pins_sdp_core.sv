// Core domain of the display path: input stage, blend, telltale plane, checkers and monitor.
module sdp_core #(
  parameter int NUM_REGIONS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          srst_n,
  input  logic                          scan_en,

  // WEST PIXEL INPUT
  input  logic                          in_valid,
  input  logic [23:0]                   in_data,
  input  logic                          in_sof,
  input  logic                          in_eol,
  input  logic [7:0]                    in_frame,
  output logic                          in_ready,

  // SAFETY ISLAND
  output logic                          fault_crc,
  output logic                          fault_frozen,
  output logic                          fault_crc_status,
  output logic                          fault_frozen_status,

  // BUS-SIDE REGISTERS
  input  sdp_pkg::config_t              bus_cfg,
  input  logic                          commit_req,
  input  logic                          commit_clean,
  input  logic                          fallback_clear_toggle,
  input  logic [19:0]                   fallback_clear_bits,
  input  logic                          error_clear_toggle,
  input  logic [4:0]                    error_clear_bits,

  // MEMORY ACCESS
  input  logic                          mem_req,
  input  logic                          mem_write,
  input  logic                          mem_target,
  input  logic [11:0]                   mem_addr,
  input  logic [31:0]                   mem_wdata,
  input  logic [3:0]                    mem_wstrb,
  output logic                          mem_done,
  output logic [31:0]                   mem_rdata,

  // STATUS
  output logic                          commit_ack,
  output logic                          no_config,
  output logic [19:0]                   fallback_state,
  output logic [4:0]                    error_state,
  output logic [19:0][31:0]             region_result,
  output logic [3:0]                    freeze_count,
  output logic [7:0]                    freeze_prev_frame,
  output logic [31:0]                   freeze_signature,
  output logic [15:0]                   frame_count,

  // FIFO WRITE SIDE
  output logic                          fifo_wr_valid,
  output logic [25:0]                   fifo_wr_data,
  input  logic [8:0]                    fifo_free,
  input  logic                          pix_in_reset,

  // PIXEL-SIDE ERRORS
  input  logic                          pix_underflow,
  input  logic                          pix_realign,
  input  logic                          pix_parity
);

  // SET IN FORCE AND TELLTALE CONTROL
  sdp_pkg::region_t [NUM_REGIONS-1:0] regions;
  logic [NUM_REGIONS-1:0]            region_enable;
  logic [NUM_REGIONS-1:0]            origin_member;
  logic                              origin_patch;
  logic [10:0]                       width;
  logic [9:0]                        height;
  logic                              freeze_enable;
  logic [3:0]                        freeze_threshold;
  logic                              boot_busy;
  logic                              boot_desc;
  logic                              desc_load;
  logic                              tt_restart;
  logic                              tt_restart_at_2;
  sdp_pkg::window_t [7:0]            desc;
  logic [10:0]                       desc_width;
  logic [9:0]                        desc_height;

  // INPUT STAGE
  logic        frame_start;
  logic        restart;
  logic        sample_point;
  logic        pixel_valid;
  logic [23:0] pixel_data;
  logic [10:0] pixel_x;
  logic [9:0]  pixel_y;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_frame_end;
  logic        pixel_pop;
  logic        pixel_skip_line;
  logic        pixel_frame_error;
  logic        pixel_early_sof;
  logic        pixel_line_error;
  logic [7:0]  frame_number;

  // TELLTALE PLANE AND PIPE
  logic [31:0] tt_pixel;
  logic [4:0]  tt_level;
  logic        overlap;
  logic        cover_fallback;
  logic        out_start;
  logic [23:0] out_pixel;

  cfg_shadow #(.NUM_REGIONS(NUM_REGIONS)) u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .srst_n           (srst_n),
    .scan_en          (scan_en),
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
    .desc             (desc),
    .desc_width       (desc_width),
    .desc_height      (desc_height),
    .regions          (regions),
    .region_enable    (region_enable),
    .width            (width),
    .height           (height),
    .freeze_enable    (freeze_enable),
    .freeze_threshold (freeze_threshold),
    .origin_patch     (origin_patch),
    .origin_member    (origin_member)
  );

  pix_in u_in (
    .scan_en           (scan_en),
    .clk               (clk),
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
    .pixel_x           (pixel_x),
    .pixel_y           (pixel_y),
    .pixel_sof         (pixel_sof),
    .pixel_eol         (pixel_eol),
    .pixel_frame_end   (pixel_frame_end),
    .pixel_pop         (pixel_pop),
    .pixel_skip_line   (pixel_skip_line),
    .pixel_frame_error (pixel_frame_error),
    .pixel_early_sof   (pixel_early_sof),
    .pixel_line_error  (pixel_line_error),
    .frame_number      (frame_number)
  );

  tt_plane u_tt (
    .clk          (clk),
    .srst_n       (rst_n) ,
    .scan_en      (scan_en),
    .desc_load    (desc_load),
    .desc         (desc),
    .frame_width  (desc_width),
    .frame_height (desc_height),
    .restart      (tt_restart),
    .restart_at_2 (tt_restart_at_2),
    .tt_pop       (pixel_pop),
    .tt_skip_line (pixel_skip_line),
    .tt_pixel     (tt_pixel),
    .tt_level     (tt_level),
    .overlap      (overlap),
    .mem_req      (mem_req),
    .mem_write    (mem_write),
    .mem_target   (mem_target),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_wstrb    (mem_wstrb),
    .mem_done     (mem_done),
    .mem_rdata    (mem_rdata)
  );

  // The pipe feeds the FIFO's write port, so it takes the synchronous reset.
  main_pipe u_pipe (
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_n          (srst_n),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_sof      (pixel_sof),
    .pixel_eol      (pixel_eol),
    .pixel_pop      (pixel_pop),
    .tt_pixel       (tt_pixel),
    .cover_fallback (cover_fallback),
    .out_start      (out_start),
    .out_pixel      (out_pixel),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_data   (fifo_wr_data)
  );

  region_bank #(.NUM_REGIONS(NUM_REGIONS)) u_regions (
    .scan_en               (scan_en),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .srst_n                (srst_n),
    .regions               (regions),
    .region_enable         (region_enable),
    .origin_patch          (origin_patch),
    .origin_member         (origin_member),
    .pixel_valid           (pixel_valid),
    .pixel_sof             (pixel_sof),
    .pixel_x               (pixel_x),
    .pixel_y               (pixel_y),
    .pixel_frame_end       (pixel_frame_end),
    .pixel_frame_error     (pixel_frame_error),
    .pixel_early_sof       (pixel_early_sof),
    .out_start             (out_start),
    .out_pixel             (out_pixel),
    .cover_fallback        (cover_fallback),
    .pix_underflow         (pix_underflow),
    .pix_realign           (pix_realign),
    .pix_parity            (pix_parity),
    .overlap               (overlap),
    .fallback_clear_toggle (fallback_clear_toggle),
    .fallback_clear_bits   (fallback_clear_bits),
    .error_clear_toggle    (error_clear_toggle),
    .error_clear_bits      (error_clear_bits),
    .fallback_state        (fallback_state),
    .error_state           (error_state),
    .region_result         (region_result),
    .frame_count           (frame_count),
    .fault_crc             (fault_crc),
    .fault_crc_status      (fault_crc_status)
  );

  freeze_mon u_freeze (
    .scan_en             (scan_en),
    .clk                 (clk),
    .rst_n               (rst_n),
    .srst_n              (srst_n),
    .enable              (freeze_enable),
    .threshold           (freeze_threshold),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .pixel_sof           (pixel_sof),
    .pixel_frame_end     (pixel_frame_end),
    .pixel_line_error    (pixel_line_error),
    .frame_number        (frame_number),
    .freeze_count        (freeze_count),
    .freeze_prev_frame   (freeze_prev_frame),
    .freeze_signature    (freeze_signature),
    .fault_frozen        (fault_frozen),
    .fault_frozen_status (fault_frozen_status)
  );

endmodule
