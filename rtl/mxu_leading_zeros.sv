// =============================================================================
// mxu_leading_zeros.sv : leading-zero count tree
// =============================================================================

module mxu_leading_zeros #(
  parameter int WIDTH = 31
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       count
);

  // Bit 0 of the 32-bit tree never decides a count, so it is left out. A one
  // below a shorter value makes a zero value count WIDTH.
  logic [31:1] padded;

  if (WIDTH == 31) begin : g_full
    assign padded = value;
  end else begin : g_short
    assign padded = {value, 1'b1, (30 - WIDTH)'(0)};
  end

  // ---------------------------------------------------------------------------
  // Tree
  // ---------------------------------------------------------------------------

  // Each level holds groups of twice the width, each with an all-zero flag and
  // its count. The lowest group's flag is never read, so it is not formed.
  logic [15:1] zero_2;
  logic [0:0]  count_2 [16];
  logic [7:1]  zero_4;
  logic [1:0]  count_4 [8];
  logic [3:1]  zero_8;
  logic [2:0]  count_8 [4];
  logic        upper_zero;
  logic [3:0]  count_16 [2];

  for (genvar i = 0; i < 16; i++) begin : g_level1
    if (i > 0) begin : g_zero
      assign zero_2[i] = !(padded[2*i+1] || padded[2*i]);
    end
    assign count_2[i] = !padded[2*i+1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_level2
    if (i > 0) begin : g_zero
      assign zero_4[i] = zero_2[2*i+1] && zero_2[2*i];
    end
    assign count_4[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_level3
    if (i > 0) begin : g_zero
      assign zero_8[i] = zero_4[2*i+1] && zero_4[2*i];
    end
    assign count_8[i] = zero_4[2*i+1] ? {1'b1, count_4[2*i]} : {1'b0, count_4[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign count_16[i] = zero_8[2*i+1] ? {1'b1, count_8[2*i]} : {1'b0, count_8[2*i+1]};
  end

  assign upper_zero = zero_8[3] && zero_8[2];
  assign count      = upper_zero ? {1'b1, count_16[0]} : {1'b0, count_16[1]};

endmodule
