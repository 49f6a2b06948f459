// =============================================================================
// mxu_exponent_maximum.sv : all-pairs maximum of lane exponents
// =============================================================================

module mxu_exponent_maximum #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 9
) (
  input  logic [WIDTH-1:0] exponent [INPUTS],
  output logic [WIDTH-1:0] maximum
);

  // Every pair is compared at once and the winner is picked by a one-hot
  // select, which is shallower than a tree of compare and select steps. On a
  // tie the lower index wins.
  logic [INPUTS-1:0] not_less [INPUTS];
  logic [INPUTS-1:0] winner;

  for (genvar i = 0; i < INPUTS; i++) begin : g_row
    for (genvar j = 0; j < INPUTS; j++) begin : g_column
      if (i < j) begin : g_compare
        assign not_less[i][j] = (exponent[i] >= exponent[j]);
      end else if (i > j) begin : g_mirror
        assign not_less[i][j] = !(exponent[j] >= exponent[i]);
      end else begin : g_self
        assign not_less[i][j] = 1'b1;
      end
    end

    assign winner[i] = &not_less[i];
  end

  always_comb begin
    maximum = '0;
    for (int i = 0; i < INPUTS; i++) begin
      maximum = maximum | (exponent[i] & {WIDTH{winner[i]}});
    end
  end

endmodule
