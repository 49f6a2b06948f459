// =============================================================================
// output_stage_tb.sv : self-checking unit testbench of the output stage
// =============================================================================

`timescale 1ns / 1ps

module output_stage_tb;

  localparam int STAGE_BEATS = 3;
  localparam int DRAIN_BEATS = 256;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  typedef enum {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_ALTERNATE,
    READY_LONG_STALLS,
    READY_SINGLE_LOW,
    READY_SINGLE_HIGH,
    READY_RUNS
  } ready_mode_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         fifo_not_empty = 1'b0;
  logic         fetch;
  logic         beat_valid = 1'b0;
  logic         beat_last = 1'b0;
  logic [127:0] beat_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_last;
  logic [127:0] out_data;

  always #0.5 clk = !clk;

  mxu_output_stage dut (.*);

  // ===========================================================================
  // FIFO model, scoreboard and port monitor
  // ===========================================================================

  beat_t       source [$];
  beat_t       fifo [$];
  beat_t       expected [$];
  int          held;
  int          epoch;
  int          generated;
  int          received;
  int          errors;
  int          passed;
  int          failed;
  longint      cycle;
  longint      first_transfer;
  longint      last_transfer;
  bit          reset_seen;
  bit          was_stalled;
  beat_t       stalled_beat;
  beat_t       last_sent;
  bit          check_fetch_rule;
  bit          probe_fetch;
  int          write_width = 1;
  real         write_chance = 1.0;
  ready_mode_t ready_mode = READY_HIGH;
  real         ready_chance = 0.5;

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Sequence number in the low word and reset epoch above it, so that a
  // mismatch shows which beat came out
  function automatic string describe(input beat_t beat);
    return $sformatf("beat %0d of epoch %0d (last %0b)", beat.data[31:0], beat.data[47:32], beat.last);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (reset_seen && out_valid) begin
        error("out_valid high during reset");
      end
      fifo.delete();
      expected.delete();
      held           = 0;
      was_stalled    = 1'b0;
      reset_seen     = 1'b1;
      beat_valid     <= 1'b0;
      fifo_not_empty <= 1'b0;
    end else begin
      bit transfer;

      // Fetch rules
      if (fetch && !fifo_not_empty) begin
        error("fetch while the FIFO is empty");
      end
      if (check_fetch_rule && fetch != (fifo_not_empty && held + int'(beat_valid) < STAGE_BEATS)) begin
        error($sformatf("fetch is %0b with %0d held, %0d in flight and fifo_not_empty %0b",
                        fetch, held, beat_valid, fifo_not_empty));
      end

      // Reset and hold
      if (reset_seen && out_valid) begin
        error("out_valid high in the first cycle after reset");
      end
      if (was_stalled && (!out_valid || out_data != stalled_beat.data || out_last != stalled_beat.last)) begin
        error($sformatf("stalled beat changed: out_valid %0b, %s, was %s",
                        out_valid, describe(beat_t'({out_last, out_data})), describe(stalled_beat)));
      end
      if (out_valid && held == 0) begin
        error($sformatf("out_valid with no beat held, offering %s", describe(beat_t'({out_last, out_data}))));
      end

      // Transfer
      transfer = out_valid && out_ready && held > 0;
      if (transfer) begin
        beat_t sent;
        beat_t want;
        int    found;
        sent = beat_t'({out_last, out_data});
        want = expected.pop_front();

        // Name a lost or repeated beat, then take up the order again
        if (sent != want) begin
          found = -1;
          foreach (expected[i]) begin
            if (found < 0 && expected[i] == sent) begin
              found = i;
            end
          end
          if (found >= 0) begin
            if (found == 0) begin
              error($sformatf("sent %s, so %s was lost", describe(sent), describe(want)));
            end else begin
              error($sformatf("sent %s, so %0d beats from %s were lost", describe(sent), found + 1, describe(want)));
            end
            held -= found + 1;
            repeat (found + 1) begin
              void'(expected.pop_front());
            end
          end else if (received > 0 && sent == last_sent) begin
            error($sformatf("sent %s again, expected %s", describe(sent), describe(want)));
            expected.push_front(want);
            held++;
          end else begin
            error($sformatf("sent %s, expected %s", describe(sent), describe(want)));
          end
        end
        last_sent = sent;
        if (received == 0) begin
          first_transfer = cycle;
        end
        last_transfer = cycle;
        received++;
      end

      // Arrival
      if (beat_valid) begin
        if (held >= STAGE_BEATS && !transfer) begin
          error($sformatf("beat arrived with %0d held and none leaving", held));
        end
        held++;
      end
      if (transfer) begin
        held--;
      end

      // FIFO read, landing a cycle after its fetch
      if (fetch && fifo_not_empty) begin
        beat_t beat;
        beat = fifo.pop_front();
        expected.push_back(beat);
        beat_valid <= 1'b1;
        beat_last  <= beat.last;
        beat_data  <= beat.data;
      end else begin
        beat_valid <= 1'b0;
        beat_last  <= 1'($urandom());
        beat_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      fifo_not_empty <= fifo.size() != 0;

      was_stalled       = out_valid && !out_ready;
      stalled_beat.data = out_data;
      stalled_beat.last = out_last;
      reset_seen        = 1'b0;
    end
  end

  // ===========================================================================
  // FIFO writes and out_ready
  // ===========================================================================

  // Writes made here show at fifo_not_empty after the next rising edge
  always @(negedge clk) begin
    if (rst_n && $urandom_range(999) < int'(write_chance * 1000.0)) begin
      for (int n = 0; n < write_width && source.size() != 0; n++) begin
        fifo.push_back(source.pop_front());
      end
    end
  end

  function automatic logic next_ready();
    case (ready_mode)
      READY_HIGH:        return 1'b1;
      READY_LOW:         return 1'b0;
      READY_RANDOM:      return $urandom_range(999) < int'(ready_chance * 1000.0);
      READY_ALTERNATE:   return cycle[0];
      READY_LONG_STALLS: return cycle % 48 < 28;
      READY_SINGLE_LOW:  return cycle % 32 != 31;
      READY_SINGLE_HIGH: return cycle % 6 == 0;
      READY_RUNS:        return $urandom_range(7) == 0 ? !out_ready : out_ready;
      default:           return 1'b1;
    endcase
  endfunction

  // The fetch probe flips out_ready within the cycle and puts it back before
  // the edge, so the stage only ever samples the value from next_ready().
  always @(negedge clk) begin
    logic ready;
    logic settled;
    logic flipped;
    logic restored;

    ready = next_ready();
    out_ready = ready;

    if (probe_fetch && rst_n) begin
      #0.1;
      settled = fetch;
      out_ready = !ready;
      #0.1;
      flipped = fetch;
      out_ready = ready;
      #0.1;
      restored = fetch;
      if (flipped != settled || restored != settled) begin
        error($sformatf("fetch follows out_ready within the cycle: %0b, %0b after the flip, %0b restored",
                        settled, flipped, restored));
      end
    end
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  function automatic beat_t make_beat();
    beat_t beat;
    beat.data         = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat.data[31:0]   = 32'(generated);
    beat.data[47:32]  = 16'(epoch);
    beat.last         = $urandom_range(7) == 0;
    generated++;
    return beat;
  endfunction

  task automatic queue_beats(input int count);
    repeat (count) begin
      source.push_back(make_beat());
    end
  endtask

  task automatic write_now(input int count);
    repeat (count) begin
      fifo.push_back(make_beat());
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source.size() != 0 || fifo.size() != 0 || expected.size() != 0) && waited < limit) begin
      idle(1);
      waited++;
    end
    if (waited >= limit) begin
      error($sformatf("drain did not finish: %0d to write, %0d in the FIFO, %0d in the stage",
                      source.size(), fifo.size(), expected.size()));
    end
    idle(4);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    source.delete();
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    epoch++;
    generated = 0;
    received  = 0;
  endtask

  task automatic start_count();
    generated = 0;
    received  = 0;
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
  // Tests
  // ===========================================================================

  task automatic test_steady();
    longint span;

    // The whole drain is written settled the first fetch
    ready_mode = READY_HIGH;
    start_count();
    @(negedge clk);
    write_now(DRAIN_BEATS);
    drain(4 * DRAIN_BEATS);
    span = last_transfer - first_transfer + 1;
    $display("steady drain: %0d beats from cycle %0d to %0d, %0d cycles",
             received, first_transfer, last_transfer, span);
    check("256-beat drain leaves one beat a cycle", received == DRAIN_BEATS && span == DRAIN_BEATS);

    // FIFO written one beat a cycle while it drains
    start_count();
    write_width  = 1;
    write_chance = 1.0;
    queue_beats(DRAIN_BEATS);
    drain(4 * DRAIN_BEATS);
    check("drain while the FIFO is written", received == DRAIN_BEATS && generated == DRAIN_BEATS);
  endtask

  task automatic run_pattern(input string name, input ready_mode_t mode, input real chance,
                             input real writes, input int count);
    ready_mode   = mode;
    ready_chance = chance;
    write_chance = writes;
    write_width  = writes >= 1.0 ? 4 : 1;
    start_count();
    queue_beats(count);
    drain(40 * count);
    check(name, received == count && generated == count);
    write_width = 1;
  endtask

  task automatic test_toggle();
    run_pattern("out_ready alternating", READY_ALTERNATE, 0.0, 1.0, 200);
    run_pattern("out_ready alternating, sparse writes", READY_ALTERNATE, 0.0, 0.4, 200);
    run_pattern("long stalls", READY_LONG_STALLS, 0.0, 1.0, 300);
    run_pattern("single low cycle after long high runs", READY_SINGLE_LOW, 0.0, 1.0, 300);
    run_pattern("single high cycle between stalls", READY_SINGLE_HIGH, 0.0, 1.0, 100);
    run_pattern("random runs of out_ready", READY_RUNS, 0.0, 1.0, 400);
    run_pattern("random out_ready at 0.3", READY_RANDOM, 0.3, 1.0, 300);
    run_pattern("random out_ready at 0.8, sparse writes", READY_RANDOM, 0.8, 0.6, 300);
  endtask

  task automatic test_fetch();
    check_fetch_rule = 1'b1;
    probe_fetch      = 1'b1;
    run_pattern("fetch with out_ready random, full FIFO", READY_RANDOM, 0.5, 1.0, 300);
    run_pattern("fetch with out_ready random, sparse writes", READY_RANDOM, 0.7, 0.3, 300);
    run_pattern("fetch with out_ready in runs", READY_RUNS, 0.0, 0.8, 300);
    run_pattern("fetch with out_ready high, sparse writes", READY_HIGH, 0.0, 0.5, 200);
    check_fetch_rule = 1'b0;
    probe_fetch      = 1'b0;
  endtask

  task automatic test_reset();
    int busy = 0;

    // Reset for one cycle in the middle of a drain, then writes at once
    ready_mode = READY_HIGH;
    start_count();
    @(negedge clk);
    write_now(64);
    idle(20);
    apply_reset(1);
    write_now(32);
    drain(400);
    check("one-cycle reset mid-drain, writes in the first cycle after it", received == 32 && generated == 32);

    // Three-cycle reset with the stage full
    ready_mode   = READY_LOW;
    write_chance = 1.0;
    write_width  = 4;
    start_count();
    queue_beats(40);
    idle(12);
    if (held != STAGE_BEATS) begin
      error($sformatf("%0d beats held after a stall of 12 cycles, expected %0d", held, STAGE_BEATS));
    end
    apply_reset(3);
    queue_beats(24);
    ready_mode   = READY_RANDOM;
    ready_chance = 0.6;
    drain(600);
    check("three-cycle reset with the stage full", received == 24 && generated == 24);

    // Resets at random points of random traffic
    for (int n = 0; n < 20; n++) begin
      ready_mode   = READY_RANDOM;
      ready_chance = 0.2 + 0.1 * $urandom_range(7);
      write_chance = 0.5 + 0.1 * $urandom_range(5);
      write_width  = 1;
      queue_beats(30);
      idle($urandom_range(40));
      busy += int'(held > 0 || beat_valid);
      apply_reset($urandom_range(1, 3));
      write_now(8);
    end
    ready_mode = READY_HIGH;
    drain(400);
    $display("random resets: %0d of 20 with beats in the stage", busy);
    check("resets at random points of random traffic", busy >= 5 && received == 8 && generated == 8);
    write_width = 1;
  endtask

  initial begin
    int    seed;
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    apply_reset(2);

    case (test)
      "steady": test_steady();
      "toggle": test_toggle();
      "fetch":  test_fetch();
      "reset":  test_reset();
      "all": begin
        test_steady();
        test_toggle();
        test_fetch();
        test_reset();
      end
      default: begin
        $display("ERROR no test %s", test);
        $fatal(1);
      end
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
