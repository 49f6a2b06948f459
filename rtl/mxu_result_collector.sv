// =============================================================================
// mxu_result_collector.sv : result rows and status into beats
// =============================================================================

module mxu_result_collector
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              row_valid,
  input  logic [PARTITIONS*RESULT_BITS-1:0] row_data,
  input  logic                              row_last,
  input  logic                              status_valid,
  input  logic [3:0]                        status_code,
  input  logic [3:0]                        revision,
  output logic                              beat_valid,
  output logic                              beat_last,
  output logic [127:0]                      beat_data
);

  // A row of 4 * COLUMNS results is exactly COLUMNS beats of four
  localparam int BEATS      = COLUMNS;
  localparam int COUNT_BITS = $clog2(BEATS + 1);

  logic [127:0] status_beat;

  assign status_beat = {112'd0, revision, 4'(COLUMNS), 4'(ROWS / 128 - 1), status_code};

  // ===========================================================================
  // Beat count
  // ===========================================================================

  // beat_valid, beat_last and shifting are registered from the next count,
  // so the FIFO write port and the wide slot select start at flops.
  logic [COUNT_BITS-1:0] beats_left;
  logic [COUNT_BITS-1:0] beats_next;
  logic                  item_last;
  logic                  item_last_next;
  logic                  shifting;

  always_comb begin
    beats_next     = beats_left;
    item_last_next = item_last;
    if (row_valid) begin
      beats_next     = COUNT_BITS'(BEATS);
      item_last_next = row_last;
    end else if (status_valid) begin
      beats_next     = COUNT_BITS'(1);
      item_last_next = 1'b1;
    end else if (beats_left != '0) begin
      beats_next = beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      item_last  <= 1'b0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      shifting   <= 1'b0;
    end else begin
      beats_left <= beats_next;
      item_last  <= item_last_next;
      beat_valid <= beats_next != '0;
      beat_last  <= item_last_next && beats_next == COUNT_BITS'(1);
      shifting   <= beats_next > COUNT_BITS'(1);
    end
  end

  // ===========================================================================
  // Beat shift register
  // ===========================================================================

  // Slot 0 drives the FIFO write port, and every later slot moves down once a
  // cycle. The slots load whenever no beat is left to shift, because row_valid
  // arrives late and would have to steer every slot bit. The clock gate keeps
  // them from loading in an idle cycle.
  logic [BEATS-1:0][127:0] slot;
  logic                    slot_clock;

  mxu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (row_valid || status_valid || beats_left > COUNT_BITS'(1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (shifting) begin
      for (int j = 0; j < BEATS - 1; j++) begin
        slot[j] <= slot[j+1];
      end
    end else begin
      slot <= row_data;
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
      assert (!(row_valid && status_valid))
        else $error("result row and status beat in one cycle");
      assert (!((row_valid || status_valid) && shifting))
        else $error("result arrived while %0d beats were still to be written", beats_left);
    end
  end
`endif

endmodule
