// =============================================================================
// mxu_accumulator_adder.sv : magnitude add and subtract of aligned operands
// =============================================================================

module mxu_accumulator_adder (
  input  logic [28:0] larger,
  input  logic [28:0] smaller,
  input  logic        sticky,
  input  logic        subtract,
  output logic [30:0] magnitude,
  output logic        negative
);

  // The sticky bit sits half a window unit below both operands. With at least
  // one window bit between it and the rounding position it never changes the
  // rounded result, also when it is subtracted.
  logic [31:0] larger_extended;
  logic [31:0] smaller_extended;
  logic [31:0] forward;
  logic [30:0] reverse;

  assign larger_extended  = {2'b00, larger, 1'b0};
  assign smaller_extended = {2'b00, smaller, sticky};

  // The reverse difference is formed beside the forward one to avoid a negate
  // after the add. It is taken only when a subtraction borrows.
  assign forward = subtract ? (larger_extended - smaller_extended) : (larger_extended + smaller_extended);
  assign reverse = smaller_extended[30:0] - larger_extended[30:0];

  assign negative  = subtract && forward[31];
  assign magnitude = negative ? reverse : forward[30:0];

endmodule
