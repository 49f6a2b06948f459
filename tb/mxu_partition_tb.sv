// =============================================================================
// mxu_partition_tb.sv : partition testbench for drained results at res_*
// =============================================================================

`timescale 1ns / 1ps

module mxu_partition_tb;

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  // Accumulator rows of the level under test
`ifdef MXU_R256
  localparam int LEVEL_ROWS = ACC_ROWS_R256;
`else
  localparam int LEVEL_ROWS = ACC_ROWS;
`endif
  localparam int ROW_BITS = $clog2(LEVEL_ROWS);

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
  } job_t;

  typedef struct {
    int                     due;
    int                     job;
    int                     row;
    logic [RESULT_BITS-1:0] data;
  } result_t;

  // ===========================================================================
  // Clock and partition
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
  logic [ROW_BITS-1:0]    iss_acc_row = '0;
  logic                   iss_bload = 1'b0;
  logic                   iss_bbank = 1'b0;
  logic [7:0]             iss_baddr = '0;
  logic                   bwr_valid = 1'b0;
  logic                   bwr_bank = 1'b0;
  logic [7:0]             bwr_addr = '0;
  logic [63:0]            bwr_data = '0;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  real                    period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

`ifdef MXU_R256
  mxu_partition_r256 dut (
`else
  mxu_partition dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .iss_valid    (iss_valid),
    .iss_a        (iss_a),
    .iss_swap     (iss_swap),
    .iss_clear    (iss_clear),
    .iss_drain    (iss_drain),
    .iss_a_format (iss_a_format),
    .iss_b_format (iss_b_format),
    .iss_acc_row  (iss_acc_row),
    .iss_bload    (iss_bload),
    .iss_bbank    (iss_bbank),
    .iss_baddr    (iss_baddr),
    .bwr_valid    (bwr_valid),
    .bwr_bank     (bwr_bank),
    .bwr_addr     (bwr_addr),
    .bwr_data     (bwr_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int                     cycle = 0;
  int                     cycle_limit = 2000;
  int                     released_edges = 0;
  int                     failures = 0;
  int                     rows_issued = 0;
  int                     drained_rows = 0;
  int                     results_taken = 0;
  int                     edges_judged = 0;
  string                  inject = "";
  logic [63:0]            random_state;
  logic [63:0]            b_bank [2][BANK_WORDS];
  logic [31:0]            accumulator [LEVEL_ROWS][COLUMNS];
  result_t                expected [$];
  logic [RESULT_BITS-1:0] held_data;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("[cycle %0d] ERROR %s", cycle, text);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // Finite operands only, with exponents kept close so that every product
  // reaches the sum
  function automatic logic [63:0] random_word(input logic [1:0] format);
    logic [63:0] word;
    logic [31:0] bits;

    for (int element = 0; element < 8; element++) begin
      bits = next_random();
      case (format)
        FMT_BF16: begin
          if (element < 4) begin
            word[16*element +: 16] = {bits[0], 8'(120 + bits[11:8]), bits[22:16]};
          end
        end
        FMT_E4M3: word[8*element +: 8] = {bits[0], 4'(1 + bits[11:8] % 14), bits[18:16]};
        default:  word[8*element +: 8] = {bits[0], 5'(8 + bits[11:8]), bits[17:16]};
      endcase
    end
    return word;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  always @(posedge clk) begin
    cycle++;
    released_edges = (rst_n === 1'b1) ? released_edges + 1 : 0;
    if (cycle > cycle_limit) begin
      $display("[cycle %0d] ERROR watchdog: the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Outputs are judged from the second edge after rst_n is sampled high,
  // because the internal reset is registered at the pins and holds every
  // clock gate open for one edge more.
  always @(negedge clk) begin
    logic    presented;
    result_t head;

    scan_in = 4'($urandom);

    if (released_edges >= 2) begin
      edges_judged++;
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end

      // R0 held between drained rows
      presented = res_valid === 1'b1;
      if (inject == "hold" && results_taken == 1) begin
        presented = 1'b0;
      end
      if (!presented && res_data !== held_data) begin
        fail($sformatf("res_data changed with no drained row presented: %h, was %h", res_data, held_data));
      end

      // Drained rows in order, each in its own cycle
      if (res_valid === 1'b1) begin
        if (expected.size() == 0 || expected[0].due != cycle) begin
          fail("res_valid with no drained row due");
        end else begin
          head = expected.pop_front();
          results_taken++;
          if (res_data !== head.data) begin
            fail($sformatf("job %0d row %0d: res_data %h, expected %h", head.job, head.row, res_data, head.data));
          end
        end
      end
      while (expected.size() != 0 && expected[0].due <= cycle) begin
        head = expected.pop_front();
        fail($sformatf("job %0d row %0d: no res_valid in cycle %0d", head.job, head.row, head.due));
      end
    end

    held_data = res_data;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Idle inputs carry random values, which the partition must ignore
  task automatic next_cycle();
    @(negedge clk);
    iss_valid    = 1'b0;
    iss_swap     = 1'b0;
    iss_clear    = 1'b0;
    iss_drain    = 1'b0;
    iss_bload    = 1'b0;
    bwr_valid    = 1'b0;
    iss_a        = {$urandom, $urandom};
    iss_a_format = 2'($urandom);
    iss_b_format = 2'($urandom);
    iss_acc_row  = ROW_BITS'($urandom);
    iss_bbank    = 1'($urandom);
    iss_baddr    = 8'($urandom);
    bwr_bank     = 1'($urandom);
    bwr_addr     = 8'($urandom);
    bwr_data     = {$urandom, $urandom};
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic write_b(input bit bank, input int address, input logic [63:0] data);
    next_cycle();
    bwr_valid = 1'b1;
    bwr_bank  = bank;
    bwr_addr  = 8'(address);
    bwr_data  = data;
    b_bank[bank][address] = data;
  endtask

  // The bench accumulates every row as the columns do, and drained rows queue
  // the result that res_* must present PARTITION_LATENCY cycles later
  task automatic issue_row(input job_t job, input int job_index, input int chunk, input int row,
                           input bit swap, input bit bload, input bit bank, input int b_base);
    logic [63:0]            a_word;
    logic [RESULT_BITS-1:0] result;
    int                     acc_row;
    bit                     clear;
    bit                     drain;

    a_word  = random_word(job.a_format);
    acc_row = job.acc_base + row;
    clear   = job.clear && chunk == 0;
    drain   = job.drain && chunk == job.chunks - 1;

    next_cycle();
    iss_valid    = 1'b1;
    iss_a        = a_word;
    iss_swap     = swap;
    iss_clear    = clear;
    iss_drain    = drain;
    iss_a_format = job.a_format;
    iss_b_format = job.b_format;
    iss_acc_row  = ROW_BITS'(acc_row);
    iss_bload    = bload;
    iss_bbank    = bank;
    iss_baddr    = 8'(b_base);
    rows_issued++;

    for (int column = 0; column < COLUMNS; column++) begin
      accumulator[acc_row][column] = mxu_ref_column(accumulator[acc_row][column], clear, a_word,
                                                    b_bank[job.bank][job.b_base + chunk * COLUMNS + column],
                                                    job.a_format, job.b_format);
      result[32*column +: 32] = accumulator[acc_row][column];
    end
    if (drain) begin
      expected.push_back('{due: cycle + PARTITION_LATENCY, job: job_index, row: row, data: result});
      drained_rows++;
      if (inject == "order" && drained_rows == 2) begin
        result                             = expected[expected.size() - 2].data;
        expected[expected.size() - 2].data = expected[expected.size() - 1].data;
        expected[expected.size() - 1].data = result;
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    job_t jobs [3];
    int   seed;
    int   last_drain;
    int   next_job;
    int   next_chunk;
    bit   preload;
    bit   next_bank;
    int   next_base;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("inject=%s", inject));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    // A cleared BF16 job of three passes drained in its last, an FP8 job
    // that adds to the same rows without a drain, and a BF16 job that
    // drains them again
    jobs[0] = '{bank: 1'b1, b_base: 16,  a_format: FMT_BF16, b_format: FMT_BF16,
                rows: 8, chunks: 3, acc_base: 40, clear: 1'b1, drain: 1'b1};
    jobs[1] = '{bank: 1'b0, b_base: 64,  a_format: FMT_E4M3, b_format: FMT_E5M2,
                rows: 8, chunks: 1, acc_base: 40, clear: 1'b0, drain: 1'b0};
    jobs[2] = '{bank: 1'b0, b_base: 200, a_format: FMT_BF16, b_format: FMT_BF16,
                rows: 8, chunks: 1, acc_base: 40, clear: 1'b0, drain: 1'b1};

    // In the derivative the rows cross from the first accumulator pair to the second
    if (LEVEL_ROWS > 128) begin
      foreach (jobs[index]) begin
        jobs[index].acc_base = 124;
      end
    end

    // Power-up reset
    wait_cycles(4);
    rst_n = 1'b1;

    // B words, the first in the first cycle after reset
    foreach (jobs[index]) begin
      for (int word = 0; word < jobs[index].chunks * COLUMNS; word++) begin
        write_b(jobs[index].bank, jobs[index].b_base + word, random_word(jobs[index].b_format));
      end
    end

    // Preload of the first pass on its own
    next_cycle();
    iss_bload = 1'b1;
    iss_bbank = jobs[0].bank;
    iss_baddr = 8'(jobs[0].b_base);
    wait_cycles(B_LOAD_CYCLES - 1);

    // Passes. The first row of each pass preloads the next pass, and drained
    // rows are spaced COLUMNS cycles apart as the issue stage spaces them.
    last_drain = -COLUMNS;
    foreach (jobs[index]) begin
      for (int chunk = 0; chunk < jobs[index].chunks; chunk++) begin
        next_job   = (chunk == jobs[index].chunks - 1) ? index + 1 : index;
        next_chunk = (next_job == index) ? chunk + 1 : 0;
        preload    = next_job < 3;
        next_bank  = 1'b0;
        next_base  = 0;
        if (preload) begin
          next_bank = jobs[next_job].bank;
          next_base = jobs[next_job].b_base + next_chunk * COLUMNS;
        end
        for (int row = 0; row < jobs[index].rows; row++) begin
          if (jobs[index].drain && chunk == jobs[index].chunks - 1) begin
            while (cycle + 1 < last_drain + COLUMNS) begin
              next_cycle();
            end
            last_drain = cycle + 1;
          end
          issue_row(jobs[index], index, chunk, row, row == 0, preload && row == 0, next_bank, next_base);
        end
      end
    end

    // Drain out
    wait_cycles(PARTITION_LATENCY + 8);
    if (expected.size() != 0) begin
      fail($sformatf("%0d drained rows never presented", expected.size()));
    end
    if (results_taken != drained_rows || drained_rows == 0) begin
      fail($sformatf("%0d of %0d drained rows presented", results_taken, drained_rows));
    end

    $display("summary: %0d cycles, %0d rows, %0d drained rows checked, %0d edges judged",
             cycle, rows_issued, results_taken, edges_judged);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
