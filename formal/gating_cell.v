module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg enable_latch;

  // ENABLE TAKEN WHILE THE CLOCK IS LOW
  always @*
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
