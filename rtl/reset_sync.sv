// Reset synchronizer giving an asynchronous-assert and a fully synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic srst_n
);

  logic [1:0] async_stages;
  logic [1:0] sync_stages;

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stages <= '0;
    end else begin
      async_stages <= {async_stages[0], 1'b1};
    end
  end

  // SYNCHRONOUS COPY
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], async_stages[1]};
  end

  // SCAN BYPASS
  assign rst_n  = scan_mode ? rst_in_n : async_stages[1];
  assign srst_n = scan_mode ? rst_in_n : sync_stages[1];

endmodule
