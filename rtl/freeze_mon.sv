// Frozen-frame monitor over the input pixels of every well-formed frame.
module freeze_mon (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        srst_n,

  // SET IN FORCE
  input  logic        enable,
  input  logic [3:0]  threshold,

  // INPUT REGISTER
  input  logic        pixel_valid,
  input  logic [23:0] pixel_data,
  input  logic        pixel_sof,
  input  logic        pixel_frame_end,
  input  logic        pixel_line_error,
  input  logic [7:0]  frame_number,

  // STATUS
  output logic [3:0]  freeze_count,
  output logic [7:0]  freeze_prev_frame,
  output logic [31:0] freeze_signature,
  output logic        fault_frozen,
  output logic        fault_frozen_status
);

  // SIGNATURE
  logic [31:0] signature;

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      signature <= sdp_pkg::crc32_step24(pixel_sof ? 32'hFFFF_FFFF : signature, pixel_data);
    end
  end

  // FRAME END
  // An early in_sof belongs to the frame it cuts short, so the frame it
  // starts is taken as well-formed until one of its own lines is not.
  logic well_formed;
  logic check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      well_formed <= 1'b0;
      check       <= 1'b0;
    end else begin
      if (pixel_sof) begin
        well_formed <= !pixel_line_error;
      end else if (pixel_line_error) begin
        well_formed <= 1'b0;
      end
      check <= pixel_frame_end && well_formed;
    end
  end

  // REPEAT COUNT
  logic [31:0] final_signature;
  logic        same_picture;
  logic        new_frame;
  logic        clear;

  assign final_signature = ~signature;
  assign same_picture    = final_signature == freeze_signature;
  assign new_frame       = frame_number != freeze_prev_frame;
  assign clear           = !srst_n || !enable;

  // A disabled monitor clears its registers once rather than on every edge,
  // so its gates stay closed while it is off.
  localparam int REPEAT_SLICE = 8;
  localparam int REPEAT_GATES = (4 + REPEAT_SLICE - 1) / REPEAT_SLICE;

  logic       repeat_load;
  logic [3:0] repeat_next;

  assign repeat_load = !srst_n || (!enable && freeze_count != 4'd0)
                   || (check && (!same_picture || (new_frame && freeze_count != 4'd15)));
  assign repeat_next = (clear || !same_picture) ? 4'd0 : freeze_count + 4'd1;

  for (genvar s = 0; s < REPEAT_GATES; s++) begin : g_repeat_slice
    localparam int LOW  = s * REPEAT_SLICE;
    localparam int HIGH = (LOW + REPEAT_SLICE < 4 ? LOW + REPEAT_SLICE : 4) - 1;

    logic repeat_clock;

    clock_gate u_repeat_gate (
      .clk     (clk),
      .enable  (repeat_load),
      .scan_en (scan_en),
      .gclk    (repeat_clock)
    );

    always_ff @(posedge repeat_clock) begin
      freeze_count[HIGH:LOW] <= repeat_next[HIGH:LOW];
    end
  end

  // LAST CHECKED FRAME
  // Slices take whole registers, the signature first, so RECORD_SLICE must be 32 or more.
  localparam int RECORD_SLICE = 64;
  localparam int RECORD_GATES = (32 + 8 > RECORD_SLICE) ? 2 : 1;

  logic                    record_load;
  logic [RECORD_GATES-1:0] record_clock;

  assign record_load = check || !srst_n || (!enable && (freeze_signature != '0 || freeze_prev_frame != '0));

  for (genvar s = 0; s < RECORD_GATES; s++) begin : g_record_slice
    clock_gate u_record_gate (
      .clk     (clk),
      .enable  (record_load),
      .scan_en (scan_en),
      .gclk    (record_clock[s])
    );
  end

  always_ff @(posedge record_clock[0]) begin
    freeze_signature <= clear ? 32'd0 : final_signature;
  end

  always_ff @(posedge record_clock[RECORD_GATES-1]) begin
    freeze_prev_frame <= clear ? 8'd0 : frame_number;
  end

  // FROZEN FAULT
  // The port clears at once in a core reset. The AXI side reads the status
  // copy, which clears with the repeat count.
  logic fault_frozen_next;

  assign fault_frozen_next = enable && (threshold != 4'd0) && (freeze_count >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_frozen <= 1'b0;
    end else begin
      fault_frozen <= fault_frozen_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fault_frozen_status <= 1'b0;
    end else begin
      fault_frozen_status <= fault_frozen_next;
    end
  end

endmodule
