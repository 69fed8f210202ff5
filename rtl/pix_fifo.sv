// Pixel FIFO from the core clock to the pixel clock on a two-port SRAM.
module pix_fifo (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        scan_en,
  input  logic        write_rst_n,
  input  logic        write_srst_n,
  input  logic        write_valid,
  input  logic [25:0] write_data,
  input  logic        parity_invert,
  output logic [8:0]  write_free,
  output logic        pix_in_reset,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [29:0] head_word,
  output logic        core_in_reset
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [8:0] binary_to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [8:0]  read_ptr;
  logic [8:0]  read_ptr_gray;

  // WRITE SIDE
  logic       pix_running;
  logic [8:0] write_ptr;
  logic [8:0] write_ptr_gray;
  logic [8:0] write_ptr_next;
  logic [8:0] read_ptr_seen_gray;
  logic [8:0] read_ptr_seen;
  logic       write_now;
  logic [3:0] parity;
  logic [31:0] sram_write_data;

  // pix_running gates the macro's write enable, so the core's reset leaves
  // its synchronizer alone. It only follows read_rst_n, which needs no clear.
  sync_2ff #(.CLEAR(1'b0)) u_pix_reset_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_rst_n),
    .q     (pix_running)
  );

  sync_2ff #(.WIDTH(9)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_ptr_gray),
    .q     (read_ptr_seen_gray)
  );

  assign pix_in_reset   = !pix_running;
  assign write_now      = write_valid && pix_running;
  assign write_ptr_next = write_ptr + 9'(write_now);

  // The pointer seen from the other side is converted one cycle after its
  // synchronizer, so a pointer reset always shows up after pix_running has
  // fallen and is never counted. The write pointer addresses the macro, so
  // the block clears synchronously.
  always_ff @(posedge write_clk) begin
    if (!write_srst_n) begin
      write_ptr      <= '0;
      write_ptr_gray <= '0;
      read_ptr_seen  <= '0;
      write_free     <= '0;
    end else if (!pix_running) begin
      write_ptr      <= '0;
      write_ptr_gray <= '0;
      read_ptr_seen  <= '0;
      write_free     <= '0;
    end else begin
      write_ptr      <= write_ptr_next;
      write_ptr_gray <= binary_to_gray(write_ptr_next);
      read_ptr_seen  <= gray_to_binary(read_ptr_seen_gray);
      write_free     <= 9'd256 - (write_ptr_next - read_ptr_seen);
    end
  end

  // WORD LAYOUT
  assign parity = {^write_data[25:24], ^write_data[23:16], ^write_data[15:8], ^write_data[7:0]}
                ^ {4{parity_invert}};
  assign sram_write_data = {2'b00, parity, write_data};

  // MEMORY
  logic        read_now;
  logic [31:0] sram_read_data;

  sram_tp_256x32 u_sram (
    .write_clk    (write_clk),
    .write_enable (write_now),
    .write_addr   (write_ptr[7:0]),
    .write_data   (sram_write_data),
    .read_clk     (read_clk),
    .read_enable  (read_now),
    .read_addr    (read_ptr[7:0]),
    .read_data    (sram_read_data)
  );

  // READ SIDE
  logic       core_running;
  logic [8:0] write_ptr_seen_gray;
  logic [8:0] write_ptr_seen;
  logic       read_issued;
  logic       capture_valid;
  logic [29:0] capture_word;
  logic [2:0] queue_count;
  logic [2:0] queue_room_used;
  logic [29:0] queue [QUEUE_DEPTH];
  logic       pop;
  logic [2:0] push_index;

  sync_2ff u_core_reset_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (core_running)
  );

  sync_2ff #(.WIDTH(9)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_ptr_gray),
    .q     (write_ptr_seen_gray)
  );

  assign core_in_reset = !core_running;

  // Two reads are in flight at most, so four queue entries keep one word at
  // the head while the output pops every cycle.
  assign queue_room_used = queue_count + 3'(read_issued) + 3'(capture_valid);
  assign read_now        = core_running && (read_ptr != write_ptr_seen) && (queue_room_used < 3'(QUEUE_DEPTH));
  assign pop             = head_pop && head_valid;
  assign push_index      = queue_count - 3'(pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr       <= '0;
      read_ptr_gray  <= '0;
      write_ptr_seen <= '0;
      read_issued    <= 1'b0;
      capture_valid  <= 1'b0;
      queue_count    <= '0;
    end else if (!core_running) begin
      read_ptr       <= '0;
      read_ptr_gray  <= '0;
      write_ptr_seen <= '0;
      read_issued    <= 1'b0;
      capture_valid  <= 1'b0;
      queue_count    <= '0;
    end else begin
      read_ptr       <= read_ptr + 9'(read_now);
      read_ptr_gray  <= binary_to_gray(read_ptr + 9'(read_now));
      write_ptr_seen <= gray_to_binary(write_ptr_seen_gray);
      read_issued    <= read_now;
      capture_valid  <= read_issued;
      queue_count    <= queue_count + 3'(capture_valid) - 3'(pop);
    end
  end

  // Read data is captured straight from the macro pins every cycle. The
  // macro holds its output between reads, and capture_valid marks the cycle
  // after a real read.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= sram_read_data[29:0];
    end
  end

  // HEAD QUEUE
  // The shifting entries keep their hold, since a pop moves them on most
  // pixel clocks. The last entry takes only the pushes of a full queue, and
  // its gate also opens in reset, so that a reset without a falling edge at
  // the start of a simulation still clears it.
  localparam int LAST       = QUEUE_DEPTH - 1;
  localparam int LAST_SLICE = 64;
  localparam int LAST_GATES = (30 + LAST_SLICE - 1) / LAST_SLICE;

  logic last_load;

  assign last_load = !read_rst_n || (capture_valid && (push_index == 3'(LAST)));

  for (genvar entry = 0; entry < LAST; entry++) begin : g_entry
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        queue[entry] <= '0;
      end else if (capture_valid && (push_index == 3'(entry))) begin
        queue[entry] <= capture_word;
      end else if (pop) begin
        queue[entry] <= queue[entry+1];
      end
    end
  end

  for (genvar s = 0; s < LAST_GATES; s++) begin : g_last_slice
    localparam int LOW  = s * LAST_SLICE;
    localparam int HIGH = (LOW + LAST_SLICE < 30 ? LOW + LAST_SLICE : 30) - 1;

    logic last_clock;

    clock_gate u_last_gate (
      .clk     (read_clk),
      .enable  (last_load),
      .scan_en (scan_en),
      .gclk    (last_clock)
    );

    always_ff @(posedge last_clock or negedge read_rst_n) begin
      if (!read_rst_n) begin
        queue[LAST][HIGH:LOW] <= '0;
      end else begin
        queue[LAST][HIGH:LOW] <= capture_word[HIGH:LOW];
      end
    end
  end

  assign head_valid = queue_count != '0;
  assign head_word  = queue[0];

endmodule
