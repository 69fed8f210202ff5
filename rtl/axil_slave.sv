// AXI4-Lite slave that takes one transfer at a time and hands it to the register file.
module axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        core_srst_n,
  output logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,      // held until resp_done
  output logic        req_write,
  output logic        req_core_side,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_done,
  input  logic        resp_error,
  input  logic        resp_load,
  input  logic [31:0] resp_rdata
);

  // CORE-SIDE ADDRESSES
  function automatic logic core_side(input logic [15:2] addr);
    logic low_register;
    logic region_result;
    low_register  = (addr[15:6] == '0) && ((addr[5:4] == 2'd1) || (addr[5:3] == 3'b101));
    region_result = (addr[15:10] == '0) && addr[9] && (addr[8:4] < 5'd20) && (addr[3:2] == 2'd3);
    return low_register || region_result || (addr[15:10] == 6'd1) || (addr[15:14] == 2'd1);
  endfunction

  logic       write_ready;
  logic       busy;
  logic [1:0] settle;        // cycles left before a core-side transfer is handed on

  // CORE RESET
  // The core's synchronous reset is sampled once here, since a core level can
  // change halfway through an AXI cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= !core_srst_n;
    end
  end

  logic write_take;
  logic read_take;

  // The captured fields leave their synchronous clear two cycles after the
  // state does, so nothing is taken before srst_n is high.
  assign write_take = srst_n && s_axi_awvalid && s_axi_wvalid && !(core_in_reset && core_side(s_axi_awaddr[15:2]));
  assign read_take  = srst_n && s_axi_arvalid && !(core_in_reset && core_side(s_axi_araddr[15:2]));

  // HANDSHAKE AND STATE
  // core_in_reset rises two AXI edges after a core reset is asserted, or three
  // where the core's synchronizer resolves late. A core-side transfer is
  // therefore handed to the register file two cycles after its handshake, so
  // that core_abort refuses one that was accepted after the assertion but
  // before the slave could see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axi_arready <= 1'b0;
      busy          <= 1'b0;
      settle        <= 2'd0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= 2'b00;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= 2'b00;
      s_axi_rdata   <= '0;
    end else begin
      write_ready   <= 1'b0;
      s_axi_arready <= 1'b0;

      if (!write_ready && !s_axi_arready && !busy && (settle == 2'd0) && !s_axi_bvalid && !s_axi_rvalid) begin
        if (write_take) begin
          write_ready <= 1'b1;
        end else if (read_take) begin
          s_axi_arready <= 1'b1;
        end
      end

      if (write_ready || s_axi_arready) begin
        if (core_side(write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2])) begin
          settle <= 2'd2;
        end else begin
          busy <= 1'b1;
        end
      end

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
        if (settle == 2'd1) begin
          busy <= 1'b1;
        end
      end

      if (busy && resp_load) begin
        s_axi_rdata <= resp_rdata;
      end

      if (busy && resp_done) begin
        busy <= 1'b0;
        if (req_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= resp_error ? 2'b10 : 2'b00;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= resp_error ? 2'b10 : 2'b00;
        end
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign req_valid     = busy;

  // CAPTURED REQUEST
  // These fields feed the core's memory request, so they clear synchronously
  // and stay stable through the few cycles between an AXI reset and its clear.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      req_write     <= 1'b0;
      req_core_side <= 1'b0;
      req_addr      <= '0;
      req_wdata     <= '0;
      req_wstrb     <= '0;
    end else if (write_ready) begin
      req_write     <= 1'b1;
      req_core_side <= core_side(s_axi_awaddr[15:2]);
      req_addr      <= s_axi_awaddr[15:2];
      req_wdata     <= s_axi_wdata;
      req_wstrb     <= s_axi_wstrb;
    end else if (s_axi_arready) begin
      req_write     <= 1'b0;
      req_core_side <= core_side(s_axi_araddr[15:2]);
      req_addr      <= s_axi_araddr[15:2];
    end
  end

endmodule
