// =============================================================================
// mxu_operand_decoder.sv : one 16-bit lane of an operand word
// =============================================================================

module mxu_operand_decoder (
  input  logic [15:0] lane,
  input  logic        bf16,
  input  logic        e5m2,
  output logic [7:0]  significand,
  output logic [7:0]  exponent_low,
  output logic [4:0]  exponent_high,
  output logic        sign_low,
  output logic        sign_high,
  output logic        zero_low,
  output logic        zero_high,
  output logic        infinite_low,
  output logic        infinite_high,
  output logic        not_a_number
);

  // ---------------------------------------------------------------------------
  // BF16 element
  // ---------------------------------------------------------------------------

  logic [7:0] bf16_exponent;
  logic [6:0] bf16_fraction;
  logic       bf16_normal;
  logic       bf16_saturated;

  assign bf16_exponent  = lane[14:7];
  assign bf16_fraction  = lane[6:0];
  assign bf16_normal    = (bf16_exponent != 8'd0);
  assign bf16_saturated = (bf16_exponent == 8'hFF);

  // ---------------------------------------------------------------------------
  // FP8 elements
  // ---------------------------------------------------------------------------

  logic [3:0] fp8_significand [2];
  logic [4:0] fp8_exponent    [2];
  logic       fp8_sign        [2];
  logic       fp8_zero        [2];
  logic       fp8_infinite    [2];
  logic       fp8_nan         [2];

  for (genvar i = 0; i < 2; i++) begin : g_fp8
    logic [7:0] element;
    logic [4:0] field;
    logic [2:0] fraction;
    logic       normal;

    assign element  = lane[8*i +: 8];
    assign field    = e5m2 ? element[6:2] : {1'b0, element[6:3]};
    assign fraction = e5m2 ? {element[1:0], 1'b0} : element[2:0];
    assign normal   = (field != 5'd0);

    // Subnormals take the exponent of the smallest normal
    assign fp8_significand[i] = {normal, fraction};
    assign fp8_exponent[i]    = normal ? field : 5'd1;
    assign fp8_sign[i]        = element[7];
    assign fp8_zero[i]        = !normal && (fraction == 3'd0);

    // E4M3 has no infinity and only S.1111.111 as NaN
    assign fp8_infinite[i] = e5m2 && (field == 5'd31) && (element[1:0] == 2'd0);
    assign fp8_nan[i]      = e5m2 ? ((field == 5'd31) && (element[1:0] != 2'd0))
                                  : (element[6:0] == 7'h7F);
  end

  // ---------------------------------------------------------------------------
  // Lane outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    if (bf16) begin
      significand   = {bf16_normal, bf16_fraction};
      exponent_low  = bf16_normal ? bf16_exponent : 8'd1;
      exponent_high = 5'd0;
      sign_low      = lane[15];
      sign_high     = 1'b0;
      zero_low      = !bf16_normal && (bf16_fraction == 7'd0);
      zero_high     = 1'b1;
      infinite_low  = bf16_saturated && (bf16_fraction == 7'd0);
      infinite_high = 1'b0;
      not_a_number  = bf16_saturated && (bf16_fraction != 7'd0);
    end else begin
      significand   = {fp8_significand[1], fp8_significand[0]};
      exponent_low  = {3'd0, fp8_exponent[0]};
      exponent_high = fp8_exponent[1];
      sign_low      = fp8_sign[0];
      sign_high     = fp8_sign[1];
      zero_low      = fp8_zero[0];
      zero_high     = fp8_zero[1];
      infinite_low  = fp8_infinite[0];
      infinite_high = fp8_infinite[1];
      not_a_number  = fp8_nan[0] || fp8_nan[1];
    end
  end

endmodule
