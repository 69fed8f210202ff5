`timescale 1ns / 1ps

module latency_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIX_PERIOD  = 10.101;
  localparam int  WIDTH       = 32;
  localparam int  HEIGHT      = 6;
  localparam int  FRAMES      = 8;
  localparam int  COMMIT_FRAME = 3;

  localparam bit [15:0] ADDR_COMMIT       = 16'h000C;
  localparam bit [15:0] ADDR_FALLBACK     = 16'h0014;
  localparam bit [15:0] ADDR_FRAME_SIZE   = 16'h0020;
  localparam bit [15:0] ADDR_FREEZE_CTRL  = 16'h0024;
  localparam bit [15:0] ADDR_REGION_ENABLE = 16'h0030;
  localparam bit [15:0] ADDR_H_TIMING     = 16'h0040;
  localparam bit [15:0] ADDR_H_SYNC       = 16'h0044;
  localparam bit [15:0] ADDR_V_TIMING     = 16'h0048;
  localparam bit [15:0] ADDR_V_SYNC       = 16'h004C;
  localparam bit [15:0] ADDR_PIX_UPDATE   = 16'h0054;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_pix_n = 1'b0;
  longint cycle = 0;

  // PORTS
  logic        in_valid = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic [7:0]  in_frame = '0;
  logic        in_ready;
  logic [23:0] out_data;
  logic        out_de;
  logic        out_hsync;
  logic        out_vsync;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        fault_crc;
  logic        fault_frozen;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mizar_sdp dut (.*);

  // clk_axi toggles on every rising clk_core edge, so the rising edges line up.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      cycle++;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD / 2.0);
      clk_pix = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  end

  int frames_started = 0;
  int accepted = 0;
  int written = 0;

  function automatic void fail(string why);
    $display("LATENCY_FAIL %s (cycle %0d, %0d pixels accepted, %0d written)", why, cycle, accepted, written);
    $finish;
  endfunction

  // AXI MASTER
  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output bit [1:0] resp);
    int wait_count = 0;
    @(posedge clk_axi);
    s_axi_awaddr <= addr;
    s_axi_wdata <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge clk_axi);
      if (++wait_count > 2000) fail($sformatf("write 0x%04h not accepted", addr));
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge clk_axi);
      if (++wait_count > 4000) fail($sformatf("write 0x%04h got no response", addr));
    end
    resp = s_axi_bresp;
  endtask

  task automatic write_okay(input bit [15:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("write 0x%04h answered %0d", addr, resp));
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data);
    int wait_count = 0;
    @(posedge clk_axi);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge clk_axi);
      if (++wait_count > 2000) fail($sformatf("read 0x%04h not accepted", addr));
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge clk_axi);
      if (++wait_count > 4000) fail($sformatf("read 0x%04h got no data", addr));
    end
    data = s_axi_rdata;
  endtask

  // PICTURE
  // Regions 0 and 1 expect the other frame parity's CRC, so each frame misses
  // in one of them while the other is forced and has its clear applied.
  localparam int A_X0 = 2,  A_X1 = 9,  A_Y0 = 1, A_Y1 = 2;
  localparam int B_X0 = 12, B_X1 = 20, B_Y0 = 3, B_Y1 = 4;

  function automatic bit [23:0] pixel(int x, int y, int frame);
    int odd = frame % 2;
    return {8'(x * 5 + y * 3 + odd * 77), 8'(x ^ (y * 9) ^ (odd * 8'h5A)), 8'(200 - x + odd * 13)};
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc ^= 32'(value);
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [31:0] region_crc(int x0, int x1, int y0, int y1, int frame);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int y = y0; y <= y1; y++)
      for (int x = x0; x <= x1; x++) begin
        bit [23:0] rgb = pixel(x, y, frame);
        crc = crc_byte(crc, rgb[7:0]);
        crc = crc_byte(crc, rgb[15:8]);
        crc = crc_byte(crc, rgb[23:16]);
      end
    return ~crc;
  endfunction

  function automatic bit covered(int x, int y);
    return (x >= A_X0 && x <= A_X1 && y >= A_Y0 && y <= A_Y1) || (x >= B_X0 && x <= B_X1 && y >= B_Y0 && y <= B_Y1);
  endfunction

  // PIXEL SOURCE
  typedef struct {
    bit [23:0] data;
    bit        sof;
    bit        eol;
    bit        covered;
    longint    accepted;
  } pixel_t;

  pixel_t source[$];
  pixel_t sent[$];
  bit     source_on = 0;

  always @(posedge clk_core) begin
    if (in_valid && in_ready === 1'b1) begin
      automatic pixel_t p = source.pop_front();
      p.accepted = cycle;
      sent.push_back(p);
      accepted++;
      if (p.sof) frames_started++;
    end
    if (!in_valid || in_ready === 1'b1) begin
      if (source_on && source.size() != 0) begin
        in_valid <= 1'b1;
        in_data <= source[0].data;
        in_sof <= source[0].sof;
        in_eol <= source[0].eol;
        in_frame <= 8'(frames_started);
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // FIFO WRITE PORT
  int     latency_max = 0;
  int     latency_min = 1 << 30;
  longint late = 0;
  longint mismatched = 0;
  logic   write_enable;
  logic   memory_enable;
  logic [31:0] write_data;

  assign memory_enable = dut.u_fifo.u_sram.u_macro.A_MEN;
  assign write_enable  = dut.u_fifo.u_sram.u_macro.A_WEN;
  assign write_data    = dut.u_fifo.u_sram.u_macro.A_DIN;

  always @(posedge dut.u_fifo.u_sram.u_macro.A_CLK) begin
    if (memory_enable === 1'b1 && write_enable === 1'b1) begin
      pixel_t p;
      int latency;
      if (sent.size() == 0) fail($sformatf("FIFO write at cycle %0d with no pixel outstanding", cycle));
      p = sent.pop_front();
      latency = int'(cycle - p.accepted);
      written++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency > 7) late++;
      if (write_data[24] !== p.sof || write_data[25] !== p.eol
          || !(write_data[23:0] === p.data || (p.covered && write_data[23:0] === 24'd0))) begin
        mismatched++;
        $display("LATENCY_MISMATCH word %0d: wrote 0x%08h for pixel 0x%06h sof %0d eol %0d", written, write_data,
                 p.data, p.sof, p.eol);
      end
    end
  end

  // FRAMES
  task automatic queue_frames();
    for (int frame = 0; frame < FRAMES; frame++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++) begin
          pixel_t p;
          p.data = pixel(x, y, frame);
          p.sof = x == 0 && y == 0;
          p.eol = x == WIDTH - 1;
          p.covered = covered(x, y);
          p.accepted = 0;
          source.push_back(p);
        end
  endtask

  // Once a frame has started, read which region missed in the frame before
  // and request its clear.
  int misses = 0;

  task automatic watch_misses();
    for (int frame = 1; frame <= FRAMES; frame++) begin
      bit [31:0] state;
      if (frame < FRAMES) wait (frames_started > frame);
      else wait (source.size() == 0 && !in_valid);
      repeat (16) @(posedge clk_core);
      axi_read(ADDR_FALLBACK, state);
      $display("LATENCY_FALLBACK after frame %0d: 0x%08h", frame - 1, state);
      if (state[1:0] == 2'(1 << ((frame - 1) % 2))) misses++;
      if (frame == COMMIT_FRAME) begin
        write_okay(ADDR_FREEZE_CTRL, 32'h00000301);
        write_okay(ADDR_COMMIT, 32'h1);
      end
      write_okay(ADDR_FALLBACK, state & 32'h3);
    end
  endtask

  initial begin : run
    bit [31:0] commit_state;
    #200;
    rst_axi_n = 1'b1;
    #37;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_axi);

    // SETTINGS
    write_okay(ADDR_FRAME_SIZE, {6'd0, 10'(HEIGHT), 5'd0, 11'(WIDTH)});
    write_okay(16'h0200, {5'd0, 11'(A_X1), 5'd0, 11'(A_X0)});
    write_okay(16'h0204, {6'd0, 10'(A_Y1), 6'd0, 10'(A_Y0)});
    write_okay(16'h0208, region_crc(A_X0, A_X1, A_Y0, A_Y1, 1));
    write_okay(16'h0210, {5'd0, 11'(B_X1), 5'd0, 11'(B_X0)});
    write_okay(16'h0214, {6'd0, 10'(B_Y1), 6'd0, 10'(B_Y0)});
    write_okay(16'h0218, region_crc(B_X0, B_X1, B_Y0, B_Y1, 0));
    write_okay(ADDR_REGION_ENABLE, 32'h3);
    write_okay(ADDR_COMMIT, 32'h1);
    write_okay(ADDR_H_TIMING, {4'd0, 12'(WIDTH + 16), 4'd0, 12'(WIDTH)});
    write_okay(ADDR_H_SYNC, {4'd0, 12'(WIDTH + 12), 4'd0, 12'(WIDTH + 4)});
    write_okay(ADDR_V_TIMING, {5'd0, 11'(HEIGHT + 2), 5'd0, 11'(HEIGHT)});
    write_okay(ADDR_V_SYNC, {5'd0, 11'(HEIGHT + 2), 5'd0, 11'(HEIGHT + 1)});

    // The pixel side leaves reset with its update already requested. The
    // small raster then loads at the end of the first raster of the reset
    // timing, 16.7 ms later, so the frames start only after that.
    write_okay(ADDR_PIX_UPDATE, 32'h1);
    #43;
    rst_pix_n = 1'b1;
    fork
      begin
        bit [31:0] pending;
        do begin
          repeat (2000) @(posedge clk_axi);
          axi_read(ADDR_PIX_UPDATE, pending);
        end while (pending[0]);
      end
      begin
        #20ms;
        fail("pixel settings not loaded");
      end
    join_any
    disable fork;

    // FRAMES
    queue_frames();
    source_on = 1;
    fork
      watch_misses();
      begin
        #200us;
        fail("time-out");
      end
    join_any
    disable fork;
    repeat (64) @(posedge clk_core);
    axi_read(ADDR_COMMIT, commit_state);

    $display("LATENCY_RESULT accepted %0d written %0d outstanding %0d min %0d max %0d late %0d mismatched %0d misses %0d frames %0d queued %0d commit_pending %0d",
             accepted, written, sent.size(), latency_min, latency_max,
             late, mismatched, misses, FRAMES, FRAMES * WIDTH * HEIGHT, commit_state[0]);
    $finish;
  end

endmodule
