// Toggle-to-pulse synchronizer for events entering the core clock domain.
module pulse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             source_running,   // synchronized alongside the toggles
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] pulse
);

  logic [WIDTH-1:0] toggle_seen;
  logic [WIDTH-1:0] toggle_last;
  logic [WIDTH-1:0] change;

  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= '0;
      change      <= '0;
    end else begin
      toggle_last <= toggle_seen;
      change      <= toggle_seen ^ toggle_last;
    end
  end

  // A source reset clears its toggles. The change is held back one cycle so
  // that source_running, synchronized in parallel, has always fallen by then.
  assign pulse = change & {WIDTH{source_running}};

endmodule
