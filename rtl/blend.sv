// One colour channel of the telltale blend, products and rounded sum registered.
module blend (
  input  logic       clk,
  input  logic [7:0] alpha,
  input  logic [7:0] main_value,
  input  logic [7:0] tell_value,
  output logic [7:0] result
);

  // With a = A + (A >> 7), M + floor((a * (T - M) + 128) / 256) equals
  // (a * T + (256 - a) * M + 128) >> 8, and 256 - a is ~A + ~A[7], so both
  // products are unsigned with one extra row each. The sum stays below 2^16.
  logic [7:0]  alpha_inverse;
  logic [15:0] tell_part;
  logic [15:0] main_part;
  logic [7:0]  rounded;

  assign alpha_inverse = ~alpha;

  always_ff @(posedge clk) begin
    tell_part <= 16'(alpha * tell_value) + (alpha[7] ? 16'(tell_value) : 16'd0);
    main_part <= 16'(alpha_inverse * main_value) + (alpha[7] ? 16'd0 : 16'(main_value));
  end

  assign rounded = 8'((tell_part + main_part + 16'd128) >> 8);

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
