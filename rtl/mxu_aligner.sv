// =============================================================================
// mxu_aligner.sv : saturating right shifter
// =============================================================================

module mxu_aligner #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       shift,
  output logic [WIDTH-1:0] shifted
);

  // Shifts of WIDTH and more clear the value
  assign shifted = (shift >= 5'(WIDTH)) ? '0 : (value >> shift);

endmodule
