// =============================================================================
// egress_tb.sv : self-checking unit testbench of the egress
// =============================================================================

`timescale 1ns / 1ps

module egress_tb;

  import mxu_pkg::*;

  localparam int  ROW_BITS         = PARTITIONS * RESULT_BITS;
  localparam real READY_CHANCES [4] = '{0.2, 0.5, 0.9, 1.0};

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                port_open = 1'b1;
  logic                scan_en = 1'b0;
  logic                row_valid = 1'b0;
  logic [ROW_BITS-1:0] row_data = '0;
  logic                row_last = 1'b0;
  logic                status_valid = 1'b0;
  logic [3:0]          status_code = '0;
  logic [3:0]          revision = 4'd5;
  logic                credit_return;
  logic                out_valid;
  logic                out_ready = 1'b0;
  logic                out_last;
  logic [127:0]        out_data;

  always #0.5 clk = !clk;

  mxu_egress dut (.*);

  // ===========================================================================
  // Scoreboard and port monitor
  // ===========================================================================

  beat_t        expected [$];
  int           credits;
  int           errors;
  int           passed;
  int           failed;
  int           beats_seen;
  longint       cycle;
  longint       last_beat_cycle;
  int           gaps;
  bit           was_stalled;
  beat_t        stalled_beat;
  real          ready_chance = 1.0;
  string        inject;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      was_stalled = 1'b0;
    end else begin
      if (credit_return) begin
        credits++;
      end

      // Held beat while out_ready is low
      if (was_stalled && (!out_valid || out_data != stalled_beat.data || out_last != stalled_beat.last)) begin
        $display("ERROR cycle %0d: stalled beat changed", cycle);
        errors++;
      end

      if (out_valid && expected.size() == 0) begin
        $display("ERROR cycle %0d: out_valid with no beat expected", cycle);
        errors++;
      end else if (out_valid && out_ready) begin
        beat_t want;
        want = expected.pop_front();
        if (out_data != want.data || out_last != want.last) begin
          $display("ERROR cycle %0d: beat %0d is %h last %0b, expected %h last %0b",
                   cycle, beats_seen, out_data, out_last, want.data, want.last);
          errors++;
        end
        if (beats_seen > 0 && cycle != last_beat_cycle + 1) begin
          gaps++;
        end
        beats_seen++;
        last_beat_cycle = cycle;
      end

      was_stalled       = out_valid && !out_ready;
      stalled_beat.data = out_data;
      stalled_beat.last = out_last;
    end
  end

  always @(negedge clk) begin
    out_ready <= ($urandom_range(999) < int'(ready_chance * 1000.0));
  end

  // ===========================================================================
  // Issue model
  // ===========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      row_valid    <= 1'b0;
      status_valid <= 1'b0;
    end
  endtask

  task automatic wait_credits(input int needed);
    if (inject == "overflow") begin
      return;
    end
    while (credits < needed) begin
      idle(1);
    end
  endtask

  task automatic send_row(input bit last);
    logic [ROW_BITS-1:0] data;
    wait_credits(COLUMNS);
    for (int w = 0; w < ROW_BITS / 32; w++) begin
      data[32*w +: 32] = $urandom();
    end
    @(negedge clk);
    row_valid    <= 1'b1;
    status_valid <= 1'b0;
    row_data     <= data;
    row_last     <= last;
    credits     -= COLUMNS;
    for (int j = 0; j < COLUMNS; j++) begin
      beat_t beat;
      beat.data = data[128*j +: 128];
      beat.last = last && j == COLUMNS - 1;
      expected.push_back(beat);
    end
    if (inject == "data" && beats_seen > 40) begin
      expected[$].data[77] = !expected[$].data[77];
      inject = "";
    end
    idle(COLUMNS - 1);
  endtask

  task automatic send_status(input logic [3:0] code);
    beat_t beat;
    wait_credits(1);
    @(negedge clk);
    row_valid    <= 1'b0;
    status_valid <= 1'b1;
    status_code  <= code;
    credits     -= 1;
    beat.data = {112'd0, revision, 4'(COLUMNS), 4'd0, code};
    beat.last = 1'b1;
    expected.push_back(beat);
  endtask

  task automatic drain_all();
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || credits != FIFO_ENTRIES) && timeout < 20000) begin
      idle(1);
      timeout++;
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n        <= 1'b0;
    row_valid    <= 1'b0;
    status_valid <= 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n   <= 1'b1;
    credits  = FIFO_ENTRIES;
  endtask

  task automatic check(input string name, input bit ok);
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ===========================================================================
  // Scenarios
  // ===========================================================================

  initial begin
    int seed;
    int first_beats;
    int sent_beats;

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    apply_reset(1);

    // Full rate with out_ready high
    ready_chance = 1.0;
    gaps         = 0;
    first_beats  = beats_seen;
    for (int r = 0; r < 32; r++) begin
      send_row(r % 8 == 7);
    end
    drain_all();
    check("sustained rows leave one beat a cycle", gaps == 0 && beats_seen - first_beats == 32 * COLUMNS);

    // Status beats between result rows
    for (int r = 0; r < 6; r++) begin
      send_row(r == 2);
      send_status(4'(r + 3));
      send_status(4'(r));
    end
    send_status(4'hF);
    send_row(1'b1);
    drain_all();
    check("status beats keep their place and format", 1'b1);

    // FIFO filled to its last credit
    ready_chance = 0.0;
    sent_beats   = 0;
    while (credits >= COLUMNS) begin
      send_row(1'b0);
      sent_beats += COLUMNS;
    end
    while (credits >= 1) begin
      send_status(4'd9);
      sent_beats++;
    end
    if (inject == "overflow") begin
      send_row(1'b0);
    end
    idle(20);
    check("FIFO holds every credited beat while stalled", sent_beats >= FIFO_ENTRIES && expected.size() == sent_beats);
    ready_chance = 0.5;
    drain_all();
    check("stalled FIFO drains in order", expected.size() == 0);

    // Random traffic and backpressure
    foreach (READY_CHANCES[i]) begin
      ready_chance = READY_CHANCES[i];
      for (int n = 0; n < 300; n++) begin
        if ($urandom_range(9) < 7) begin
          send_row($urandom_range(3) == 0);
        end else begin
          send_status(4'($urandom()));
        end
        if ($urandom_range(3) == 0) begin
          idle($urandom_range(4));
        end
      end
    end
    drain_all();
    check("random rows, status and out_ready", expected.size() == 0);
    check("every credit returned", credits == FIFO_ENTRIES);

    // Reset with beats in the FIFO, then a row in the first cycle after it
    ready_chance = 0.3;
    for (int r = 0; r < 10; r++) begin
      send_row(r == 9);
    end
    idle(7);
    apply_reset(1);
    row_valid <= 1'b1;
    row_last  <= 1'b1;
    for (int w = 0; w < ROW_BITS / 32; w++) begin
      row_data[32*w +: 32] <= 32'hA000_0000 + w;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      beat_t beat;
      for (int i = 0; i < 4; i++) begin
        beat.data[32*i +: 32] = 32'hA000_0000 + 4 * j + i;
      end
      beat.last = j == COLUMNS - 1;
      expected.push_back(beat);
    end
    credits -= COLUMNS;
    idle(COLUMNS - 1);
    ready_chance = 1.0;
    drain_all();
    check("reset empties the FIFO and the next row passes", expected.size() == 0 && credits == FIFO_ENTRIES);

    // Longer reset with a stalled FIFO, then a status in the first cycle after it
    ready_chance = 0.0;
    for (int r = 0; r < 6; r++) begin
      send_row(1'b0);
      send_status(4'd2);
    end
    idle(3);
    apply_reset(3);
    begin
      beat_t beat;
      status_valid <= 1'b1;
      status_code  <= 4'd7;
      credits     -= 1;
      beat.data = {112'd0, revision, 4'(COLUMNS), 4'd0, 4'd7};
      beat.last = 1'b1;
      expected.push_back(beat);
    end
    idle(1);
    ready_chance = 0.6;
    drain_all();
    check("three-cycle reset with a stalled FIFO, then a status", expected.size() == 0 && credits == FIFO_ENTRIES);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
