// =============================================================================
// mxu_carry_save_adder.sv : 3:2 compressor row
// =============================================================================

module mxu_carry_save_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum      = x ^ y ^ z;
  assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

  // The top carry is dropped, and bit 0 takes one extra unit of weight 1
  assign carry = {majority, carry_in};

endmodule
