// Region checkers with the shared CRC term, the error register and the CRC fault.
module region_bank #(
  parameter int NUM_REGIONS = 12
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_n,
  input  logic                               srst_n,

  // SET IN FORCE
  input  sdp_pkg::region_t [NUM_REGIONS-1:0] regions,
  input  logic [NUM_REGIONS-1:0]             region_enable,
  input  logic                               origin_patch,
  input  logic [NUM_REGIONS-1:0]             origin_member,

  // INPUT REGISTER
  input  logic                               pixel_valid,
  input  logic                               pixel_sof,
  input  logic [10:0]                        pixel_x,
  input  logic [9:0]                         pixel_y,
  input  logic                               pixel_frame_end,
  input  logic                               pixel_frame_error,
  input  logic                               pixel_early_sof,

  // OUTPUT PIXEL REGISTER
  input  logic                               out_start,
  input  logic [23:0]                        out_pixel,
  output logic                               cover_fallback,

  // EVENTS AND CLEARS
  input  logic                               pix_underflow,
  input  logic                               pix_realign,
  input  logic                               pix_parity,
  input  logic                               overlap,
  input  logic                               fallback_clear_toggle,
  input  logic [19:0]                        fallback_clear_bits,
  input  logic                               error_clear_toggle,
  input  logic [4:0]                         error_clear_bits,

  // STATUS
  output logic [19:0]                        fallback_state,
  output logic [4:0]                         error_state,
  output logic [19:0][31:0]                  region_result,
  output logic [15:0]                        frame_count,
  output logic                               fault_crc,
  output logic                               fault_crc_status
);

  localparam int GROUPS = (NUM_REGIONS + 3) / 4;

  // CLEAR STROBES
  // The edge detectors follow the toggles through a core reset, so a toggle
  // left high by the bus side gives no strobe afterwards.
  logic fallback_toggle_seen;
  logic error_toggle_seen;
  logic fallback_clear;
  logic error_clear;

  always_ff @(posedge clk) begin
    fallback_toggle_seen <= fallback_clear_toggle;
    error_toggle_seen    <= error_clear_toggle;
  end

  assign fallback_clear = fallback_clear_toggle != fallback_toggle_seen;
  assign error_clear    = error_clear_toggle != error_toggle_seen;

  // FRAME END TO COMPARE
  logic [6:2] frame_end_stage;
  logic       compare;
  logic       set_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_stage <= '0;
    end else begin
      frame_end_stage <= {frame_end_stage[5:2], pixel_frame_end};
    end
  end

  assign compare = frame_end_stage[6];

  // A frame whose last line ends early has no frame end and no compare, so
  // the forced flags also restart at the next frame's first pixel. Without
  // this a restart's force would skip the compare of the next good frame.
  logic frame_break;

  assign frame_break = compare || pixel_sof;
  assign set_all = pixel_frame_error || pix_underflow || pix_realign || pix_parity;

  // OUTPUT PIXEL TERM
  // Computed once and registered in one copy for every four checkers.
  logic [31:0]       term;
  logic [GROUPS-1:0][31:0] term_copy;
  logic [GROUPS-1:0] start_copy;

  assign term = sdp_pkg::crc32_step24(32'd0, out_pixel);

  always_ff @(posedge clk) begin
    term_copy <= {GROUPS{term}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy <= '0;
    end else begin
      start_copy <= {GROUPS{out_start}};
    end
  end

  // CHECKERS
  logic [NUM_REGIONS-1:0] member;
  logic [NUM_REGIONS-1:0] fallback;

  for (genvar i = 0; i < NUM_REGIONS; i++) begin : g_region
    region_check u_check (
      .scan_en       (scan_en),
      .clk           (clk),
      .rst_n         (rst_n),
      .srst_n        (srst_n),
      .region        (regions[i]),
      .enable        (region_enable[i]),
      .origin_patch  (origin_patch),
      .origin_member (origin_member[i]),
      .pixel_valid   (pixel_valid),
      .pixel_x       (pixel_x),
      .pixel_y       (pixel_y),
      .term          (term_copy[i/4]),
      .start         (start_copy[i/4]),
      .compare       (compare),
      .frame_break   (frame_break),
      .set_all       (set_all),
      .force_all     (pixel_early_sof),
      .clear_write   (fallback_clear),
      .clear_bit     (fallback_clear_bits[i]),
      .member        (member[i]),
      .fallback      (fallback[i]),
      .result        (region_result[i])
    );
  end

  for (genvar i = NUM_REGIONS; i < 20; i++) begin : g_absent
    assign region_result[i] = '0;
  end

  assign fallback_state = 20'(fallback);
  assign cover_fallback = |(member & fallback);

  // ERROR REGISTER AND FRAME COUNT
  logic [4:0] error_event;

  assign error_event = {overlap, pix_parity, pix_realign, pix_underflow, pixel_frame_error};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      error_state <= '0;
    end else begin
      error_state <= error_event | (error_state & ~(error_clear ? error_clear_bits : 5'd0));
    end
  end

  localparam int COUNT_SLICE = 64;
  localparam int COUNT_GATES = (16 + COUNT_SLICE - 1) / COUNT_SLICE;

  logic        count_load;
  logic [15:0] count_next;

  assign count_load = compare || !srst_n;
  assign count_next = frame_count + 16'd1;

  for (genvar s = 0; s < COUNT_GATES; s++) begin : g_count_slice
    localparam int LOW  = s * COUNT_SLICE;
    localparam int HIGH = (LOW + COUNT_SLICE < 16 ? LOW + COUNT_SLICE : 16) - 1;

    logic count_clock;

    clock_gate u_count_gate (
      .clk     (clk),
      .enable  (count_load),
      .scan_en (scan_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!srst_n) begin
        frame_count[HIGH:LOW] <= '0;
      end else begin
        frame_count[HIGH:LOW] <= count_next[HIGH:LOW];
      end
    end
  end

  // CRC FAULT
  // The port clears at once in a core reset. The AXI side reads the status
  // copy, which clears with the registers it is made from.
  logic fault_crc_next;

  assign fault_crc_next = (|fallback) || (|error_state[3:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_crc <= 1'b0;
    end else begin
      fault_crc <= fault_crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fault_crc_status <= 1'b0;
    end else begin
      fault_crc_status <= fault_crc_next;
    end
  end

endmodule
