// =============================================================================
// mxu_result_collector.sv : result rows and status into beats
// =============================================================================

module mxu_result_collector
  import mxu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              row_valid,
  input  logic [PARTITIONS*RESULT_BITS-1:0] row_data,
  input  logic                              row_last,
  input  logic                              status_valid,
  input  logic [3:0]                        status_code,
  output logic                              beat_valid,
  output logic                              beat_last,
  output logic [127:0]                      beat_data
);

  // A row of 4 * COLUMNS results is exactly COLUMNS beats of four
  localparam int BEATS      = COLUMNS;
  localparam int COUNT_BITS = $clog2(BEATS + 1);

  logic [127:0] status_beat;

  assign status_beat = {116'd0, 4'(COLUMNS), 4'd0, status_code};

  // ===========================================================================
  // Beat count
  // ===========================================================================

  logic [COUNT_BITS-1:0] beats_left;
  logic                  item_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      item_last  <= 1'b0;
    end else if (row_valid) begin
      beats_left <= COUNT_BITS'(BEATS);
      item_last  <= row_last;
    end else if (status_valid) begin
      beats_left <= COUNT_BITS'(1);
      item_last  <= 1'b1;
    end else if (beats_left != '0) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  assign beat_valid = beats_left != '0;
  assign beat_last  = item_last && beats_left == COUNT_BITS'(1);

  // ===========================================================================
  // Beat shift register
  // ===========================================================================

  // Slot 0 drives the FIFO write port, and every later slot moves down once a
  // cycle. A status beat loads slot 0 only, and the others then shift stale data.
  logic [BEATS-1:0][127:0] slot;
  logic                    slot_clock;

  mxu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (row_valid || status_valid || beats_left > COUNT_BITS'(1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (row_valid) begin
      slot <= row_data;
    end else begin
      for (int j = 0; j < BEATS - 1; j++) begin
        slot[j] <= slot[j+1];
      end
      if (status_valid) begin
        slot[0] <= status_beat;
      end
    end
  end

  assign beat_data = slot[0];

  // ===========================================================================
  // Checks
  // ===========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_valid && status_valid))
        else $error("result row and status beat in one cycle");
      assert (!((row_valid || status_valid) && beats_left > COUNT_BITS'(1)))
        else $error("result arrived while %0d beats were still to be written", beats_left);
    end
  end
`endif

endmodule
