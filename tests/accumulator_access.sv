// =============================================================================
// accumulator_access.sv : read and write counts of each accumulator macro
// =============================================================================

module accumulator_access (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint reads  = 0;
  longint writes = 0;

  always @(posedge clk) begin
    reads  += longint'(read_enable === 1'b1);
    writes += longint'(write_enable === 1'b1);
  end

  final begin
    $display("accumulator macro %m: %0d reads, %0d writes", reads, writes);
  end

endmodule

bind fakeregfile_128x64 accumulator_access u_access (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);
