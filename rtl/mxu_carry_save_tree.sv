// =============================================================================
// mxu_carry_save_tree.sv : 6:2 carry-save tree of signed product rows
// =============================================================================

module mxu_carry_save_tree (
  input  logic [27:0] row [6],
  input  logic [3:0]  unit,
  output logic [27:0] sum,
  output logic [27:0] carry
);

  // Each unit of weight 1 rides in the free bit 0 of a carry row
  logic [27:0] level1 [4];
  logic [27:0] level2 [3];

  for (genvar i = 0; i < 2; i++) begin : g_level1
    mxu_carry_save_adder #(.WIDTH(28)) u_csa (
      .x        (row[3*i]),
      .y        (row[3*i+1]),
      .z        (row[3*i+2]),
      .carry_in (unit[i]),
      .sum      (level1[2*i]),
      .carry    (level1[2*i+1])
    );
  end

  mxu_carry_save_adder #(.WIDTH(28)) u_csa_2 (
    .x        (level1[0]),
    .y        (level1[1]),
    .z        (level1[2]),
    .carry_in (unit[2]),
    .sum      (level2[0]),
    .carry    (level2[1])
  );

  assign level2[2] = level1[3];

  mxu_carry_save_adder #(.WIDTH(28)) u_csa_3 (
    .x        (level2[0]),
    .y        (level2[1]),
    .z        (level2[2]),
    .carry_in (unit[3]),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
