// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

`ifndef SCAN_LEVEL
`define SCAN_LEVEL mxu_partition
`endif

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  parameter int CHAINS     = `SCAN_CHAINS;
  parameter int MAX_LENGTH = 2000;

  // Bits shifted after the longest chain is full, all compared at scan_out
  localparam int WINDOW = 256;
  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  bit   [CHAINS-1:0] driven   [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  // Functional inputs stay open, since scan_en selects SI in every flop
  `SCAN_LEVEL dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    int flops;
    int seed;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: no +flops=N given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        driven[t][c] = $urandom_range(1);
      end
    end

    // Bit t is driven before edge t and read back after it
    scan_in = driven[0];
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      if (t + 1 < CYCLES) begin
        scan_in = driven[t + 1];
      end
    end

    judge(flops);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths and contents
  // ---------------------------------------------------------------------------

  // Flops start unknown, so the first known bit at scan_out gives the length.
  // Every later bit must then equal the bit driven that many edges before,
  // inverted once for each flop.
  task automatic judge(int flops);
    int total = 0;
    int failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int  length = 0;
      int  mismatches = 0;
      int  first_bad = -1;
      bit  inverts;

      for (int t = 0; t < CYCLES && length == 0; t++) begin
        if (!$isunknown(observed[t][c])) begin
          length = t + 1;
        end
      end
      if (length == 0 || length > MAX_LENGTH) begin
        $display("chain %2d  no data after %0d edges", c, CYCLES);
        failures++;
        continue;
      end

      inverts = observed[length - 1][c] ^ driven[0][c];
      for (int t = length - 1; t < CYCLES; t++) begin
        if (observed[t][c] !== (driven[t - length + 1][c] ^ inverts)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end

      $display("chain %2d  length %5d  %s  mismatches %0d", c, length,
               inverts ? "inverting    " : "non-inverting", mismatches);
      if (mismatches != 0) begin
        $display("chain %2d  first mismatch after edge %0d", c, first_bad);
        failures++;
      end else if (inverts != length[0]) begin
        $display("chain %2d  polarity differs from its %0d flops", c, length);
        failures++;
      end
      total += length;
    end

    $display("chains %0d, flops on chains %0d, scan flops in the netlist %0d", CHAINS, total, flops);
    if (failures == 0 && total != flops) begin
      $display("scan flops left off the chains: %0d", flops - total);
      failures++;
    end
    if (failures != 0) begin
      $error("scan: %0d faults", failures);
    end
  endtask

endmodule
