// =============================================================================
// mxu_rounder.sv : FP32 round to nearest even and packing
// =============================================================================

module mxu_rounder (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [23:0]        significand,
  input  logic               guard,
  input  logic               sticky,
  input  logic               zero,
  input  logic               not_a_number,
  input  logic               infinite,
  input  logic               infinite_sign,
  output logic [31:0]        result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  // The increment and both exponent outcomes are formed ahead of the round
  // decision, which then only selects.
  logic        round_up;
  logic [22:0] incremented;
  logic        carry;
  logic [22:0] fraction;

  assign round_up    = guard && (sticky || significand[0]);
  assign incremented = significand[22:0] + 23'd1;
  assign carry       = round_up && (&significand);

  // A carry leaves a significand of exactly 2^24, whose fraction is zero
  assign fraction = round_up ? incremented : significand[22:0];

  // ---------------------------------------------------------------------------
  // Range
  // ---------------------------------------------------------------------------

  logic       overflow;
  logic       underflow;
  logic [7:0] biased_exponent;

  assign overflow        = carry ? (exponent >= 11'sd254) : (exponent >= 11'sd255);
  assign underflow       = carry ? (exponent <= -11'sd1) : (exponent <= 11'sd0);
  assign biased_exponent = carry ? (exponent[7:0] + 8'd1) : exponent[7:0];

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always_comb begin
    if (not_a_number) begin
      result = CANONICAL_NAN;
    end else if (infinite) begin
      result = {infinite_sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, biased_exponent, fraction};
    end
  end

endmodule
