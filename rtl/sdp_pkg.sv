// Shared sizes and descriptor types of the safety display path.
package sdp_pkg;

  localparam int NUM_WINDOWS = 8;
  localparam int MAX_REGIONS = 20;

  // WINDOW DESCRIPTOR
  typedef struct packed {
    logic        enable;
    logic [3:0]  palette;   // palette select
    logic [8:0]  step;      // 128 (2x) to 256 (1x), 1/256 texel per pixel
    logic [10:0] x0;
    logic [9:0]  y0;
    logic [6:0]  src_w;     // 1 to 64
    logic [6:0]  src_h;     // 1 to 64
    logic [7:0]  dst_w;     // 1 to 128, 0 means 128
    logic [7:0]  dst_h;     // 1 to 128, 0 means 128
    logic [8:0]  base;      // icon base row
  } window_t;

  // REGION RECTANGLE AND EXPECTED CRC
  typedef struct packed {
    logic [10:0] x_min;
    logic [10:0] x_max;
    logic [9:0]  y_min;
    logic [9:0]  y_max;
    logic [31:0] expect_crc;
  } region_t;

  // COMMITTED SET
  typedef struct packed {
    window_t [NUM_WINDOWS-1:0] windows;
    region_t [MAX_REGIONS-1:0] regions;
    logic [MAX_REGIONS-1:0]    region_enable;
    logic [10:0]               width;
    logic [9:0]                height;
    logic                      freeze_enable;
    logic [3:0]                freeze_threshold;
  } config_t;

  // CRC-32 OVER ONE PIXEL
  // Reflected IEEE 802.3 polynomial, the 24 data bits taken from bit 0 up,
  // which is blue, green, red with each byte LSB first.
  function automatic logic [31:0] crc32_step24(input logic [31:0] crc, input logic [23:0] data);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      state = (state >> 1) ^ ({32{state[0] ^ data[bit_index]}} & 32'hEDB88320);
    end
    return state;
  endfunction

endpackage
