// Core copies of the committed set, the commit handshake and the start-up load.
module cfg_shadow #(
  parameter int NUM_REGIONS = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              srst_n,
  input  logic                              scan_en,

  // BUS SIDE
  input  sdp_pkg::config_t                  bus_cfg,
  input  logic                              commit_req,
  input  logic                              commit_clean,
  output logic                              commit_ack,
  output logic                              no_config,

  // EVENTS AT THE PORT REGISTER
  input  logic                              frame_start,
  input  logic                              restart,
  input  logic                              sample_point,

  // START-UP
  output logic                              boot_busy,
  output logic                              boot_desc,

  // TELLTALE PLANE
  output logic                              desc_load,
  output logic                              tt_restart,
  output logic                              tt_restart_at_2,
  output sdp_pkg::window_t [7:0]            desc,
  output logic [10:0]                       desc_width,
  output logic [9:0]                        desc_height,

  // SET IN FORCE
  output sdp_pkg::region_t [NUM_REGIONS-1:0] regions,
  output logic [NUM_REGIONS-1:0]            region_enable,
  output logic [10:0]                       width,
  output logic [9:0]                        height,
  output logic                              freeze_enable,
  output logic [3:0]                        freeze_threshold,
  output logic                              origin_patch,
  output logic [NUM_REGIONS-1:0]            origin_member
);

  // Reset values of the committed set, loaded when the bus set is not clean.
  localparam logic [10:0] RESET_WIDTH     = 11'd1920;
  localparam logic [9:0]  RESET_HEIGHT    = 10'd720;
  localparam logic [3:0]  RESET_THRESHOLD = 4'd3;

  localparam logic [1:0] BOOT_LOAD  = 2'd0;
  localparam logic [1:0] BOOT_APPLY = 2'd1;
  localparam logic [1:0] BOOT_WAIT  = 2'd2;
  localparam logic [1:0] BOOT_DONE  = 2'd3;

  // START-UP LOAD
  // Both copies are loaded while the synchronous reset still holds, so the
  // status registers never see a set that was not loaded.
  logic [1:0] boot_step;
  logic       unconfigured;
  logic       staged;
  logic       pending;
  logic       take_bus;
  logic       take_commit;
  logic       use_reset_set;
  logic       apply;

  assign pending       = commit_req && !commit_ack;
  assign take_commit   = (sample_point || restart) && pending;
  assign take_bus      = (boot_step == BOOT_LOAD) || take_commit;
  assign use_reset_set = (boot_step == BOOT_LOAD) && !commit_clean;
  assign boot_busy     = boot_step != BOOT_DONE;
  assign boot_desc     = (boot_step == BOOT_WAIT) && srst_n;
  assign apply         = (boot_step == BOOT_APPLY) || origin_patch || (frame_start && !restart && staged);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot_step       <= BOOT_LOAD;
      unconfigured    <= 1'b1;
      staged          <= 1'b0;
      origin_patch    <= 1'b0;
      desc_load       <= 1'b0;
      tt_restart      <= 1'b0;
      tt_restart_at_2 <= 1'b0;
    end else begin
      if (boot_step != BOOT_DONE && (boot_step != BOOT_WAIT || srst_n)) begin
        boot_step <= boot_step + 2'd1;
      end

      if (boot_step == BOOT_LOAD) begin
        unconfigured <= !commit_clean;
      end else if (take_commit) begin
        unconfigured <= 1'b0;
      end

      if (sample_point && pending) begin
        staged <= 1'b1;
      end else if (frame_start) begin
        staged <= 1'b0;
      end

      // A restart applies its set one cycle late. Its first pixel takes
      // region membership from the new copy through origin_member, and the
      // input stage judges the pixel after it against the sampled size.
      origin_patch    <= restart && (staged || pending);
      desc_load       <= boot_desc || sample_point || restart;
      tt_restart      <= boot_desc || restart;
      tt_restart_at_2 <= restart;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_ack <= 1'b0;
      no_config  <= 1'b0;
    end else begin
      commit_ack <= commit_ack ? commit_req : take_commit;
      no_config  <= unconfigured;
    end
  end

  // SAMPLED COPY
  logic                              staging_clock;
  sdp_pkg::region_t [NUM_REGIONS-1:0] staging_regions;
  logic [NUM_REGIONS-1:0]            staging_enable;
  logic                              staging_freeze_enable;
  logic [3:0]                        staging_threshold;

  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (take_bus),
    .scan_en   (scan_en),
    .gclk      (staging_clock)
  );

  sdp_pkg::window_t [7:0] windows_in;

  always_comb begin
    windows_in = bus_cfg.windows;
    for (int k = 0; k < sdp_pkg::NUM_WINDOWS; k++) begin
      windows_in[k].enable = bus_cfg.windows[k].enable && !use_reset_set;
    end
  end

  always_ff @(posedge staging_clock) begin
    desc                  <= windows_in;
    staging_regions       <= bus_cfg.regions[NUM_REGIONS-1:0];
    staging_enable        <= use_reset_set ? '0 : bus_cfg.region_enable[NUM_REGIONS-1:0];
    desc_width            <= use_reset_set ? RESET_WIDTH : bus_cfg.width;
    desc_height           <= use_reset_set ? RESET_HEIGHT : bus_cfg.height;
    staging_freeze_enable <= bus_cfg.freeze_enable && !use_reset_set;
    staging_threshold     <= use_reset_set ? RESET_THRESHOLD : bus_cfg.freeze_threshold;
  end

  for (genvar i = 0; i < NUM_REGIONS; i++) begin : g_origin
    assign origin_member[i] = staging_enable[i] && (staging_regions[i].x_min == 11'd0)
                           && (staging_regions[i].y_min == 10'd0);
  end

  // COPY IN FORCE
  logic        active_clock;
  logic [10:0] width_in_force;
  logic [9:0]  height_in_force;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gclk      (active_clock)
  );

  always_ff @(posedge active_clock) begin
    regions          <= staging_regions;
    region_enable    <= staging_enable;
    width_in_force   <= desc_width;
    height_in_force  <= desc_height;
    freeze_enable    <= staging_freeze_enable;
    freeze_threshold <= staging_threshold;
  end

  // Size at the input stage
  assign width  = origin_patch ? desc_width : width_in_force;
  assign height = origin_patch ? desc_height : height_in_force;

endmodule
