// Timing generator, FIFO alignment and pixel-side error detection on the pixel clock.
module pix_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // BUS-SIDE SETTINGS
  input  logic        update_req,
  output logic        update_ack,
  input  logic        bus_out_enable,
  input  logic [11:0] bus_h_active,
  input  logic [11:0] bus_h_total,
  input  logic [11:0] bus_hsync_start,
  input  logic [11:0] bus_hsync_end,
  input  logic [10:0] bus_v_active,
  input  logic [10:0] bus_v_total,
  input  logic [10:0] bus_vsync_start,
  input  logic [10:0] bus_vsync_end,
  input  logic [23:0] bus_underflow_colour,

  // FIFO HEAD
  input  logic        head_valid,
  input  logic [29:0] head_word,
  input  logic        core_in_reset,
  output logic        head_pop,

  // EAST PORT
  output logic [23:0] out_data,
  output logic        out_de,
  output logic        out_hsync,
  output logic        out_vsync,
  output logic        aligned,

  // EVENTS TO THE CORE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_in_reset,
  output logic        pix_underflow,
  output logic        pix_realign,
  output logic        pix_parity
);

  // SETTINGS HANDSHAKE
  logic        update_seen;
  logic        axi_running;
  logic        load;
  logic        raster_end;
  logic        align_now;
  logic        out_enable;
  logic [11:0] h_active;
  logic [11:0] h_total;
  logic [11:0] hsync_start;
  logic [11:0] hsync_end;
  logic [10:0] v_active;
  logic [10:0] v_total;
  logic [10:0] vsync_start;
  logic [10:0] vsync_end;
  logic [23:0] underflow_colour;

  sync_2ff u_update_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_req),
    .q     (update_seen)
  );

  sync_2ff u_axi_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axi_rst_n),
    .q     (axi_running)
  );

  // The bus side clears its settings two AXI cycles after its reset is
  // asserted, and axi_running falls before that, so a load never mixes old
  // and cleared settings. While no picture is shown (disabled or unaligned)
  // the settings load at once and the raster restarts from them. The raster
  // start that aligns the output already shows its first word, so a request
  // seen there waits for the raster end.
  assign load = update_seen && !update_ack && axi_running
             && (!out_enable || (!aligned && !align_now) || raster_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
    end else if (!update_seen) begin
      update_ack <= 1'b0;
    end else if (load) begin
      update_ack <= 1'b1;
    end
  end

  // SETTINGS
  // Slices take whole settings in the order of SETTING_WIDTHS, so
  // SETTINGS_SLICE must be 24 or more. The gates in this unit also open
  // while rst_n is low. A simulation that starts in reset gives the flops no
  // falling reset edge, and they then take their reset values only from a
  // clock edge. The edge on which the reset ends is then a load too, so each
  // register takes its reset value unless load is high, and load is low
  // throughout a reset.
  localparam int SETTINGS_SLICE = 64;
  localparam int SETTING_WIDTHS [10] = '{1, 12, 12, 12, 12, 11, 11, 11, 11, 24};

  function automatic logic [9:0][3:0] setting_gates();
    logic [9:0][3:0] gates;
    int              slice;
    int              used;
    slice = 0;
    used  = 0;
    for (int index = 0; index < 10; index++) begin
      if (used + SETTING_WIDTHS[index] > SETTINGS_SLICE) begin
        slice++;
        used = 0;
      end
      used += SETTING_WIDTHS[index];
      gates[index] = 4'(slice);
    end
    return gates;
  endfunction

  localparam logic [9:0][3:0] SETTING_GATE   = setting_gates();
  localparam int              SETTINGS_GATES = int'(SETTING_GATE[9]) + 1;

  logic                      settings_load;
  logic [SETTINGS_GATES-1:0] settings_clock;

  assign settings_load = !rst_n || load;

  for (genvar s = 0; s < SETTINGS_GATES; s++) begin : g_settings_slice
    clock_gate u_settings_gate (
      .clk     (clk),
      .enable  (settings_load),
      .scan_en (scan_en),
      .gclk    (settings_clock[s])
    );
  end

  always_ff @(posedge settings_clock[SETTING_GATE[0]] or negedge rst_n) begin
    if (!rst_n) out_enable <= 1'b1;
    else        out_enable <= load ? bus_out_enable : 1'b1;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[1]] or negedge rst_n) begin
    if (!rst_n) h_active <= 12'd1920;
    else        h_active <= load ? bus_h_active : 12'd1920;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[2]] or negedge rst_n) begin
    if (!rst_n) h_total <= 12'd2200;
    else        h_total <= load ? bus_h_total : 12'd2200;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[3]] or negedge rst_n) begin
    if (!rst_n) hsync_start <= 12'd2008;
    else        hsync_start <= load ? bus_hsync_start : 12'd2008;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[4]] or negedge rst_n) begin
    if (!rst_n) hsync_end <= 12'd2052;
    else        hsync_end <= load ? bus_hsync_end : 12'd2052;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[5]] or negedge rst_n) begin
    if (!rst_n) v_active <= 11'd720;
    else        v_active <= load ? bus_v_active : 11'd720;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[6]] or negedge rst_n) begin
    if (!rst_n) v_total <= 11'd750;
    else        v_total <= load ? bus_v_total : 11'd750;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[7]] or negedge rst_n) begin
    if (!rst_n) vsync_start <= 11'd725;
    else        vsync_start <= load ? bus_vsync_start : 11'd725;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[8]] or negedge rst_n) begin
    if (!rst_n) vsync_end <= 11'd730;
    else        vsync_end <= load ? bus_vsync_end : 11'd730;
  end

  always_ff @(posedge settings_clock[SETTING_GATE[9]] or negedge rst_n) begin
    if (!rst_n) underflow_colour <= 24'hFF00FF;
    else        underflow_colour <= load ? bus_underflow_colour : 24'hFF00FF;
  end

  // TIMING GENERATOR
  logic [11:0] h;
  logic [10:0] v;
  logic [11:0] h_next;
  logic [10:0] v_next;
  logic        line_end;
  logic        active;
  logic        raster_start;
  logic        line_last;

  assign h_next       = h + 12'd1;
  assign v_next       = v + 11'd1;
  assign line_end     = h_next == h_total;
  assign raster_end   = line_end && (v_next == v_total);
  assign active       = (h < h_active) && (v < v_active);
  assign raster_start = (h == '0) && (v == '0);
  assign line_last    = h_next == h_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
    end else if (!out_enable || line_end || load) begin
      h <= '0;
    end else begin
      h <= h_next;
    end
  end

  // The raster end is a line end, so v loads only at a line end, a load or
  // while disabled. Like the settings' gate, this gate opens in reset and
  // then loads on the edge where the reset ends. v steps only at a line end
  // for that reason, since line_end is low in reset (h at 0, h_total at
  // 2200).
  localparam int LINE_SLICE = 64;
  localparam int LINE_GATES = (11 + LINE_SLICE - 1) / LINE_SLICE;

  logic line_load;

  assign line_load = !rst_n || line_end || load || !out_enable;

  for (genvar s = 0; s < LINE_GATES; s++) begin : g_line_slice
    localparam int LOW  = s * LINE_SLICE;
    localparam int HIGH = (LOW + LINE_SLICE < 11 ? LOW + LINE_SLICE : 11) - 1;

    logic line_clock;

    clock_gate u_line_gate (
      .clk     (clk),
      .enable  (line_load),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
      if (!rst_n) begin
        v[HIGH:LOW] <= '0;
      end else if (out_enable && line_end && !raster_end && !load) begin
        v[HIGH:LOW] <= v_next[HIGH:LOW];
      end else begin
        v[HIGH:LOW] <= '0;
      end
    end
  end

  // ALIGNMENT
  logic head_frame;
  logic head_line;
  logic head_parity_error;
  logic showing;
  logic shown_pop;
  logic underflow;
  logic realign;
  logic parity_error;

  assign head_frame        = head_word[24];
  assign head_line         = head_word[25];
  assign head_parity_error = head_word[29:26] != {^head_word[25:24], ^head_word[23:16], ^head_word[15:8], ^head_word[7:0]};

  // aligned clears one cycle after out_enable falls, and the generator is at
  // the raster start in that cycle, so showing needs out_enable of its own.
  assign align_now    = out_enable && !core_in_reset && !aligned && raster_start && head_valid && head_frame;
  assign showing      = out_enable && ((aligned && !core_in_reset) || align_now);
  assign shown_pop    = showing && active && head_valid;
  assign underflow    = showing && active && !head_valid;
  assign realign      = shown_pop && ((head_frame != raster_start) || (head_line != line_last));
  assign parity_error = shown_pop && head_parity_error;

  // Unaligned, words without a frame mark are dropped and a frame mark waits
  // at the head. Disabled, every word is dropped.
  assign head_pop = shown_pop || (!showing && head_valid && (!head_frame || !out_enable));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!out_enable || core_in_reset || underflow || realign || parity_error) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_de    <= 1'b0;
      out_hsync <= 1'b0;
      out_vsync <= 1'b0;
    end else begin
      out_de    <= out_enable && active;
      out_hsync <= out_enable && (h >= hsync_start) && (h < hsync_end);
      out_vsync <= out_enable && (v >= vsync_start) && (v < vsync_end);
      if (!out_enable || !active) begin
        out_data <= '0;
      end else if (shown_pop) begin
        out_data <= head_word[23:0];
      end else begin
        out_data <= underflow_colour;
      end
    end
  end

  // ERROR EVENTS
  // The toggles return to 0 while the core is in reset, where its
  // synchronizers also restart from 0.
  logic [2:0] event_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_toggle <= '0;
    end else if (core_in_reset) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {parity_error, realign, underflow};
    end
  end

  pulse_sync #(.WIDTH(3)) u_event_sync (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .source_running (!pix_in_reset),
    .toggle         (event_toggle),
    .pulse          ({pix_parity, pix_realign, pix_underflow})
  );

endmodule
