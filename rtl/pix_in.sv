// West port input stage with pixel position, frame checks and flow control.
module pix_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // WEST PORT
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [7:0]  in_frame,
  output logic        in_ready,

  // FRAME SIZE AND ROOM
  input  logic [10:0] width,
  input  logic [9:0]  height,
  input  logic [8:0]  fifo_free,
  input  logic [4:0]  tt_level,
  input  logic        pix_in_reset,
  input  logic        boot_busy,
  input  logic        boot_desc,

  // EVENTS AT THE PORT REGISTER
  output logic        frame_start,
  output logic        restart,
  output logic        sample_point,

  // INPUT REGISTER
  output logic        pixel_valid,
  output logic [23:0] pixel_data,
  output logic [10:0] pixel_x,
  output logic [9:0]  pixel_y,
  output logic        pixel_sof,
  output logic        pixel_eol,
  output logic        pixel_frame_end,
  output logic        pixel_pop,
  output logic        pixel_skip_line,
  output logic        pixel_frame_error,
  output logic        pixel_early_sof,
  output logic        pixel_line_error,
  output logic [7:0]  frame_number
);

  // Pixels accepted but not yet counted in fifo_free: five in the pipe, one
  // at the port and one more while in_ready falls, with margin for the
  // count's own register.
  localparam logic [8:0] FIFO_RESERVE  = 9'd12;

  // Pops that can still come before the queue level shows them.
  localparam logic [4:0] QUEUE_RESERVE = 5'd4;

  // Cycles after a frame end, a restart, an early end of line or the start-up load in which the
  // queue level is not yet trusted and the compare is not yet registered.
  localparam logic [1:0] HOLD_CYCLES   = 2'd3;

  // PORT REGISTER
  logic        port_valid;
  logic        port_ready;
  logic [23:0] port_data;
  logic        port_sof;
  logic        port_eol;
  logic [7:0]  port_frame;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data  <= in_data;
    port_sof   <= in_sof;
    port_eol   <= in_eol;
    port_frame <= in_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  // PREDICTED POSITION
  logic [10:0] next_x;
  logic [9:0]  next_y;
  logic        at_origin;   // (0, 0) is predicted
  logic        beyond;      // the line has passed width-1
  logic        discarding;  // waiting for in_sof
  logic        first_sof;   // no in_sof since the reset
  logic        skip_next;   // the pixel after a restart or an early end of line takes no telltale

  logic        accepted;
  logic        keep;
  logic        x_last;
  logic        x_before_last;
  logic        x_zero;
  logic        y_last;
  logic        at_last_x;
  logic        in_last_line;
  logic        past_width;
  logic        early_eol;
  logic        long_line;
  logic        early_sof;
  logic        long_frame;
  logic        frame_end;
  logic        pop;
  logic        next_is_last;
  logic [10:0] x_now;
  logic [9:0]  y_now;

  assign accepted      = port_valid && port_ready;
  assign keep          = accepted && (port_sof || !(discarding || at_origin));
  assign x_last        = next_x == width - 11'd1;
  assign x_before_last = next_x == width - 11'd2;
  assign x_zero        = next_x == 11'd0;
  assign y_last        = next_y == height - 10'd1;
  assign x_now         = port_sof ? 11'd0 : next_x;
  assign y_now         = port_sof ? 10'd0 : next_y;
  assign at_last_x     = !port_sof && !beyond && x_last;
  assign in_last_line  = !port_sof && y_last;
  assign past_width    = !port_sof && beyond;

  // FRAME CHECKS
  assign frame_start  = accepted && port_sof;
  assign restart      = frame_start && (first_sof || !at_origin);
  assign early_sof    = frame_start && !at_origin;
  assign long_frame   = accepted && !port_sof && at_origin && !discarding;
  assign early_eol    = keep && port_eol && !at_last_x && !past_width;
  assign long_line    = keep && !port_eol && at_last_x;
  assign frame_end    = keep && port_eol && at_last_x && in_last_line;
  assign sample_point = keep && !port_sof && x_zero && y_last;
  assign pop          = keep && !past_width && !restart && !skip_next;

  // The next pixel would be the last of the frame.
  assign next_is_last = keep ? (!port_eol && !port_sof && !beyond && x_before_last && y_last)
                             : (!beyond && x_last && y_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x     <= '0;
      beyond     <= 1'b0;
      discarding <= 1'b1;
      skip_next  <= 1'b0;
    end else begin
      if (keep) begin
        if (port_eol) begin
          next_x <= '0;
          beyond <= 1'b0;
        end else begin
          // A long line can run past any width, so x stops at 2047 rather than wrap to a second x = 0.
          next_x <= (x_now == 11'h7FF) ? x_now : x_now + 11'd1;
          beyond <= past_width || at_last_x;
        end
        skip_next <= restart || early_eol;
      end

      if (frame_start) begin
        discarding <= 1'b0;
      end else if (long_frame) begin
        discarding <= 1'b1;
      end
    end
  end

  // LINE POSITION
  // Between line ends next_y loads the value it holds, and at_origin is
  // already low, since a kept pixel at the origin is always an in_sof.
  // Slices take whole registers, so LINE_SLICE must be 10 or more.
  // The gate also opens while rst_n is low, because a simulation that starts
  // in reset gives the flops no falling reset edge and they then reset only
  // on a clock edge. The edge on which the reset ends is then a load too, so
  // the data path gives the reset values whenever keep is low, which is only
  // in reset while the gate is open.
  localparam int LINE_SLICE = 64;
  localparam int LINE_GATES = (10 + 1 > LINE_SLICE) ? 2 : 1;

  logic                  line_load;
  logic [LINE_GATES-1:0] line_clock;

  assign line_load = !rst_n || (keep && (port_eol || port_sof));

  for (genvar s = 0; s < LINE_GATES; s++) begin : g_line_slice
    clock_gate u_line_gate (
      .clk     (clk),
      .enable  (line_load),
      .scan_en (scan_en),
      .gclk    (line_clock[s])
    );
  end

  always_ff @(posedge line_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      next_y <= '0;
    end else if (keep && port_eol) begin
      next_y <= in_last_line ? 10'd0 : y_now + 10'd1;
    end else begin
      next_y <= y_now;
    end
  end

  always_ff @(posedge line_clock[LINE_GATES-1] or negedge rst_n) begin
    if (!rst_n) begin
      at_origin <= 1'b1;
    end else begin
      at_origin <= !keep || (port_eol && in_last_line);
    end
  end

  // FRAME START
  // frame_number has no reset, so its gate opens on frame_start alone.
  localparam int FRAME_SLICE = 64;
  localparam int FRAME_GATES = (8 + FRAME_SLICE - 1) / FRAME_SLICE;

  for (genvar s = 0; s < FRAME_GATES; s++) begin : g_frame_slice
    localparam int LOW  = s * FRAME_SLICE;
    localparam int HIGH = (LOW + FRAME_SLICE < 8 ? LOW + FRAME_SLICE : 8) - 1;

    logic frame_clock;

    clock_gate u_frame_gate (
      .clk     (clk),
      .enable  (frame_start),
      .scan_en (scan_en),
      .gclk    (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      frame_number[HIGH:LOW] <= port_frame[HIGH:LOW];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sof <= 1'b1;
    end else if (frame_start) begin
      first_sof <= 1'b0;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    pixel_data <= port_data;
    pixel_x    <= x_now;
    pixel_y    <= y_now;
    pixel_eol  <= port_eol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid       <= 1'b0;
      pixel_sof         <= 1'b0;
      pixel_frame_end   <= 1'b0;
      pixel_pop         <= 1'b0;
      pixel_skip_line   <= 1'b0;
      pixel_frame_error <= 1'b0;
      pixel_early_sof   <= 1'b0;
      pixel_line_error  <= 1'b0;
    end else begin
      pixel_valid       <= keep;
      pixel_sof         <= frame_start;
      pixel_frame_end   <= frame_end;
      pixel_pop         <= pop;
      pixel_skip_line   <= early_eol;
      pixel_frame_error <= early_eol || long_line || early_sof || long_frame;
      pixel_early_sof   <= early_sof;
      pixel_line_error  <= early_eol || long_line;
    end
  end

  // READY
  // in_ready cannot see in_valid, so it is high for a single cycle while the
  // next pixel is the frame's last, and the bubble starts right after it.
  // After an early end of line only the pixel after it is accepted until the
  // scaler has discarded the rest of the line.
  logic [1:0] hold;
  logic       room;

  assign room = (fifo_free >= FIFO_RESERVE) && (tt_level >= QUEUE_RESERVE) && !pix_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold     <= '0;
      in_ready <= 1'b0;
    end else begin
      if (frame_end || restart || early_eol || boot_desc) begin
        hold <= HOLD_CYCLES;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      in_ready <= room && !boot_busy && (hold == 2'd0) && !frame_end && !restart && !early_eol
               && !(in_ready && next_is_last);
    end
  end

endmodule
