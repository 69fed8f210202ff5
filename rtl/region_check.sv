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
  logic [31:0] crc;
  logic [31:0] crc_base;

  assign crc_base = start ? 32'hFFFF_FFFF : crc;

  always_ff @(posedge clk) begin
    if (member_5) begin
      crc <= sdp_pkg::crc32_step24(crc_base, 24'd0) ^ term;
    end else begin
      crc <= crc_base;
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
      result   <= '0;
    end else begin
      fallback <= fallback_next;
      if (compare && enable) begin
        result <= ~crc;
      end
    end
  end

endmodule
