// Bus-side register file with the commit, clear, memory and pixel-update handshakes.
module csr #(
  parameter int NUM_REGIONS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  logic                   core_in_reset,

  // REQUEST FROM THE SLAVE
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic                   req_core_side,
  input  logic [15:2]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic [3:0]             req_wstrb,
  output logic                   resp_done,
  output logic                   resp_error,
  output logic                   resp_load,
  output logic [31:0]            resp_rdata,

  // CORE
  output sdp_pkg::config_t       bus_cfg,
  output logic                   commit_req,
  output logic                   commit_clean,
  output logic                   fallback_clear_toggle,
  output logic [19:0]            fallback_clear_bits,
  output logic                   error_clear_toggle,
  output logic [4:0]             error_clear_bits,
  output logic                   mem_req,
  output logic                   mem_write,
  output logic                   mem_target,   // 0 palette, 1 icon
  output logic [11:0]            mem_addr,
  output logic [31:0]            mem_wdata,
  output logic [3:0]             mem_wstrb,
  input  logic                   mem_done,
  input  logic [31:0]            mem_rdata,
  input  logic                   commit_ack,
  input  logic                   no_config,
  input  logic [19:0]            fallback_state,
  input  logic [4:0]             error_state,
  input  logic [19:0][31:0]      region_result,
  input  logic [3:0]             freeze_count,
  input  logic [7:0]             freeze_prev_frame,
  input  logic [31:0]            freeze_signature,
  input  logic [15:0]            frame_count,
  input  logic                   fault_crc_status,
  input  logic                   fault_frozen_status,

  // FIFO AND PIXEL SIDE
  output logic                   parity_invert,
  output logic                   pix_update_req,
  input  logic                   pix_update_ack,
  input  logic                   pix_aligned,
  output logic                   out_enable,
  output logic [11:0]            h_active,
  output logic [11:0]            h_total,
  output logic [11:0]            hsync_start,
  output logic [11:0]            hsync_end,
  output logic [10:0]            v_active,
  output logic [10:0]            v_total,
  output logic [10:0]            vsync_start,
  output logic [10:0]            vsync_end,
  output logic [23:0]            underflow_colour
);

  import sdp_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;

  // BYTE LANES
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return result;
  endfunction

  // STORAGE
  window_t [NUM_WINDOWS-1:0] windows;
  region_t [NUM_REGIONS-1:0] regions;
  logic [NUM_REGIONS-1:0]    region_enable;
  logic [10:0]               frame_width;
  logic [9:0]                frame_height;
  logic                      freeze_enable;
  logic [3:0]                freeze_threshold;

  // CORE HANDSHAKES
  // commit_ack and mem_done are sampled before use, so that the decisions
  // behind them have a whole AXI cycle.
  logic commit_ack_seen;
  logic mem_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack_seen <= 1'b0;
      mem_done_seen   <= 1'b0;
    end else begin
      commit_ack_seen <= commit_ack;
      mem_done_seen   <= mem_done;
    end
  end

  // HANDSHAKE STATUS
  logic pix_ack_seen;
  logic aligned_seen;
  logic commit_pending;
  logic pix_pending;

  sync_2ff u_pix_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_update_ack),
    .q     (pix_ack_seen)
  );

  sync_2ff u_aligned_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_aligned),
    .q     (aligned_seen)
  );

  assign commit_pending = commit_req || commit_ack_seen;
  assign pix_pending    = pix_update_req || pix_ack_seen;

  // ADDRESS DECODE
  logic       low_hit;
  logic       window_hit;
  logic       region_hit;
  logic       palette_hit;
  logic       icon_hit;
  logic       memory_hit;
  logic [2:0] window_index;
  logic [4:0] region_index;
  logic [1:0] slot;

  assign low_hit        = req_addr[15:8] == '0;
  assign window_hit     = (req_addr[15:8] == 8'h01) && !req_addr[4];
  assign region_hit     = (req_addr[15:10] == '0) && req_addr[9] && (req_addr[8:4] < 5'd20);
  assign palette_hit    = req_addr[15:10] == 6'd1;
  assign icon_hit       = req_addr[15:14] == 2'd1;
  assign memory_hit     = palette_hit || icon_hit;
  assign window_index   = req_addr[7:5];
  assign region_index   = req_addr[8:4];
  assign slot           = req_addr[3:2];

  // REGISTER VIEWS
  logic [31:0] ctrl_view;
  logic [31:0] frame_size_view;
  logic [31:0] freeze_ctrl_view;
  logic [31:0] region_enable_view;
  logic [31:0] h_timing_view;
  logic [31:0] h_sync_view;
  logic [31:0] v_timing_view;
  logic [31:0] v_sync_view;
  logic [31:0] colour_view;
  logic [31:0] window_view [NUM_WINDOWS][4];
  logic [31:0] region_view [NUM_REGIONS][4];

  assign ctrl_view          = {30'b0, parity_invert, out_enable};
  assign frame_size_view    = {6'b0, frame_height, 5'b0, frame_width};
  assign freeze_ctrl_view   = {20'b0, freeze_threshold, 7'b0, freeze_enable};
  assign region_enable_view = 32'(region_enable);
  assign h_timing_view      = {4'b0, h_total, 4'b0, h_active};
  assign h_sync_view        = {4'b0, hsync_end, 4'b0, hsync_start};
  assign v_timing_view      = {5'b0, v_total, 5'b0, v_active};
  assign v_sync_view        = {5'b0, vsync_end, 5'b0, vsync_start};
  assign colour_view        = {8'b0, underflow_colour};

  for (genvar k = 0; k < NUM_WINDOWS; k++) begin : g_window_view
    assign window_view[k][0] = {7'b0, windows[k].step, 8'b0, windows[k].palette, 3'b0, windows[k].enable};
    assign window_view[k][1] = {6'b0, windows[k].y0, 5'b0, windows[k].x0};
    assign window_view[k][2] = {windows[k].dst_h, windows[k].dst_w, 1'b0, windows[k].src_h, 1'b0, windows[k].src_w};
    assign window_view[k][3] = {23'b0, windows[k].base};
  end

  for (genvar i = 0; i < NUM_REGIONS; i++) begin : g_region_view
    assign region_view[i][0] = {5'b0, regions[i].x_max, 5'b0, regions[i].x_min};
    assign region_view[i][1] = {6'b0, regions[i].y_max, 6'b0, regions[i].y_min};
    assign region_view[i][2] = regions[i].expect_crc;
    assign region_view[i][3] = region_result[i];
  end

  // READ DATA AND ACCESS CLASS
  logic [31:0] read_value;
  logic        mapped;
  logic        committed;
  logic        pixel_setting;

  always_comb begin
    read_value    = '0;
    mapped        = 1'b0;
    committed     = 1'b0;
    pixel_setting = 1'b0;

    if (low_hit) begin
      mapped = 1'b1;
      unique case (req_addr[7:2])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {20'b0, 4'(NUM_WINDOWS), 3'b0, 5'(NUM_REGIONS)};
        6'h02: begin
          read_value    = ctrl_view;
          pixel_setting = 1'b1;
        end
        6'h03: read_value = {31'b0, commit_pending};
        6'h04: read_value = {25'b0, aligned_seen, fault_frozen_status, fault_crc_status, core_in_reset,
                             no_config, pix_pending, commit_pending};
        6'h05: read_value = 32'(fallback_state[NUM_REGIONS-1:0]);
        6'h06: read_value = {27'b0, error_state};
        6'h07: read_value = {16'b0, frame_count};
        6'h08: begin
          read_value = frame_size_view;
          committed  = 1'b1;
        end
        6'h09: begin
          read_value = freeze_ctrl_view;
          committed  = 1'b1;
        end
        6'h0A: read_value = {16'b0, freeze_prev_frame, 4'b0, freeze_count};
        6'h0B: read_value = freeze_signature;
        6'h0C: begin
          read_value = region_enable_view;
          committed  = 1'b1;
        end
        6'h10: begin
          read_value    = h_timing_view;
          pixel_setting = 1'b1;
        end
        6'h11: begin
          read_value    = h_sync_view;
          pixel_setting = 1'b1;
        end
        6'h12: begin
          read_value    = v_timing_view;
          pixel_setting = 1'b1;
        end
        6'h13: begin
          read_value    = v_sync_view;
          pixel_setting = 1'b1;
        end
        6'h14: begin
          read_value    = colour_view;
          pixel_setting = 1'b1;
        end
        6'h15: read_value = {31'b0, pix_pending};
        default: mapped = 1'b0;
      endcase
    end

    if (window_hit) begin
      mapped     = 1'b1;
      committed  = 1'b1;
      read_value = window_view[window_index][slot];
    end

    // Slots above NUM_REGIONS read 0 and take writes with OKAY.
    if (region_hit) begin
      mapped = 1'b1;
      for (int i = 0; i < NUM_REGIONS; i++) begin
        if (region_index == 5'(i)) begin
          committed  = slot != 2'd3;
          read_value = region_view[i][slot];
        end
      end
    end
  end

  // RESPONSE
  logic refused;
  logic register_access;
  logic core_abort;
  logic mem_release;
  logic mem_finish;
  logic write_accept;

  assign refused = !mapped
                || (req_write && committed && commit_pending)
                || (req_write && pixel_setting && pix_pending);

  assign core_abort      = req_valid && req_core_side && core_in_reset;
  assign register_access = req_valid && !memory_hit && !core_abort;
  assign mem_finish      = mem_release && !mem_done_seen && !core_abort;
  assign write_accept    = register_access && req_write && !refused;

  assign resp_done  = register_access || mem_finish || core_abort;
  assign resp_error = core_abort || (register_access && refused);
  assign resp_load  = !req_write && (register_access || (mem_req && mem_done_seen));
  assign resp_rdata = mem_req ? mem_rdata : read_value;

  // MEMORY REQUEST
  // The memory fields come straight from the slave's captured request, which
  // holds until the transfer is answered.
  assign mem_write  = req_write;
  assign mem_target = icon_hit;
  assign mem_addr   = {req_addr[13:10] & {4{icon_hit}}, req_addr[9:2]};
  assign mem_wdata  = req_wdata;
  assign mem_wstrb  = req_wstrb;

  always_ff @(posedge clk) begin
    if (!srst_n || core_abort) begin
      mem_req     <= 1'b0;
      mem_release <= 1'b0;
    end else if (mem_req) begin
      if (mem_done_seen) begin
        mem_req     <= 1'b0;
        mem_release <= 1'b1;
      end
    end else if (mem_release) begin
      if (!mem_done_seen) begin
        mem_release <= 1'b0;
      end
    end else if (req_valid && memory_hit) begin
      mem_req <= 1'b1;
    end
  end

  // WRITE STROBES
  logic [31:0] strobed_data;
  logic        commit_write;
  logic        pix_update_write;
  logic        fallback_write;
  logic        error_write;
  logic        low_write;
  logic        committed_write;

  assign low_write        = write_accept && low_hit;
  assign commit_write     = low_write && (req_addr[7:2] == 6'h03) && strobed_data[0];
  assign pix_update_write = low_write && (req_addr[7:2] == 6'h15) && strobed_data[0];
  assign fallback_write   = low_write && (req_addr[7:2] == 6'h05);
  assign error_write      = low_write && (req_addr[7:2] == 6'h06);
  assign committed_write  = write_accept && committed;
  assign strobed_data     = merge('0, req_wdata, req_wstrb);

  // COMMIT, UPDATE AND CLEAR HANDSHAKES
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_req     <= 1'b0;
      commit_clean   <= 1'b0;
      pix_update_req <= 1'b0;
    end else begin
      if (commit_req && commit_ack_seen) begin
        commit_req   <= 1'b0;
        commit_clean <= 1'b1;
      end else if (commit_write && !commit_pending) begin
        commit_req <= 1'b1;
      end

      if (committed_write) begin
        commit_clean <= 1'b0;
      end

      if (pix_update_req && pix_ack_seen) begin
        pix_update_req <= 1'b0;
      end else if (pix_update_write && !pix_pending) begin
        pix_update_req <= 1'b1;
      end
    end
  end

  // The toggles return to 0 while the core is in reset, where the core's
  // edge detectors also restart from 0. The bits clear with them, because the
  // core's reset as seen here also rises at the start of an AXI reset, and a
  // toggle edge with the last written bits would then clear them in a core
  // that is still running.
  logic clear_reset;

  assign clear_reset = !srst_n || core_in_reset;

  // Slices take whole registers, so FALLBACK_SLICE must be 20 or more and
  // ERROR_SLICE 5 or more.
  localparam int FALLBACK_SLICE = 64;
  localparam int FALLBACK_GATES = (20 + 1 > FALLBACK_SLICE) ? 2 : 1;
  localparam int ERROR_SLICE    = 8;
  localparam int ERROR_GATES    = (5 + 1 > ERROR_SLICE) ? 2 : 1;

  logic                      fallback_load;
  logic                      error_load;
  logic [FALLBACK_GATES-1:0] fallback_clock;
  logic [ERROR_GATES-1:0]    error_clock;

  assign fallback_load = fallback_write || clear_reset;
  assign error_load    = error_write || clear_reset;

  for (genvar s = 0; s < FALLBACK_GATES; s++) begin : g_fallback_slice
    clock_gate u_fallback_gate (
      .clk     (clk),
      .enable  (fallback_load),
      .scan_en (scan_en),
      .gclk    (fallback_clock[s])
    );
  end

  for (genvar s = 0; s < ERROR_GATES; s++) begin : g_error_slice
    clock_gate u_error_gate (
      .clk     (clk),
      .enable  (error_load),
      .scan_en (scan_en),
      .gclk    (error_clock[s])
    );
  end

  always_ff @(posedge fallback_clock[0]) begin
    fallback_clear_bits <= clear_reset ? 20'd0 : 20'(strobed_data[NUM_REGIONS-1:0]);
  end

  always_ff @(posedge fallback_clock[FALLBACK_GATES-1]) begin
    fallback_clear_toggle <= !clear_reset && !fallback_clear_toggle;
  end

  always_ff @(posedge error_clock[0]) begin
    error_clear_bits <= clear_reset ? 5'd0 : strobed_data[4:0];
  end

  always_ff @(posedge error_clock[ERROR_GATES-1]) begin
    error_clear_toggle <= !clear_reset && !error_clear_toggle;
  end

  // GATED REGISTER GROUPS
  // Each group is clocked only while it is written or cleared.
  logic misc_clock;
  logic pixel_clock;
  logic misc_enable;
  logic pixel_enable;

  assign misc_enable  = !srst_n || (low_write && committed);
  assign pixel_enable = !srst_n || (low_write && pixel_setting);

  clock_gate u_misc_gate (
    .clk       (clk),
    .enable    (misc_enable),
    .scan_en   (scan_en),
    .gclk      (misc_clock)
  );

  clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (pixel_enable),
    .scan_en   (scan_en),
    .gclk      (pixel_clock)
  );

  // FRAME SIZE, MONITOR AND REGION ENABLES
  logic [31:0] frame_size_write;
  logic [31:0] freeze_ctrl_write;
  logic [31:0] region_enable_write;

  assign frame_size_write    = merge(frame_size_view, req_wdata, req_wstrb);
  assign freeze_ctrl_write   = merge(freeze_ctrl_view, req_wdata, req_wstrb);
  assign region_enable_write = merge(region_enable_view, req_wdata, req_wstrb);

  always_ff @(posedge misc_clock) begin
    if (!srst_n) begin
      frame_width      <= 11'd1920;
      frame_height     <= 10'd720;
      freeze_enable    <= 1'b0;
      freeze_threshold <= 4'd3;
      region_enable    <= '0;
    end else begin
      unique case (req_addr[7:2])
        6'h08: begin
          frame_width  <= frame_size_write[10:0];
          frame_height <= frame_size_write[25:16];
        end
        6'h09: begin
          freeze_enable    <= freeze_ctrl_write[0];
          freeze_threshold <= freeze_ctrl_write[11:8];
        end
        6'h0C: region_enable <= region_enable_write[NUM_REGIONS-1:0];
        default: ;
      endcase
    end
  end

  // PIXEL-SIDE SETTINGS AND CTRL
  logic [31:0] ctrl_write;
  logic [31:0] h_timing_write;
  logic [31:0] h_sync_write;
  logic [31:0] v_timing_write;
  logic [31:0] v_sync_write;
  logic [31:0] colour_write;

  assign ctrl_write     = merge(ctrl_view, req_wdata, req_wstrb);
  assign h_timing_write = merge(h_timing_view, req_wdata, req_wstrb);
  assign h_sync_write   = merge(h_sync_view, req_wdata, req_wstrb);
  assign v_timing_write = merge(v_timing_view, req_wdata, req_wstrb);
  assign v_sync_write   = merge(v_sync_view, req_wdata, req_wstrb);
  assign colour_write   = merge(colour_view, req_wdata, req_wstrb);

  always_ff @(posedge pixel_clock) begin
    if (!srst_n) begin
      out_enable       <= 1'b1;
      parity_invert    <= 1'b0;
      h_active         <= 12'd1920;
      h_total          <= 12'd2200;
      hsync_start      <= 12'd2008;
      hsync_end        <= 12'd2052;
      v_active         <= 11'd720;
      v_total          <= 11'd750;
      vsync_start      <= 11'd725;
      vsync_end        <= 11'd730;
      underflow_colour <= 24'hFF00FF;
    end else begin
      unique case (req_addr[7:2])
        6'h02: begin
          out_enable    <= ctrl_write[0];
          parity_invert <= ctrl_write[1];
        end
        6'h10: begin
          h_active <= h_timing_write[11:0];
          h_total  <= h_timing_write[27:16];
        end
        6'h11: begin
          hsync_start <= h_sync_write[11:0];
          hsync_end   <= h_sync_write[27:16];
        end
        6'h12: begin
          v_active <= v_timing_write[10:0];
          v_total  <= v_timing_write[26:16];
        end
        6'h13: begin
          vsync_start <= v_sync_write[10:0];
          vsync_end   <= v_sync_write[26:16];
        end
        6'h14: underflow_colour <= colour_write[23:0];
        default: ;
      endcase
    end
  end

  // WINDOW DESCRIPTORS
  for (genvar k = 0; k < NUM_WINDOWS; k++) begin : g_window
    logic        window_clock;
    logic        window_enable;
    window_t     window_q;
    logic [31:0] window_write [4];

    assign windows[k] = window_q;

    for (genvar s = 0; s < 4; s++) begin : g_merge
      assign window_write[s] = merge(window_view[k][s], req_wdata, req_wstrb);
    end

    assign window_enable = !srst_n || (write_accept && window_hit && (window_index == 3'(k)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (window_enable),
      .scan_en   (scan_en),
      .gclk      (window_clock)
    );

    always_ff @(posedge window_clock) begin
      if (!srst_n) begin
        window_q <= '0;
      end else begin
        unique case (slot)
          2'd0: begin
            window_q.enable  <= window_write[0][0];
            window_q.palette <= window_write[0][7:4];
            window_q.step    <= window_write[0][24:16];
          end
          2'd1: begin
            window_q.x0 <= window_write[1][10:0];
            window_q.y0 <= window_write[1][25:16];
          end
          2'd2: begin
            window_q.src_w <= window_write[2][6:0];
            window_q.src_h <= window_write[2][14:8];
            window_q.dst_w <= window_write[2][23:16];
            window_q.dst_h <= window_write[2][31:24];
          end
          2'd3: window_q.base <= window_write[3][8:0];
        endcase
      end
    end
  end

  // REGION RECTANGLES AND EXPECTED CRCS
  for (genvar i = 0; i < NUM_REGIONS; i++) begin : g_region
    logic        region_clock;
    logic        region_write_enable;
    region_t     region_q;
    logic [31:0] region_write [3];

    assign regions[i] = region_q;

    for (genvar s = 0; s < 3; s++) begin : g_merge
      assign region_write[s] = merge(region_view[i][s], req_wdata, req_wstrb);
    end

    assign region_write_enable = !srst_n || (write_accept && region_hit && (region_index == 5'(i)) && (slot != 2'd3));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (region_write_enable),
      .scan_en   (scan_en),
      .gclk      (region_clock)
    );

    always_ff @(posedge region_clock) begin
      if (!srst_n) begin
        region_q <= '0;
      end else begin
        unique case (slot)
          2'd0: begin
            region_q.x_min <= region_write[0][10:0];
            region_q.x_max <= region_write[0][26:16];
          end
          2'd1: begin
            region_q.y_min <= region_write[1][9:0];
            region_q.y_max <= region_write[1][25:16];
          end
          2'd2: region_q.expect_crc <= region_write[2];
          default: ;
        endcase
      end
    end
  end

  // COMMITTED SET
  always_comb begin
    bus_cfg                  = '0;
    bus_cfg.windows          = windows;
    bus_cfg.width            = frame_width;
    bus_cfg.height           = frame_height;
    bus_cfg.freeze_enable    = freeze_enable;
    bus_cfg.freeze_threshold = freeze_threshold;
    for (int i = 0; i < NUM_REGIONS; i++) begin
      bus_cfg.regions[i]       = regions[i];
      bus_cfg.region_enable[i] = region_enable[i];
    end
  end

endmodule
