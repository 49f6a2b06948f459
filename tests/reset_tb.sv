// =============================================================================
// reset_tb.sv : control outputs known after reset from unknown state
// =============================================================================

`timescale 1ns/1ps

`ifndef CHECK_TILE
`define CHECK_TILE kampar_mxu
`endif

module reset_tb;

  // Cycles watched after release, past the partition pipeline and egress
  localparam int WATCH = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_first = 1'b0;
  logic [127:0] in_data = 'x;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire          out_last;
  wire  [127:0] out_data;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 'x;
  wire  [19:0]  scan_out;

  `CHECK_TILE dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Core clock, 900 MHz
  always #0.5555 clk = ~clk;

  wire [3:0] res_valid = {dut.u_part3.res_valid, dut.u_part2.res_valid,
                          dut.u_part1.res_valid, dut.u_part0.res_valid};

  int faults = 0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic expect_known(string phase, int edge_count, bit ports_only);
    if ($isunknown({in_ready, out_valid})) begin
      report(phase, edge_count);
    end else if (!ports_only && $isunknown({out_last, res_valid})) begin
      report(phase, edge_count);
    end
  endtask

  task automatic report(string phase, int edge_count);
    faults++;
    if (faults <= 10) begin
      $display("%s, edge %0d: in_ready %b out_valid %b out_last %b res_valid %b",
               phase, edge_count, in_ready, out_valid, out_last, res_valid);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Every register starts unknown. rst_n is unknown for two edges, low at
  // edge 1 alone, then high. in_ready and out_valid must be known from edge
  // 1, and every control output from edge 3, at which the last stage of the
  // reset pipeline has acted.
  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;

    for (int edge_count = 1; edge_count <= WATCH; edge_count++) begin
      @(posedge clk);
      #0.1;
      expect_known(edge_count < 3 ? "in reset" : "after reset", edge_count, edge_count < 3);
      @(negedge clk);
      rst_n = 1'b1;
    end

    $display("edges 1 to %0d from the one that samples rst_n low, unknown control outputs at %0d",
             WATCH, faults);
    if (faults != 0) begin
      $error("reset: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
