// =============================================================================
// mxu_output_stage.sv : registered egress stage of three beats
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

  // The occupancy counts the beats held here and the one in flight from the
  // FIFO, all from registers, so out_ready never reaches the FIFO pointers.
  // A fetch lands a cycle later, so three registers are needed to fetch in
  // every cycle while out_ready stays high.
  logic       out_full;
  logic       skid_valid;
  logic       spill_valid;
  logic [2:0] occupancy;

  assign occupancy = 3'(out_full) + 3'(skid_valid) + 3'(spill_valid) + 3'(beat_valid);
  assign fetch     = fifo_not_empty && occupancy < 3'd3;

  // ===========================================================================
  // Valid bits
  // ===========================================================================

  // Beats queue in the order out, skid, spill. out_ready reaches these valid
  // bits and the clock gates of the stage, all beside the pins, and nothing
  // further in.
  logic out_free;
  logic out_load;
  logic skid_load;
  logic spill_load;
  logic out_valid_next;
  logic skid_valid_next;
  logic spill_valid_next;

  assign out_free = !out_full || out_ready;

  always_comb begin
    if (out_free) begin
      out_valid_next   = skid_valid || beat_valid;
      skid_valid_next  = spill_valid || (skid_valid && beat_valid);
      spill_valid_next = spill_valid && beat_valid;
      skid_load        = skid_valid_next;
      spill_load       = spill_valid_next;
    end else begin
      out_valid_next   = 1'b1;
      skid_valid_next  = skid_valid || beat_valid;
      spill_valid_next = spill_valid || (skid_valid && beat_valid);
      skid_load        = !skid_valid && beat_valid;
      spill_load       = skid_valid && beat_valid;
    end
  end

  assign out_load = out_free && out_valid_next;

  // out_full repeats out_valid for the stage's own logic, so the port's
  // register drives its pin alone. skid_select and spill_select repeat their
  // valid bits for the 129 data selects, which keeps that load off the fetch
  // path.
  logic skid_select;
  logic spill_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_full     <= 1'b0;
      skid_valid   <= 1'b0;
      spill_valid  <= 1'b0;
      skid_select  <= 1'b0;
      spill_select <= 1'b0;
    end else begin
      out_valid    <= out_valid_next;
      out_full     <= out_valid_next;
      skid_valid   <= skid_valid_next;
      spill_valid  <= spill_valid_next;
      skid_select  <= skid_valid_next;
      spill_select <= spill_valid_next;
    end
  end

  // ===========================================================================
  // Beat registers
  // ===========================================================================

  logic         out_clock;
  logic         skid_clock;
  logic         spill_clock;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         spill_last;
  logic [127:0] spill_data;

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

  mxu_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spill_clock)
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
    skid_last <= spill_select ? spill_last : beat_last;
    skid_data <= spill_select ? spill_data : beat_data;
  end

  always_ff @(posedge spill_clock) begin
    spill_last <= beat_last;
    spill_data <= beat_data;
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
      assert (!(beat_valid && spill_valid && !out_free))
        else $error("egress beat arrived with all three registers full");
      assert (!(spill_valid && !skid_valid) && !(skid_valid && !out_full))
        else $error("egress stage holds a beat behind an empty register");
    end
  end
`endif

endmodule
