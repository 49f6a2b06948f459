// =============================================================================
// kampar_mxu_tb.sv : self-checking testbench of the tile
// =============================================================================

`timescale 1ns / 1ps

module kampar_mxu_tb;

  import mxu_pkg::*;
  import mxu_tb_model_pkg::*;
  import mxu_tb_host_pkg::*;

  // ===========================================================================
  // Clock and tile
  // ===========================================================================

  logic        clk;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  real         period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  mxu_tb_bus bus (
    .clk (clk)
  );

`ifdef MXU_R256
  kampar_mxu_r256 dut (
`else
  kampar_mxu dut (
`endif
    .clk       (clk),
    .rst_n     (bus.rst_n),
    .in_valid  (bus.in_valid),
    .in_ready  (bus.in_ready),
    .in_first  (bus.in_first),
    .in_data   (bus.in_data),
    .out_valid (bus.out_valid),
    .out_ready (bus.out_ready),
    .out_last  (bus.out_last),
    .out_data  (bus.out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Egress readiness and scan inputs
  // ===========================================================================

  // A generator of its own keeps out_ready independent of the stimulus.
  // scan_in toggles because functional mode must ignore it.
  logic [63:0] ready_state = 64'h5851_F42D_4C95_7F2D;

  always @(negedge clk) begin
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 7;
    ready_state ^= ready_state << 17;
    scan_in       = ready_state[19:0];
    bus.out_ready = int'(ready_state[38:32]) % 100 < out_ready_percent;
  end

  // ===========================================================================
  // Monitor and checks
  // ===========================================================================

  int           cycle_limit;
  logic         early_ready;
  bit           hold_pending;
  logic         held_last;
  logic [127:0] held_data;
  bit           busy_pending;
  bit [2:0]     reset_line = '0;
  bit           reset_has_acted = 1'b0;

  function automatic void check_offered_beat();
    beat_t head;

    if (expected.size() == 0) begin
      fail($sformatf("beat offered with none expected: last %b data %h", bus.out_last, bus.out_data));
      return;
    end
    head = expected[0];
    if (bus.out_last !== head.last) begin
      fail($sformatf("packet %0d: out_last %b, expected %b", head.packet, bus.out_last, head.last));
    end

    // Status and REFUSED beats field by field
    if (head.status) begin
      if (bus.out_data[3:0] !== head.data[3:0]) begin
        fail($sformatf("packet %0d: status code %0d, expected %0d", head.packet, bus.out_data[3:0], head.data[3:0]));
      end
      if (bus.out_data[15:12] !== head.data[15:12]) begin
        fail($sformatf("packet %0d: revision %0d in a status beat, expected %0d",
                       head.packet, bus.out_data[15:12], head.data[15:12]));
      end
      if ({bus.out_data[127:16], bus.out_data[11:4]} !== {head.data[127:16], head.data[11:4]}) begin
        fail($sformatf("packet %0d: status beat %h, expected %h", head.packet, bus.out_data, head.data));
      end
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (head.known[lane] && bus.out_data[32*lane +: 32] !== head.data[32*lane +: 32]) begin
        fail($sformatf("packet %0d, %0d beats left: lane %0d is %h, expected %h",
                       head.packet, expected.size(), lane,
                       bus.out_data[32*lane +: 32], head.data[32*lane +: 32]));
      end
    end
  endfunction

  function automatic void take_beat();
    beat_t head;

    if (expected.size() == 0) begin
      return;
    end
    head = expected.pop_front();
    out_beats++;
    for (int lane = 0; lane < 4; lane++) begin
      lanes_checked += int'(head.known[lane]);
    end
    model_commit(head.packet, head.last);
    if (head.last) begin
      last_beat_cycle[head.packet] = cycle;
      status_beats += int'(head.status);
    end
    // Within a drained job the egress keeps pace with issue, so with
    // out_ready held high the next beat must follow at once
    busy_pending = !head.last && out_ready_percent == 100;
  endfunction

  // in_ready a quarter period after the edge, before the host drives the
  // next beat at the falling edge
  always @(posedge clk) begin
    #(period_ns / 4.0) early_ready = bus.in_ready;
  end

  always @(posedge clk) begin
    logic in_fire;
    logic out_fire;
    bit   reset_near;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("[cycle %0d] ERROR watchdog: the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset near the last edge. The ports drop out_valid from the first edge
    // at which rst_n is sampled low, and registers see reset two edges
    // later, so in that window out_valid does not show what the output
    // registers loaded.
    reset_near       = reset_line != '0;
    reset_has_acted |= reset_line[2];
    reset_line       = {reset_line[1:0], bus.rst_n !== 1'b1};

    in_fire  = reset_seen && bus.in_valid && bus.in_ready === 1'b1;
    out_fire = reset_seen && bus.out_valid === 1'b1 && bus.out_ready;

    if (reset_seen) begin
      // Known outputs
      if ($isunknown(bus.in_ready) || $isunknown(bus.out_valid)) begin
        fail("in_ready or out_valid unknown");
      end
      if (bus.out_valid === 1'b1 && $isunknown(bus.out_last)) begin
        fail("out_last unknown on an offered beat");
      end

      // Reset window
      if (released_edges <= 2) begin
        if (bus.in_ready !== 1'b0) begin
          fail($sformatf("in_ready high %0d edges after rst_n was sampled high", released_edges));
        end
        if (bus.out_valid !== 1'b0) begin
          fail($sformatf("out_valid high %0d edges after rst_n was sampled high", released_edges));
        end
      end else if (released_edges == 3 && bus.in_ready !== 1'b1) begin
        fail("in_ready low in the first cycle after the reset pipeline released");
      end

      // in_ready independent of what the host drives in the same cycle
      if (cycle > 1 && bus.in_ready !== early_ready) begin
        fail("in_ready changed after the host drove the ingress");
      end

      // Stalled beat held
      if (hold_pending && (bus.out_valid !== 1'b1 || bus.out_last !== held_last || bus.out_data !== held_data)) begin
        fail("egress beat changed while out_ready was low");
      end

      // The output registers sit behind a clock gate that opens only to load
      // a beat, or in reset, so they hold between beats
      if (reset_has_acted && !reset_near && bus.out_valid !== 1'b1
          && (bus.out_last !== held_last || bus.out_data !== held_data)) begin
        fail("out_data or out_last changed with no beat offered");
      end

      // Egress paced within a drained job
      if (busy_pending && released_edges > 2 && bus.out_valid !== 1'b1) begin
        fail("egress idle in the middle of a drained job with out_ready high");
      end

      if (bus.out_valid === 1'b1) begin
        check_offered_beat();
      end

      // Full queue. The two-beat ingress skid buffer may take headers before
      // the decoder stalls, because in_ready cannot depend on in_data.
      if (in_fire && bus.in_first && queue_full
          && (bus.in_data[3:0] == OP_LAUNCH || bus.in_data[3:0] == OP_STATUS)) begin
        queue_full_takes++;
        if (queue_full_takes > 2) begin
          fail("LAUNCH or STATUS taken while the job queue was full");
        end
      end
    end

    hold_pending = bus.out_valid === 1'b1 && !bus.out_ready && bus.rst_n === 1'b1;
    held_last    = bus.out_last;
    held_data    = bus.out_data;
    busy_pending = 1'b0;

    if (out_fire) begin
      take_beat();
      if (port_capture) begin
        port_beats.push_back('{data: bus.out_data, last: bus.out_last, cycle: cycle});
      end
    end
    if (in_fire) begin
      model_beat(bus.in_first, bus.in_data);
      in_beats++;
      first_cycle_takes += int'(released_edges == 3);
    end
    in_fired = in_fire;

    if (bus.rst_n !== 1'b1) begin
      model_reset();
      reset_seen     = 1'b1;
      released_edges = 0;
      hold_pending   = 1'b0;
      busy_pending   = 1'b0;
    end else if (released_edges < 1000) begin
      released_edges++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    mxu_tb_host host;
    string      test_name;
    int         seed;
    int         limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "formats";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(32'(seed));
    list_jobs = $test$plusargs("list_jobs");
    model_power_up();
    host = new(bus);

    cycle_limit       = 60000;
    out_ready_percent = 100;
    queue_full        = 1'b0;
    reset_seen        = 1'b0;
    released_edges    = 1000;
    scan_en           = 1'b0;
    bus.rst_n         = 1'b0;
    bus.in_valid      = 1'b0;
    bus.in_first      = 1'b0;
    bus.in_data       = '0;

    // Power-up reset
    host.host_wait(4);
    bus.rst_n = 1'b1;
    host.wait_released();

    host.run(test_name);

    // Everything expected leaves, then nothing more
    out_ready_percent = 100;
    queue_full        = 1'b0;
    host.gap_percent  = 0;
    limit             = cycle + 20000;
    while (expected.size() != 0 && cycle < limit) begin
      @(negedge clk);
    end
    host.host_wait(64);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected beats never left, the first of packet %0d",
                     expected.size(), expected[0].packet));
    end
    if (out_beats == 0) begin
      fail("no egress beat was checked");
    end

    $display("summary: %0d cycles, %0d ingress beats, %0d egress beats, %0d status beats, %0d lanes checked",
             cycle, in_beats, out_beats, status_beats, lanes_checked);
    $display("summary: %0d jobs, %0d LAUNCH refused, %0d STATUS, %0d errors raised, %0d resets, %0d of %0d result lanes unknown",
             jobs_launched, jobs_refused, status_decoded, errors_raised, resets_applied,
             lanes_unknown, lanes_expected);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
