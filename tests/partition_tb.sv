// =============================================================================
// partition_tb.sv : self-checking unit testbench of the partition
// =============================================================================

`timescale 1ns / 1ps

module partition_tb;

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  // Check distance between two rows on one accumulator row
  localparam int ROW_SPACING = ACC_LOOP + 1;

  // B bank regions by element format
  localparam int BF16_BASE = 0;
  localparam int E4M3_BASE = 96;
  localparam int E5M2_BASE = 176;

  typedef struct {
    logic                   iss_valid;
    logic [63:0]            iss_a;
    logic                   iss_swap;
    logic                   iss_clear;
    logic                   iss_drain;
    logic [1:0]             iss_a_format;
    logic [1:0]             iss_b_format;
    logic [6:0]             iss_acc_row;
    logic                   iss_bload;
    logic                   iss_bbank;
    logic [7:0]             iss_baddr;
    logic                   bwr_valid;
    logic                   bwr_bank;
    logic [7:0]             bwr_addr;
    logic [63:0]            bwr_data;
  } pins_t;

  typedef struct {
    bit         bank;
    int         b_base;
    logic [1:0] a_format;
    logic [1:0] b_format;
    int         rows;
    int         chunks;
    int         acc_base;
    bit         clear;
    bit         drain;
    bit         preloaded;
    int         gap;
    int         drain_spacing;
  } job_t;

  typedef struct {
    bit          bank;
    logic [7:0]  address;
    logic [63:0] data;
  } write_t;

  typedef struct {
    longint                 due;
    logic [RESULT_BITS-1:0] data;
  } result_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;
  logic                   iss_valid = 1'b0;
  logic [63:0]            iss_a = '0;
  logic                   iss_swap = 1'b0;
  logic                   iss_clear = 1'b0;
  logic                   iss_drain = 1'b0;
  logic [1:0]             iss_a_format = '0;
  logic [1:0]             iss_b_format = '0;
  logic [6:0]             iss_acc_row = '0;
  logic                   iss_bload = 1'b0;
  logic                   iss_bbank = 1'b0;
  logic [7:0]             iss_baddr = '0;
  logic                   bwr_valid = 1'b0;
  logic                   bwr_bank = 1'b0;
  logic [7:0]             bwr_addr = '0;
  logic [63:0]            bwr_data = '0;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;

  always #0.5 clk = !clk;

  mxu_partition dut (.*);

  // ===========================================================================
  // Model state
  // ===========================================================================

  logic [63:0] bank_model [2][256];
  logic [31:0] acc_model [COLUMNS][128];
  logic [63:0] shadow_model [COLUMNS];
  logic [63:0] active_model [COLUMNS];
  longint      row_issued [128];
  longint      bload_cycle;
  result_t     expected [$];
  write_t      writes [$];
  longint      cycle;
  int          errors;
  int          passed;
  int          failed;
  int          results_seen;
  string       inject;

  // ===========================================================================
  // Result monitor
  // ===========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (expected.size() != 0 && expected[0].due < cycle) begin
      $display("ERROR cycle %0d: result due in cycle %0d never came", cycle, expected[0].due);
      errors++;
      void'(expected.pop_front());
    end
    if (expected.size() != 0 && expected[0].due == cycle) begin
      result_t want;
      want = expected.pop_front();
      if (res_valid !== 1'b1) begin
        $display("ERROR cycle %0d: res_valid low where a drain row is due", cycle);
        errors++;
      end else if (res_data !== want.data) begin
        $display("ERROR cycle %0d: res_data %h, expected %h", cycle, res_data, want.data);
        errors++;
      end
      results_seen++;
    end else if (res_valid !== 1'b0 && cycle > 4) begin
      $display("ERROR cycle %0d: res_valid %b with no drain row due", cycle, res_valid);
      errors++;
    end
  end

  // ===========================================================================
  // Operands
  // ===========================================================================

  function automatic logic [15:0] random_bf16();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3) begin
      return {1'($urandom()), 15'd0};
    end
    if (pick < 6) begin
      return {1'($urandom()), 8'd0, 7'($urandom())};
    end
    return {1'($urandom()), 8'(118 + $urandom_range(18)), 7'($urandom())};
  endfunction

  function automatic logic [7:0] random_fp8(input logic [1:0] format);
    if (format == FMT_E4M3) begin
      return {1'($urandom()), 4'($urandom_range(14)), 3'($urandom())};
    end
    return {1'($urandom()), 5'($urandom_range(3, 27)), 2'($urandom())};
  endfunction

  function automatic logic [63:0] random_word(input logic [1:0] format);
    logic [63:0] word;
    for (int i = 0; i < 4; i++) begin
      word[16*i +: 16] = random_bf16();
    end
    if (format != FMT_BF16) begin
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = random_fp8(format);
      end
    end
    return word;
  endfunction

  function automatic logic [1:0] region_format(input int address);
    if (address >= E5M2_BASE) begin
      return FMT_E5M2;
    end
    if (address >= E4M3_BASE) begin
      return FMT_E4M3;
    end
    return FMT_BF16;
  endfunction

  // ===========================================================================
  // Issue model
  // ===========================================================================

  // One cycle at the pins, applied to the model in issue order. Queued bank
  // writes fill cycles that carry none of their own.
  task automatic step(input pins_t pins);
    @(negedge clk);
    if (!pins.bwr_valid && writes.size() != 0) begin
      write_t write;
      write          = writes.pop_front();
      pins.bwr_valid = 1'b1;
      pins.bwr_bank  = write.bank;
      pins.bwr_addr  = write.address;
      pins.bwr_data  = write.data;
    end

    iss_valid    <= pins.iss_valid;
    iss_a        <= pins.iss_a;
    iss_swap     <= pins.iss_swap;
    iss_clear    <= pins.iss_clear;
    iss_drain    <= pins.iss_drain;
    iss_a_format <= pins.iss_a_format;
    iss_b_format <= pins.iss_b_format;
    iss_acc_row  <= pins.iss_acc_row;
    iss_bload    <= pins.iss_bload;
    iss_bbank    <= pins.iss_bbank;
    iss_baddr    <= pins.iss_baddr;
    bwr_valid    <= pins.bwr_valid;
    bwr_bank     <= pins.bwr_bank;
    bwr_addr     <= pins.bwr_addr;
    bwr_data     <= pins.bwr_data;

    if (pins.bwr_valid) begin
      bank_model[pins.bwr_bank][pins.bwr_addr] = pins.bwr_data;
    end

    if (pins.iss_valid) begin
      result_t result;
      for (int c = 0; c < COLUMNS; c++) begin
        logic [31:0] value;
        if (pins.iss_swap) begin
          active_model[c] = shadow_model[c];
        end
        value = mxu_ref_column(acc_model[c][pins.iss_acc_row], pins.iss_clear, pins.iss_a,
                               active_model[c], pins.iss_a_format, pins.iss_b_format);
        acc_model[c][pins.iss_acc_row] = value;
        result.data[32*c +: 32]        = value;
      end
      row_issued[pins.iss_acc_row] = cycle;
      if (pins.iss_drain) begin
        result.due = cycle + PARTITION_LATENCY;
        if (inject == "data" && results_seen > 20) begin
          result.data[5] = !result.data[5];
          inject = "";
        end
        expected.push_back(result);
      end
    end

    if (pins.iss_bload) begin
      for (int c = 0; c < COLUMNS; c++) begin
        shadow_model[c] = bank_model[pins.iss_bbank][8'(pins.iss_baddr + c)];
      end
      bload_cycle = cycle;
    end
  endtask

  function automatic pins_t no_pins();
    pins_t pins;
    pins = '{default: '0};
    return pins;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(no_pins());
    end
  endtask

  task automatic queue_writes(input bit bank, input int first, input int count);
    for (int w = first; w < first + count; w++) begin
      write_t write;
      write.bank    = bank;
      write.address = 8'(w);
      write.data    = random_word(region_format(w));
      writes.push_back(write);
    end
  endtask

  // Shadows of the first pass, with nothing else in the same cycle
  task automatic preload(input bit bank, input int address);
    pins_t pins;
    pins           = no_pins();
    pins.iss_bload = 1'b1;
    pins.iss_bbank = bank;
    pins.iss_baddr = 8'(address);
    step(pins);

    // Bank write in the read window, which the issue stage never does
    if (inject == "bank") begin
      pins           = no_pins();
      pins.bwr_valid = 1'b1;
      pins.bwr_bank  = bank;
      pins.bwr_addr  = 8'(address);
      pins.bwr_data  = bank_model[bank][address];
      step(pins);
    end
  endtask

  task automatic run_jobs(input job_t jobs [$]);
    for (int j = 0; j < jobs.size(); j++) begin
      job_t job;
      job = jobs[j];
      idle(job.gap);
      if (!job.preloaded) begin
        preload(job.bank, job.b_base);
      end

      for (int k = 0; k < job.chunks; k++) begin
        for (int r = 0; r < job.rows; r++) begin
          pins_t pins;
          int    acc_row;
          acc_row = job.acc_base + r;

          pins              = no_pins();
          pins.iss_valid    = 1'b1;
          pins.iss_a        = random_word(job.a_format);
          pins.iss_a_format = job.a_format;
          pins.iss_b_format = job.b_format;
          pins.iss_acc_row  = 7'(acc_row);
          pins.iss_clear    = job.clear && k == 0;
          pins.iss_drain    = job.drain && k == job.chunks - 1;

          // First row of a pass swaps and loads the next pass
          if (r == 0) begin
            pins.iss_swap = 1'b1;
            while (cycle < bload_cycle + B_LOAD_CYCLES) begin
              idle(1);
            end
            if (k < job.chunks - 1) begin
              pins.iss_bload = 1'b1;
              pins.iss_bbank = job.bank;
              pins.iss_baddr = 8'(job.b_base + (k + 1) * COLUMNS);
            end else if (j + 1 < jobs.size() && jobs[j+1].preloaded) begin
              pins.iss_bload = 1'b1;
              pins.iss_bbank = jobs[j+1].bank;
              pins.iss_baddr = 8'(jobs[j+1].b_base);
            end
          end

          // Accumulator row interlock
          while (cycle < row_issued[acc_row] + ROW_SPACING) begin
            idle(1);
          end

          step(pins);
          if (pins.iss_drain && r < job.rows - 1) begin
            idle(job.drain_spacing);
          end
        end
      end
    end
  endtask

  task automatic finish_results();
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || writes.size() != 0) && timeout < 400) begin
      idle(1);
      timeout++;
    end
    idle(4);
  endtask

  // Results due from two cycles after rst_n first goes low are lost
  task automatic pulse_reset(input int cycles);
    step(no_pins());
    rst_n = 1'b0;
    while (expected.size() != 0 && expected[$].due >= cycle + 2) begin
      void'(expected.pop_back());
    end
    idle(cycles - 1);
    step(no_pins());
    rst_n = 1'b1;
    foreach (row_issued[i]) begin
      row_issued[i] = -100;
    end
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

  function automatic job_t make_job(
      input bit         bank,
      input int         b_base,
      input logic [1:0] a_format,
      input int         rows,
      input int         chunks,
      input int         acc_base,
      input bit         clear,
      input bit         drain,
      input bit         preloaded,
      input int         gap);
    job_t job;
    job.bank          = bank;
    job.b_base        = b_base;
    job.b_format      = region_format(b_base);
    job.a_format      = a_format;
    job.rows          = rows;
    job.chunks        = chunks;
    job.acc_base      = acc_base;
    job.clear         = clear;
    job.drain         = drain;
    job.preloaded     = preloaded;
    job.gap           = gap;
    job.drain_spacing = 0;
    return job;
  endfunction

  // ===========================================================================
  // Scenarios
  // ===========================================================================

  initial begin
    int   seed;
    int   seen_before;
    job_t jobs [$];

    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (row_issued[i]) begin
      row_issued[i] = -100;
    end
    bload_cycle = -100;

    // Reset and both B banks
    idle(3);
    rst_n = 1'b1;
    idle(2);
    queue_writes(1'b0, 0, 256);
    queue_writes(1'b1, 0, 256);
    idle(514);
    check("reset leaves res_valid low", results_seen == 0);

    // First job after reset, BF16, three passes
    seen_before = results_seen;
    jobs = {make_job(1'b0, BF16_BASE, FMT_BF16, 16, 3, 0, 1'b1, 1'b1, 1'b0, 0)};
    run_jobs(jobs);
    finish_results();
    check("first BF16 job after reset", results_seen - seen_before == 16);

    // Back-to-back jobs of M = 8, Kc = 1 on different B words
    seen_before = results_seen;
    jobs = {make_job(1'b0, BF16_BASE + 20, FMT_BF16, 8, 1, 0, 1'b1, 1'b1, 1'b0, 0),
            make_job(1'b0, BF16_BASE + 40, FMT_BF16, 8, 1, 8, 1'b1, 1'b1, 1'b1, 0),
            make_job(1'b1, BF16_BASE + 60, FMT_BF16, 8, 1, 16, 1'b1, 1'b1, 1'b1, 0),
            make_job(1'b1, BF16_BASE + 4, FMT_BF16, 8, 2, 24, 1'b1, 1'b1, 1'b1, 0)};
    run_jobs(jobs);
    finish_results();
    check("back-to-back jobs of eight rows", results_seen - seen_before == 32);

    // FP8 formats, and a job after idle time
    seen_before = results_seen;
    jobs = {make_job(1'b1, E4M3_BASE, FMT_E4M3, 12, 4, 40, 1'b1, 1'b1, 1'b0, 0),
            make_job(1'b0, E5M2_BASE, FMT_E4M3, 9, 2, 60, 1'b1, 1'b1, 1'b1, 0),
            make_job(1'b0, E4M3_BASE + 8, FMT_E5M2, 10, 3, 80, 1'b1, 1'b1, 1'b0, 25),
            make_job(1'b1, E5M2_BASE + 30, FMT_E5M2, 8, 2, 100, 1'b1, 1'b1, 1'b1, 0)};
    run_jobs(jobs);
    finish_results();
    check("FP8 jobs and a job after idle time", results_seen - seen_before == 39);

    // Accumulation over several jobs, overlapping rows held by the interlock
    seen_before = results_seen;
    jobs = {make_job(1'b0, BF16_BASE + 8, FMT_BF16, 8, 2, 0, 1'b1, 1'b0, 1'b0, 0),
            make_job(1'b0, BF16_BASE + 16, FMT_BF16, 8, 2, 4, 1'b1, 1'b0, 1'b1, 0),
            make_job(1'b0, BF16_BASE + 24, FMT_BF16, 12, 1, 0, 1'b0, 1'b1, 1'b1, 0)};
    run_jobs(jobs);
    finish_results();
    check("accumulation across jobs on overlapping rows", results_seen - seen_before == 12);

    // Drain rows spaced for the egress, with bank writes beside the job
    seen_before = results_seen;
    jobs = {make_job(1'b1, E4M3_BASE + 40, FMT_E4M3, 8, 2, 120, 1'b1, 1'b1, 1'b0, 0)};
    jobs[0].drain_spacing = COLUMNS - 1;
    queue_writes(1'b0, E5M2_BASE, 32);
    run_jobs(jobs);
    finish_results();
    check("spaced drain rows", results_seen - seen_before == 8);

    // Reset in the middle of a drain pass, then a job in the first free cycle
    seen_before = results_seen;
    jobs = {make_job(1'b0, BF16_BASE, FMT_BF16, 32, 2, 0, 1'b1, 1'b1, 1'b0, 0)};
    fork
      run_jobs(jobs);
    join_none
    wait (results_seen >= seen_before + 6);
    disable fork;
    pulse_reset(1);
    seen_before = results_seen + expected.size();
    jobs = {make_job(1'b1, BF16_BASE + 12, FMT_BF16, 8, 2, 16, 1'b1, 1'b1, 1'b0, 0)};
    run_jobs(jobs);
    finish_results();
    check("reset in a drain pass, then a new job", results_seen - seen_before == 8);

    // Longer reset in a pass without drain
    jobs = {make_job(1'b1, E4M3_BASE, FMT_E4M3, 16, 3, 32, 1'b1, 1'b1, 1'b0, 0)};
    fork
      run_jobs(jobs);
    join_none
    repeat (30) @(negedge clk);
    disable fork;
    pulse_reset(4);
    seen_before = results_seen + expected.size();
    jobs = {make_job(1'b0, E5M2_BASE + 12, FMT_E4M3, 8, 1, 32, 1'b1, 1'b1, 1'b0, 0)};
    run_jobs(jobs);
    finish_results();
    check("four-cycle reset in a pass, then a new job", results_seen - seen_before == 8);

    // Random jobs
    seen_before = results_seen;
    jobs.delete();
    for (int n = 0; n < 20; n++) begin
      job_t job;
      int   region;
      int   rows;
      int   chunks;
      region = $urandom_range(2);
      rows   = $urandom_range(8, 24);
      chunks = $urandom_range(1, 3);
      job = make_job($urandom_range(1),
                     (region == 0) ? BF16_BASE + $urandom_range(96 - chunks * COLUMNS)
                     : (region == 1) ? E4M3_BASE + $urandom_range(80 - chunks * COLUMNS)
                     : E5M2_BASE + $urandom_range(80 - chunks * COLUMNS),
                     (region == 0) ? FMT_BF16 : 2'($urandom_range(1, 2)),
                     rows, chunks, $urandom_range(128 - rows),
                     1'b1, $urandom_range(3) != 0, n != 0 && $urandom_range(3) != 0,
                     $urandom_range(3) == 0 ? $urandom_range(12) : 0);
      jobs.push_back(job);
    end
    run_jobs(jobs);
    finish_results();
    check("random jobs", expected.size() == 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
