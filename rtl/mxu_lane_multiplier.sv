// =============================================================================
// mxu_lane_multiplier.sv : 8x8 or dual 4x4 significand multiplier
// =============================================================================

module mxu_lane_multiplier (
  input  logic [7:0]  multiplicand,
  input  logic [7:0]  multiplier,
  input  logic        split,
  output logic [14:0] sum,
  output logic [15:5] carry
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // In split mode rows 0 to 3 see only the low nibble and rows 4 to 7 only the
  // high nibble, so the two FP8 products land in bits [7:0] and [15:8] with no
  // carry between them.
  logic [15:0] partial [8];

  for (genvar j = 0; j < 8; j++) begin : g_partial
    logic [7:0] mask;
    logic [7:0] row;

    assign mask       = !split ? 8'hFF : (j < 4) ? 8'h0F : 8'hF0;
    assign row        = multiplicand & mask & {8{multiplier[j]}};
    assign partial[j] = 16'(row) << j;
  end

  // ---------------------------------------------------------------------------
  // Compression, 8 rows to 2
  // ---------------------------------------------------------------------------

  logic [15:0] level1 [6];
  logic [15:0] level2 [4];
  logic [15:0] level3 [3];

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_1a (
    .x        (partial[0]),
    .y        (partial[1]),
    .z        (partial[2]),
    .carry_in (1'b0),
    .sum      (level1[0]),
    .carry    (level1[1])
  );

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_1b (
    .x        (partial[3]),
    .y        (partial[4]),
    .z        (partial[5]),
    .carry_in (1'b0),
    .sum      (level1[2]),
    .carry    (level1[3])
  );

  assign level1[4] = partial[6];
  assign level1[5] = partial[7];

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_2a (
    .x        (level1[0]),
    .y        (level1[1]),
    .z        (level1[2]),
    .carry_in (1'b0),
    .sum      (level2[0]),
    .carry    (level2[1])
  );

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_2b (
    .x        (level1[3]),
    .y        (level1[4]),
    .z        (level1[5]),
    .carry_in (1'b0),
    .sum      (level2[2]),
    .carry    (level2[3])
  );

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_3 (
    .x        (level2[0]),
    .y        (level2[1]),
    .z        (level2[2]),
    .carry_in (1'b0),
    .sum      (level3[0]),
    .carry    (level3[1])
  );

  assign level3[2] = level2[3];

  logic [15:0] final_sum;
  logic [15:0] final_carry;

  mxu_carry_save_adder #(.WIDTH(16)) u_csa_4 (
    .x        (level3[0]),
    .y        (level3[1]),
    .z        (level3[2]),
    .carry_in (1'b0),
    .sum      (final_sum),
    .carry    (final_carry)
  );

  // The array never reaches sum bit 15 or carry bits 4 to 0, so they are not
  // passed on to the stage register. The check passes unknown bits, which an
  // idle stage holds in a four-state simulation.
  always_comb begin
    assert ((final_sum[15] | (|final_carry[4:0])) !== 1'b1);
  end

  assign sum   = final_sum[14:0];
  assign carry = final_carry[15:5];

endmodule
