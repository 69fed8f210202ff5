`timescale 1ns / 1ps

module macro_pin_monitor #(
  parameter int    WIDTH = 1,
  parameter string PORT = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] pins
);

  realtime edge_ns = -1.0;
  int      changes = 0;

  always @(posedge clk) edge_ns = $realtime;

  // Every pin of a port is sampled by that port's clock, so in a zero-delay simulation a pin may only change in
  // the time step of a rising edge of it. The first edge ends the start-up from unknown values.
  always @(pins) begin
    if (edge_ns >= 0.0 && $realtime != edge_ns) begin
      changes++;
      if (changes <= 5)
        $display("MACRO PIN %m%s: pins 0x%0h at %0.3f ns, %0.3f ns after the last rising edge", PORT, pins,
                 $realtime, $realtime - edge_ns);
    end
  end

  final $display("MACRO PINS %m%s: %0d changes between rising edges", PORT, changes);

endmodule
