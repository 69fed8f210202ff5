// Safety display path top with its clock domains, FIFO and bus interface.
module mizar_sdp #(
  parameter int NUM_REGIONS = 12
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_pix,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_pix_n,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [7:0]  in_frame,
  output logic        in_ready,

  output logic [23:0] out_data,
  output logic        out_de,
  output logic        out_hsync,
  output logic        out_vsync,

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

  output logic        fault_crc,
  output logic        fault_frozen,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_srst_n;
  logic axi_rst_n;
  logic axi_srst_n;
  logic pix_rst_n;

  reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n    (core_rst_n),
    .srst_n   (core_srst_n)
  );

  reset_sync u_rst_axi (
    .clk      (clk_axi),
    .rst_in_n (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_n    (axi_rst_n),
    .srst_n   (axi_srst_n)
  );

  reset_sync u_rst_pix (
    .clk      (clk_pix),
    .rst_in_n (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_n    (pix_rst_n),
    .srst_n   ()
  );

  // Chains are stitched in the layout, so the scan ports have no RTL function.
  assign scan_out = '0;

  // CORE
  sdp_pkg::config_t  bus_cfg;
  logic              commit_req;
  logic              commit_clean;
  logic              commit_ack;
  logic              fallback_clear_toggle;
  logic [19:0]       fallback_clear_bits;
  logic              error_clear_toggle;
  logic [4:0]        error_clear_bits;
  logic              mem_req;
  logic              mem_write;
  logic              mem_target;
  logic [11:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic [3:0]        mem_wstrb;
  logic              mem_done;
  logic [31:0]       mem_rdata;
  logic              no_config;
  logic [19:0]       fallback_state;
  logic [4:0]        error_state;
  logic [19:0][31:0] region_result;
  logic [3:0]        freeze_count;
  logic [7:0]        freeze_prev_frame;
  logic [31:0]       freeze_signature;
  logic [15:0]       frame_count;
  logic              fault_crc_status;
  logic              fault_frozen_status;
  logic              fifo_wr_valid;
  logic [25:0]       fifo_wr_data;
  logic [8:0]        fifo_free;
  logic              pix_in_reset;
  logic              pix_underflow;
  logic              pix_realign;
  logic              pix_parity;

  sdp_core #(.NUM_REGIONS(NUM_REGIONS)) u_core (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .srst_n                (core_srst_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_data               (in_data),
    .in_sof                (in_sof),
    .in_eol                (in_eol),
    .in_frame              (in_frame),
    .in_ready              (in_ready),
    .fault_crc             (fault_crc),
    .fault_frozen          (fault_frozen),
    .fault_crc_status      (fault_crc_status),
    .fault_frozen_status   (fault_frozen_status),
    .bus_cfg               (bus_cfg),
    .commit_req            (commit_req),
    .commit_clean          (commit_clean),
    .fallback_clear_toggle (fallback_clear_toggle),
    .fallback_clear_bits   (fallback_clear_bits),
    .error_clear_toggle    (error_clear_toggle),
    .error_clear_bits      (error_clear_bits),
    .mem_req               (mem_req),
    .mem_write             (mem_write),
    .mem_target            (mem_target),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_wstrb             (mem_wstrb),
    .mem_done              (mem_done),
    .mem_rdata             (mem_rdata),
    .commit_ack            (commit_ack),
    .no_config             (no_config),
    .fallback_state        (fallback_state),
    .error_state           (error_state),
    .region_result         (region_result),
    .freeze_count          (freeze_count),
    .freeze_prev_frame     (freeze_prev_frame),
    .freeze_signature      (freeze_signature),
    .frame_count           (frame_count),
    .fifo_wr_valid         (fifo_wr_valid),
    .fifo_wr_data          (fifo_wr_data),
    .fifo_free             (fifo_free),
    .pix_in_reset          (pix_in_reset),
    .pix_underflow         (pix_underflow),
    .pix_realign           (pix_realign),
    .pix_parity            (pix_parity)
  );

  // FIFO
  logic        parity_invert;
  logic        head_valid;
  logic [29:0] head_word;
  logic        head_pop;
  logic        fifo_core_in_reset;

  pix_fifo u_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk_core),
    .write_rst_n   (core_rst_n),
    .write_srst_n  (core_srst_n),
    .write_valid   (fifo_wr_valid),
    .write_data    (fifo_wr_data),
    .parity_invert (parity_invert),
    .write_free    (fifo_free),
    .pix_in_reset  (pix_in_reset),
    .read_clk      (clk_pix),
    .read_rst_n    (pix_rst_n),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .core_in_reset (fifo_core_in_reset)
  );

  // PIXEL SIDE
  logic        pix_update_req;
  logic        pix_update_ack;
  logic        pix_aligned;
  logic        out_enable;
  logic [11:0] h_active;
  logic [11:0] h_total;
  logic [11:0] hsync_start;
  logic [11:0] hsync_end;
  logic [10:0] v_active;
  logic [10:0] v_total;
  logic [10:0] vsync_start;
  logic [10:0] vsync_end;
  logic [23:0] underflow_colour;

  pix_out u_out (
    .scan_en              (scan_en),
    .clk                  (clk_pix),
    .rst_n                (pix_rst_n),
    .axi_rst_n            (axi_rst_n),
    .update_req           (pix_update_req),
    .update_ack           (pix_update_ack),
    .bus_out_enable       (out_enable),
    .bus_h_active         (h_active),
    .bus_h_total          (h_total),
    .bus_hsync_start      (hsync_start),
    .bus_hsync_end        (hsync_end),
    .bus_v_active         (v_active),
    .bus_v_total          (v_total),
    .bus_vsync_start      (vsync_start),
    .bus_vsync_end        (vsync_end),
    .bus_underflow_colour (underflow_colour),
    .head_valid           (head_valid),
    .head_word            (head_word),
    .core_in_reset        (fifo_core_in_reset),
    .head_pop             (head_pop),
    .out_data             (out_data),
    .out_de               (out_de),
    .out_hsync            (out_hsync),
    .out_vsync            (out_vsync),
    .aligned              (pix_aligned),
    .core_clk             (clk_core),
    .core_rst_n           (core_rst_n),
    .pix_in_reset         (pix_in_reset),
    .pix_underflow        (pix_underflow),
    .pix_realign          (pix_realign),
    .pix_parity           (pix_parity)
  );

  // BUS INTERFACE
  logic        req_valid;
  logic        req_write;
  logic        req_core_side;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_done;
  logic        resp_error;
  logic        resp_load;
  logic [31:0] resp_rdata;
  logic        core_in_reset;

  axil_slave u_axi (
    .clk           (clk_axi),
    .rst_n         (axi_rst_n),
    .srst_n        (axi_srst_n),
    .core_srst_n   (core_srst_n),
    .core_in_reset (core_in_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_core_side (req_core_side),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_done     (resp_done),
    .resp_error    (resp_error),
    .resp_load     (resp_load),
    .resp_rdata    (resp_rdata)
  );

  csr #(.NUM_REGIONS(NUM_REGIONS)) u_csr (
    .clk                   (clk_axi),
    .rst_n                 (axi_rst_n),
    .srst_n                (axi_srst_n),
    .scan_en               (scan_en),
    .core_in_reset         (core_in_reset),
    .req_valid             (req_valid),
    .req_write             (req_write),
    .req_core_side         (req_core_side),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .req_wstrb             (req_wstrb),
    .resp_done             (resp_done),
    .resp_error            (resp_error),
    .resp_load             (resp_load),
    .resp_rdata            (resp_rdata),
    .bus_cfg               (bus_cfg),
    .commit_req            (commit_req),
    .commit_clean          (commit_clean),
    .fallback_clear_toggle (fallback_clear_toggle),
    .fallback_clear_bits   (fallback_clear_bits),
    .error_clear_toggle    (error_clear_toggle),
    .error_clear_bits      (error_clear_bits),
    .mem_req               (mem_req),
    .mem_write             (mem_write),
    .mem_target            (mem_target),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_wstrb             (mem_wstrb),
    .mem_done              (mem_done),
    .mem_rdata             (mem_rdata),
    .commit_ack            (commit_ack),
    .no_config             (no_config),
    .fallback_state        (fallback_state),
    .error_state           (error_state),
    .region_result         (region_result),
    .freeze_count          (freeze_count),
    .freeze_prev_frame     (freeze_prev_frame),
    .freeze_signature      (freeze_signature),
    .frame_count           (frame_count),
    .fault_crc_status      (fault_crc_status),
    .fault_frozen_status   (fault_frozen_status),
    .parity_invert         (parity_invert),
    .pix_update_req        (pix_update_req),
    .pix_update_ack        (pix_update_ack),
    .pix_aligned           (pix_aligned),
    .out_enable            (out_enable),
    .h_active              (h_active),
    .h_total               (h_total),
    .hsync_start           (hsync_start),
    .hsync_end             (hsync_end),
    .v_active              (v_active),
    .v_total               (v_total),
    .vsync_start           (vsync_start),
    .vsync_end             (vsync_end),
    .underflow_colour      (underflow_colour)
  );

endmodule
