// =============================================================================
// mxu_output_stage.sv : registered egress skid buffer
// =============================================================================

module mxu_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fifo_not_empty,
  output logic         fetch,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data
);

  // ===========================================================================
  // FIFO fetch
  // ===========================================================================

  // Beats held here plus the one in flight from the FIFO never exceed the two
  // registers. A full stage still fetches in a cycle that sends a beat, which
  // keeps one beat a cycle flowing while out_ready stays high.
  logic       skid_valid;
  logic       send;
  logic [1:0] occupancy;

  assign send      = out_valid && out_ready;
  assign occupancy = 2'(out_valid) + 2'(skid_valid) + 2'(beat_valid);
  assign fetch     = fifo_not_empty && (occupancy < 2'd2 || send);

  // ===========================================================================
  // Output and skid registers
  // ===========================================================================

  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clock;
  logic         skid_clock;
  logic         skid_last;
  logic [127:0] skid_data;

  assign out_free  = !out_valid || out_ready;
  assign out_load  = out_free && (skid_valid || beat_valid);
  assign skid_load = beat_valid && (skid_valid || !out_free);

  // skid_select repeats skid_valid for the 129 data selects alone, which
  // keeps that load off the fetch path.
  logic skid_valid_next;
  logic skid_select;

  assign skid_valid_next = out_free ? skid_valid && beat_valid : skid_valid || beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || beat_valid;
      end
      skid_valid  <= skid_valid_next;
      skid_select <= skid_valid_next;
    end
  end

  mxu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  mxu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  // out_last is reset to keep the port known before the first beat
  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else begin
      out_last <= skid_select ? skid_last : beat_last;
    end
  end

  always_ff @(posedge out_clock) begin
    out_data <= skid_select ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_last <= beat_last;
    skid_data <= beat_data;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because gate-level runs start from
  // random state
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(beat_valid && skid_valid && !out_free))
        else $error("egress beat arrived with both registers full");
    end
  end
`endif

endmodule
