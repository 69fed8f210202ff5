// One region checker: membership, CRC-32 of the covered output pixels and fallback state.
module region_check (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_n,
  input  logic                srst_n,

  // SET IN FORCE
  input  sdp_pkg::region_t    region,
  input  logic                enable,
  input  logic                origin_patch,
  input  logic                origin_member,

  // INPUT REGISTER
  input  logic                pixel_valid,
  input  logic [10:0]         pixel_x,
  input  logic [9:0]          pixel_y,

  // OUTPUT PIXEL TERM, STAGE 5
  input  logic [31:0]         term,
  input  logic                start,

  // FRAME EVENTS
  input  logic                compare,
  input  logic                frame_break,   // compare, or a frame start after no frame end
  input  logic                set_all,
  input  logic                force_all,
  input  logic                clear_write,
  input  logic                clear_bit,

  output logic                member,
  output logic                fallback,
  output logic [31:0]         result
);

  // MEMBERSHIP
  logic covered;
  logic member_3;
  logic member_4;
  logic member_5;

  assign covered = enable
               && (pixel_x >= region.x_min) && (pixel_x <= region.x_max)
               && (pixel_y >= region.y_min) && (pixel_y <= region.y_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= 1'b0;
    end else begin
      member <= pixel_valid && (origin_patch ? origin_member : covered);
    end
  end

  always_ff @(posedge clk) begin
    member_3 <= member;
    member_4 <= member_3;
    member_5 <= member_4;
  end

  // CRC
  // The CRC holds unless a covered pixel or a frame start reaches stage 5.
  localparam int CRC_SLICE = 64;
  localparam int CRC_GATES = (32 + CRC_SLICE - 1) / CRC_SLICE;

  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        crc_load;

  assign crc_base = start ? 32'hFFFF_FFFF : crc;
  assign crc_next = member_5 ? sdp_pkg::crc32_step24(crc_base, 24'd0) ^ term : crc_base;
  assign crc_load = member_5 || start;

  for (genvar s = 0; s < CRC_GATES; s++) begin : g_crc_slice
    localparam int LOW  = s * CRC_SLICE;
    localparam int HIGH = (LOW + CRC_SLICE < 32 ? LOW + CRC_SLICE : 32) - 1;

    logic crc_clock;

    clock_gate u_crc_gate (
      .clk     (clk),
      .enable  (crc_load),
      .scan_en (scan_en),
      .gclk    (crc_clock)
    );

    always_ff @(posedge crc_clock) begin
      crc[HIGH:LOW] <= crc_next[HIGH:LOW];
    end
  end

  // COMPARE AND FALLBACK
  logic forced;          // in fallback at some point of this frame
  logic clear_request;
  logic miss;
  logic fallback_next;

  assign miss          = compare && enable && !forced && (~crc != region.expect_crc);
  assign fallback_next = (set_all && enable) || miss
                      || (fallback && !(compare && clear_request));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced        <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      forced        <= force_all || fallback_next || (forced && !frame_break);
      clear_request <= (clear_write && clear_bit) || (clear_request && !compare);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fallback <= 1'b0;
    end else begin
      fallback <= fallback_next;
    end
  end

  // RESULT
  localparam int RESULT_SLICE = 64;
  localparam int RESULT_GATES = (32 + RESULT_SLICE - 1) / RESULT_SLICE;

  logic result_load;

  assign result_load = !srst_n || (compare && enable);

  for (genvar s = 0; s < RESULT_GATES; s++) begin : g_result_slice
    localparam int LOW  = s * RESULT_SLICE;
    localparam int HIGH = (LOW + RESULT_SLICE < 32 ? LOW + RESULT_SLICE : 32) - 1;

    logic result_clock;

    clock_gate u_result_gate (
      .clk     (clk),
      .enable  (result_load),
      .scan_en (scan_en),
      .gclk    (result_clock)
    );

    always_ff @(posedge result_clock) begin
      if (!srst_n) begin
        result[HIGH:LOW] <= '0;
      end else begin
        result[HIGH:LOW] <= ~crc[HIGH:LOW];
      end
    end
  end

endmodule
