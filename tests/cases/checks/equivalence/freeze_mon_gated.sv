// Frozen-frame monitor with its signature and repeat count on gated clocks.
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
  output logic        fault_frozen
);

  // SIGNATURE
  logic [31:0] signature;
  logic        signature_clock;

  clock_gate u_signature_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .scan_en (scan_en),
    .gclk    (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    signature <= sdp_pkg::crc32_step24(pixel_sof ? 32'hFFFF_FFFF : signature, pixel_data);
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

  assign final_signature = ~signature;
  assign same_picture    = final_signature == freeze_signature;
  assign new_frame       = frame_number != freeze_prev_frame;

  logic repeat_clock;

  clock_gate u_repeat_gate (
    .clk     (clk),
    .enable  (!srst_n || !enable || check),
    .scan_en (scan_en),
    .gclk    (repeat_clock)
  );

  always_ff @(posedge repeat_clock) begin
    if (!srst_n || !enable) begin
      freeze_count      <= '0;
      freeze_prev_frame <= '0;
      freeze_signature  <= '0;
    end else begin
      if (!same_picture) begin
        freeze_count <= '0;
      end else if (new_frame && freeze_count != 4'd15) begin
        freeze_count <= freeze_count + 4'd1;
      end
      freeze_prev_frame <= frame_number;
      freeze_signature  <= final_signature;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_frozen <= 1'b0;
    end else begin
      fault_frozen <= enable && (threshold != 4'd0) && (freeze_count >= threshold);
    end
  end

endmodule
