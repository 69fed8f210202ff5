module commit_take_check (
  input            clk,
  input            rst_in_n,
  input            in_valid,
  input  [23:0]    in_data,
  input            in_sof,
  input            in_eol,
  input  [7:0]     in_frame,
  input  [8:0]     fifo_free,
  input  [4:0]     tt_level,
  input            pix_in_reset,
  input            commit_clean,
  input            request,
  input            withdraw,
  input            bus_write,
  input  [2117:0]  bus_value
);

  localparam SET = 926;

  wire             gold_ack, gate_ack;

  // BUS SIDE
  // The request rises only with the acknowledgement low, and the committed set changes only in a cycle that
  // leaves the request low: the register file refuses committed writes while a commit is pending, and its
  // reset clears the request and the set together.
  reg              commit_req = 1'b0;
  reg  [2117:0]    bus_bits = 2118'd0;
  wire             req_next = !withdraw && (commit_req || (request && !gold_ack));

  always @(posedge clk) begin
    commit_req <= req_next;
    if (bus_write && !req_next) bus_bits <= bus_value;
  end

  // INPUT STAGE
  wire             rst_n;
  wire             srst_n;
  wire             frame_start;
  wire             restart;
  wire             sample_point;
  wire             pixel_valid;
  wire [10:0]      pixel_x;
  wire [9:0]       pixel_y;

  wire             gold_no_config, gate_no_config;
  wire             gold_busy, gate_busy;
  wire             gold_boot_desc, gate_boot_desc;
  wire             gold_desc_load, gate_desc_load;
  wire             gold_restart, gate_restart;
  wire             gold_restart_2, gate_restart_2;
  wire [591:0]     gold_desc, gate_desc;
  wire [10:0]      gold_desc_width, gate_desc_width;
  wire [9:0]       gold_desc_height, gate_desc_height;
  wire [887:0]     gold_regions, gate_regions;
  wire [11:0]      gold_enable, gate_enable;
  wire [10:0]      gold_width, gate_width;
  wire [9:0]       gold_height, gate_height;
  wire             gold_freeze, gate_freeze;
  wire [3:0]       gold_threshold, gate_threshold;
  wire [11:0]      gold_member, gate_member;
  wire [1:0]       gold_boot_step, gate_boot_step;
  wire             gold_staged, gate_staged;
  wire             gold_patch, gate_patch;
  wire [SET-1:0]   gold_staging, gate_staging;
  wire [SET-1:0]   gold_active, gate_active;
  wire [SET-1:0]   bus_view;
  wire [591:0]     bus_windows;

  commit_env env (
    .clk (clk), .rst_in_n (rst_in_n), .in_valid (in_valid), .in_data (in_data), .in_sof (in_sof),
    .in_eol (in_eol), .in_frame (in_frame), .fifo_free (fifo_free), .tt_level (tt_level),
    .pix_in_reset (pix_in_reset), .width (gold_width), .height (gold_height), .boot_busy (gold_busy),
    .boot_desc (gold_boot_desc), .rst_n (rst_n), .srst_n (srst_n), .frame_start (frame_start),
    .restart (restart), .sample_point (sample_point), .pixel_valid (pixel_valid), .pixel_x (pixel_x),
    .pixel_y (pixel_y)
  );

  commit_scope gold (
    .clk (clk), .rst_n (rst_n), .srst_n (srst_n), .bus_bits (bus_bits), .commit_req (commit_req),
    .commit_clean (commit_clean), .frame_start (frame_start), .restart (restart), .sample_point (sample_point),
    .pixel_valid (pixel_valid), .pixel_x (pixel_x), .pixel_y (pixel_y),
    .commit_ack (gold_ack), .no_config (gold_no_config), .boot_busy (gold_busy), .boot_desc (gold_boot_desc),
    .desc_load (gold_desc_load), .tt_restart (gold_restart), .tt_restart_at_2 (gold_restart_2),
    .desc (gold_desc), .desc_width (gold_desc_width), .desc_height (gold_desc_height),
    .regions (gold_regions), .region_enable (gold_enable), .width (gold_width), .height (gold_height),
    .freeze_enable (gold_freeze), .freeze_threshold (gold_threshold), .member (gold_member),
    .boot_step (gold_boot_step), .staged (gold_staged), .origin_patch (gold_patch), .staging (gold_staging),
    .active (gold_active), .bus_view (bus_view), .bus_windows (bus_windows)
  );

  commit_scope_gate gate (
    .clk (clk), .rst_n (rst_n), .srst_n (srst_n), .bus_bits (bus_bits), .commit_req (commit_req),
    .commit_clean (commit_clean), .frame_start (frame_start), .restart (restart), .sample_point (sample_point),
    .pixel_valid (pixel_valid), .pixel_x (pixel_x), .pixel_y (pixel_y),
    .commit_ack (gate_ack), .no_config (gate_no_config), .boot_busy (gate_busy), .boot_desc (gate_boot_desc),
    .desc_load (gate_desc_load), .tt_restart (gate_restart), .tt_restart_at_2 (gate_restart_2),
    .desc (gate_desc), .desc_width (gate_desc_width), .desc_height (gate_desc_height),
    .regions (gate_regions), .region_enable (gate_enable), .width (gate_width), .height (gate_height),
    .freeze_enable (gate_freeze), .freeze_threshold (gate_threshold), .member (gate_member),
    .boot_step (gate_boot_step), .staged (gate_staged), .origin_patch (gate_patch), .staging (gate_staging),
    .active (gate_active), .bus_view (), .bus_windows ()
  );

  // OUTPUTS AGREE IN EVERY STEP
  // The origin patch and the origin members are read only by the membership, which is compared instead.
  always @* begin
    assert (gold_ack == gate_ack);
    assert (gold_no_config == gate_no_config);
    assert (gold_busy == gate_busy);
    assert (gold_boot_desc == gate_boot_desc);
    assert (gold_desc_load == gate_desc_load);
    assert (gold_restart == gate_restart);
    assert (gold_restart_2 == gate_restart_2);
    assert (gold_desc == gate_desc);
    assert (gold_desc_width == gate_desc_width);
    assert (gold_desc_height == gate_desc_height);
    assert (gold_regions == gate_regions);
    assert (gold_enable == gate_enable);
    assert (gold_width == gate_width);
    assert (gold_height == gate_height);
    assert (gold_freeze == gate_freeze);
    assert (gold_threshold == gate_threshold);
    assert (gold_member == gate_member);
  end

  // LEMMAS
  // While the acknowledgement is up the copy taken last equals the bus side; where the two differ in the
  // staged flag or the origin patch, the copy in force already equals it, and the pixel sits at (0, 0).
  always @* begin
    assert (!(commit_req && gold_ack && gold_boot_step != 2'd0)
            || (gold_staging == bus_view && gold_desc == bus_windows));
    assert (!(gold_staged != gate_staged || gold_patch != gate_patch) || gold_active == gold_staging);
    assert (gold_patch == gate_patch || (pixel_x == 11'd0 && pixel_y == 10'd0));
  end

endmodule
