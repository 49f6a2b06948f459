// =============================================================================
// top_control_tb.sv : decoder and issue sequencing unit testbench
// =============================================================================

`timescale 1ns / 1ps

module top_control_tb;
  import mxu_pkg::*;

  // Code 13 as the interface gives it. The design package's value is not
  // used, so that a wrong code there fails the bench.
  localparam int CODE_RESERVED = 13;

  // ===========================================================================
  // Clock, reset and design under test
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic [127:0] in_data = '0;

  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         a_load_valid;
  logic         a_load_ready;
  logic         a_load_bank;
  logic [7:0]   a_load_address;
  logic         b_load_valid;
  logic         b_load_ready;
  logic [1:0]   b_load_partition;
  logic         b_load_bank;
  logic [7:0]   b_load_address;

  logic         head_valid;
  logic         head_status;
  logic [3:0]   head_code;
  logic [1:0]   head_a_format;
  logic [1:0]   head_b_format;
  logic [7:0]   head_last_row;
  logic [7:0]   head_last_pass;
  logic [6:0]   head_acc_base;
  logic         head_a_bank;
  logic [7:0]   head_a_base;
  logic         head_b_bank;
  logic [7:0]   head_b_base;
  logic         head_clear;
  logic         head_drain;
  logic         wait_valid;
  logic         wait_status;
  logic         wait_b_bank;
  logic [7:0]   wait_b_base;
  logic         pop;

  logic         a_read_enable;
  logic         a_read_bank;
  logic [7:0]   a_read_address;
  logic [63:0]  a_read_data;

  logic [PARTITIONS-1:0] bwr_valid;
  logic                  bwr_bank;
  logic [7:0]            bwr_addr;
  logic [63:0]           bwr_data;

  logic [1:0]       iss_valid;
  logic [1:0][63:0] iss_a;
  logic [1:0]       iss_swap;
  logic [1:0]       iss_clear;
  logic [1:0]       iss_drain;
  logic [1:0][1:0]  iss_a_format;
  logic [1:0][1:0]  iss_b_format;
  logic [1:0][6:0]  iss_acc_row;
  logic [1:0]       iss_bload;
  logic [1:0]       iss_bbank;
  logic [1:0][7:0]  iss_baddr;
  logic             credit_return = 1'b0;
  logic             row_valid;
  logic             row_last;
  logic             status_valid;
  logic [3:0]       status_code;

  mxu_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_open  (1'b1),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_first (beat_first),
    .beat_data  (beat_data)
  );

  mxu_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .a_load_valid     (a_load_valid),
    .a_load_bank      (a_load_bank),
    .a_load_address   (a_load_address),
    .a_load_ready     (a_load_ready),
    .b_load_valid     (b_load_valid),
    .b_load_partition (b_load_partition),
    .b_load_bank      (b_load_bank),
    .b_load_address   (b_load_address),
    .b_load_ready     (b_load_ready),
    .head_valid       (head_valid),
    .head_status      (head_status),
    .head_code        (head_code),
    .head_a_format    (head_a_format),
    .head_b_format    (head_b_format),
    .head_last_row    (head_last_row),
    .head_last_pass   (head_last_pass),
    .head_acc_base    (head_acc_base),
    .head_a_bank      (head_a_bank),
    .head_a_base      (head_a_base),
    .head_b_bank      (head_b_bank),
    .head_b_base      (head_b_base),
    .head_clear       (head_clear),
    .head_drain       (head_drain),
    .wait_valid       (wait_valid),
    .wait_status      (wait_status),
    .wait_b_bank      (wait_b_bank),
    .wait_b_base      (wait_b_base),
    .pop              (pop)
  );

  mxu_a_staging u_a_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (a_load_valid),
    .load_ready   (a_load_ready),
    .load_bank    (a_load_bank),
    .load_address (a_load_address),
    .load_data    (beat_data),
    .read_enable  (a_read_enable),
    .read_bank    (a_read_bank),
    .read_address (a_read_address),
    .read_data    (a_read_data)
  );

  mxu_b_loader u_b_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .load_valid     (b_load_valid),
    .load_ready     (b_load_ready),
    .load_partition (b_load_partition),
    .load_bank      (b_load_bank),
    .load_address   (b_load_address),
    .load_data      (beat_data),
    .bwr_valid      (bwr_valid),
    .bwr_bank       (bwr_bank),
    .bwr_addr       (bwr_addr),
    .bwr_data       (bwr_data)
  );

  mxu_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_status    (head_status),
    .head_code      (head_code),
    .head_a_format  (head_a_format),
    .head_b_format  (head_b_format),
    .head_last_row  (head_last_row),
    .head_last_pass (head_last_pass),
    .head_acc_base  (head_acc_base),
    .head_a_bank    (head_a_bank),
    .head_a_base    (head_a_base),
    .head_b_bank    (head_b_bank),
    .head_b_base    (head_b_base),
    .head_clear     (head_clear),
    .head_drain     (head_drain),
    .wait_valid     (wait_valid),
    .wait_status    (wait_status),
    .wait_b_bank    (wait_b_bank),
    .wait_b_base    (wait_b_base),
    .pop            (pop),
    .a_read_enable  (a_read_enable),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .a_read_data    (a_read_data),
    .iss_valid      (iss_valid),
    .iss_a          (iss_a),
    .iss_swap       (iss_swap),
    .iss_clear      (iss_clear),
    .iss_drain      (iss_drain),
    .iss_a_format   (iss_a_format),
    .iss_b_format   (iss_b_format),
    .iss_acc_row    (iss_acc_row),
    .iss_bload      (iss_bload),
    .iss_bbank      (iss_bbank),
    .iss_baddr      (iss_baddr),
    .credit_return  (credit_return),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .status_valid   (status_valid),
    .status_code    (status_code)
  );

  // ===========================================================================
  // Expected traffic
  // ===========================================================================

  typedef struct {
    int          job;
    int          pass;
    int          row;
    int          global_pass;
    logic [63:0] a;
    bit          swap;
    bit          clear;
    bit          drain;
    logic [1:0]  a_format;
    logic [1:0]  b_format;
    logic [6:0]  acc_row;
  } row_t;

  typedef struct {
    int         global_pass;
    bit         bank;
    logic [7:0] base;
  } bload_t;

  typedef struct {
    bit         status;
    bit         last;
    logic [3:0] code;
  } token_t;

  typedef struct {
    int          order;
    int          partition;
    bit          bank;
    logic [7:0]  address;
    logic [63:0] data;
  } word_write_t;

  row_t        expected_rows[$];
  bload_t      expected_bloads[$];
  token_t      expected_tokens[$];
  word_write_t expected_a_writes[$];
  word_write_t expected_b_writes[$];

  // Jobs that still have rows to issue, for the bank stall checks
  int job_order[int];
  int job_a_bank[int];
  int job_b_bank[int];
  int job_rows_left[int];
  int job_first_pass[int];
  int job_launch_cycle[int];
  int job_first_row_cycle[int];
  int job_last_row_cycle[int];

  // ===========================================================================
  // Reference state of the decoder
  // ===========================================================================

  logic [63:0] a_model [2][256];
  int          model_error;
  bit          model_discard;
  int          model_remaining;
  bit          model_load_b;
  int          model_load_bank;
  int          model_load_partition;
  int          model_load_address;

  int reg_a_format;
  int reg_b_format;
  int reg_rows;
  int reg_chunks;
  int reg_acc_base;
  int reg_a_bank;
  int reg_a_base;
  int reg_b_bank;
  int reg_b_base;
  bit reg_clear;
  bit reg_drain;

  int packet_order;
  int job_count;
  int refused_count;
  int global_pass_count;

  task automatic reset_model();
    model_error          = ERR_NONE;
    model_discard        = 1'b1;
    model_remaining      = 0;
    reg_a_format         = 0;
    reg_b_format         = 0;
    reg_rows             = 8;
    reg_chunks           = 1;
    reg_acc_base         = 0;
    reg_a_bank           = 0;
    reg_a_base           = 0;
    reg_b_bank           = 0;
    reg_b_base           = 0;
    reg_clear            = 1'b0;
    reg_drain            = 1'b0;
    global_pass_count    = 0;
    expected_rows.delete();
    expected_bloads.delete();
    expected_tokens.delete();
    expected_a_writes.delete();
    expected_b_writes.delete();
    job_order.delete();
    job_a_bank.delete();
    job_b_bank.delete();
    job_rows_left.delete();
    job_first_pass.delete();
    job_launch_cycle.delete();
    job_first_row_cycle.delete();
    job_last_row_cycle.delete();
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        a_model[b][w] = 'x;
      end
    end
  endtask

  function automatic void record_error(int code);
    if (model_error == ERR_NONE) begin
      model_error = code;
    end
  endfunction

  // ===========================================================================
  // Results
  // ===========================================================================

  int passed;
  int failed;
  int test_errors;
  string test_name;

  function automatic void fail(string message);
    test_errors++;
    if (test_errors <= 8) begin
      $display("  [%s] %s", test_name, message);
    end
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  // Cycles from a LAUNCH handshake to its preload at the broadcast registers
  localparam int PRELOAD_DELAY = 5;

  int  cycle;
  int  egress_rate = 100;
  int  fifo_count;
  int  last_acc_cycle [128];
  int  bload_cycle[int];
  int  swap_cycle[int];
  int  first_row_cycle;
  int  last_row_cycle;
  int  rows_seen;
  int  tokens_seen;
  int  last_row_token_cycle;
  bit  handshake_q;

  always @(posedge clk) begin
    handshake_q <= in_valid && in_ready;
  end

  // Ingress port at every edge while a test traces it
  typedef struct {
    bit         valid;
    bit         ready;
    bit         first;
    logic [3:0] opcode;
  } port_sample_t;

  bit           port_tracing = 1'b0;
  port_sample_t port_trace[$];

  always @(posedge clk) begin
    if (port_tracing) begin
      port_trace.push_back('{valid: in_valid, ready: in_ready, first: in_first, opcode: in_data[3:0]});
    end
  end

  task automatic clear_monitor();
    fifo_count           = 0;
    rows_seen            = 0;
    first_row_cycle      = -1;
    last_row_cycle       = -1;
    last_row_token_cycle = -100;
    bload_cycle.delete();
    swap_cycle.delete();
    for (int r = 0; r < 128; r++) begin
      last_acc_cycle[r] = -100;
    end
  endtask

  function automatic bit bank_blocked(int order, bit b_side, int bank);
    foreach (job_rows_left[j]) begin
      if (job_rows_left[j] > 0 && job_order[j] < order) begin
        if (!b_side && job_a_bank[j] == bank) begin
          return 1'b1;
        end
        if (b_side && job_b_bank[j] == bank) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      check_copies();
      check_rows();
      check_bloads();
      check_tokens();
      check_a_writes();
      check_b_writes();
      egress_model();
    end
  end

  // Both broadcast copies carry the same row in the same cycle
  function automatic void check_copies();
    if (iss_valid[0] !== iss_valid[1] || iss_bload[0] !== iss_bload[1]
        || iss_swap[0] !== iss_swap[1] || iss_clear[0] !== iss_clear[1]
        || iss_drain[0] !== iss_drain[1]) begin
      fail($sformatf("cycle %0d: broadcast copies disagree on control", cycle));
    end
    if (iss_valid[0] && (iss_a[0] !== iss_a[1] || iss_acc_row[0] !== iss_acc_row[1]
        || iss_a_format[0] !== iss_a_format[1] || iss_b_format[0] !== iss_b_format[1])) begin
      fail($sformatf("cycle %0d: broadcast copies disagree on the row", cycle));
    end
    if (iss_bload[0] && (iss_bbank[0] !== iss_bbank[1] || iss_baddr[0] !== iss_baddr[1])) begin
      fail($sformatf("cycle %0d: broadcast copies disagree on the preload", cycle));
    end
  endfunction

  function automatic void check_rows();
    row_t expected;
    if (!iss_valid[0]) begin
      return;
    end
    if (expected_rows.size() == 0) begin
      fail($sformatf("cycle %0d: row issued with none expected", cycle));
      return;
    end
    expected = expected_rows.pop_front();
    if ((!$isunknown(expected.a) && iss_a[0] !== expected.a)
        || iss_swap[0] !== expected.swap || iss_clear[0] !== expected.clear
        || iss_drain[0] !== expected.drain || iss_acc_row[0] !== expected.acc_row
        || iss_a_format[0] !== expected.a_format || iss_b_format[0] !== expected.b_format) begin
      fail($sformatf("cycle %0d: job %0d pass %0d row %0d: got a=%h swap=%b clear=%b drain=%b acc=%0d fmt=%0d/%0d, expected a=%h swap=%b clear=%b drain=%b acc=%0d fmt=%0d/%0d",
                     cycle, expected.job, expected.pass, expected.row,
                     iss_a[0], iss_swap[0], iss_clear[0], iss_drain[0], iss_acc_row[0],
                     iss_a_format[0], iss_b_format[0],
                     expected.a, expected.swap, expected.clear, expected.drain, expected.acc_row,
                     expected.a_format, expected.b_format));
    end

    // Accumulator loop: a row may not repeat within ACC_LOOP cycles
    if (cycle - last_acc_cycle[iss_acc_row[0]] <= ACC_LOOP) begin
      fail($sformatf("cycle %0d: accumulator row %0d issued %0d cycles after its last use",
                     cycle, iss_acc_row[0], cycle - last_acc_cycle[iss_acc_row[0]]));
    end
    last_acc_cycle[iss_acc_row[0]] = cycle;

    // Shadow preload ahead of every swap
    if (expected.swap) begin
      if (!bload_cycle.exists(expected.global_pass)) begin
        fail($sformatf("cycle %0d: swap row of pass %0d without a preload", cycle, expected.global_pass));
      end else if (cycle - bload_cycle[expected.global_pass] < B_LOAD_CYCLES) begin
        fail($sformatf("cycle %0d: swap row %0d cycles after its preload",
                       cycle, cycle - bload_cycle[expected.global_pass]));
      end
      swap_cycle[expected.global_pass] = cycle;
    end

    if (first_row_cycle < 0) begin
      first_row_cycle = cycle;
    end
    last_row_cycle = cycle;
    rows_seen++;
    job_rows_left[expected.job]--;
    if (!job_first_row_cycle.exists(expected.job)) begin
      job_first_row_cycle[expected.job] = cycle;
    end
    job_last_row_cycle[expected.job] = cycle;
  endfunction

  function automatic void check_bloads();
    bload_t expected;
    if (!iss_bload[0]) begin
      return;
    end
    if (expected_bloads.size() == 0) begin
      fail($sformatf("cycle %0d: preload with none expected", cycle));
      return;
    end
    expected = expected_bloads.pop_front();
    if (iss_bbank[0] !== expected.bank || iss_baddr[0] !== expected.base) begin
      fail($sformatf("cycle %0d: preload of bank %0d word %0d, expected bank %0d word %0d",
                     cycle, iss_bbank[0], iss_baddr[0], expected.bank, expected.base));
    end

    // The shadows are free only once the previous pass has swapped
    if (expected.global_pass > 0 && !swap_cycle.exists(expected.global_pass - 1)) begin
      fail($sformatf("cycle %0d: preload of pass %0d before the previous pass swapped",
                     cycle, expected.global_pass));
    end
    bload_cycle[expected.global_pass] = cycle;
  endfunction

  function automatic void check_tokens();
    token_t expected;
    if (row_valid && status_valid) begin
      fail($sformatf("cycle %0d: row and status token together", cycle));
    end
    if (!row_valid && !status_valid) begin
      return;
    end
    if (cycle - last_row_token_cycle < COLUMNS) begin
      fail($sformatf("cycle %0d: egress token %0d cycles after a row", cycle, cycle - last_row_token_cycle));
    end
    if (expected_tokens.size() == 0) begin
      fail($sformatf("cycle %0d: egress token with none expected", cycle));
      return;
    end
    expected = expected_tokens.pop_front();
    tokens_seen++;
    if (status_valid !== expected.status) begin
      fail($sformatf("cycle %0d: got a %s token, expected a %s token", cycle,
                     status_valid ? "status" : "row", expected.status ? "status" : "row"));
    end else if (status_valid && status_code !== expected.code) begin
      fail($sformatf("cycle %0d: status code %0d, expected %0d", cycle, status_code, expected.code));
    end else if (row_valid && row_last !== expected.last) begin
      fail($sformatf("cycle %0d: row_last %b, expected %b", cycle, row_last, expected.last));
    end
    if (row_valid) begin
      fifo_count += COLUMNS;
      last_row_token_cycle = cycle;
    end else begin
      fifo_count += 1;
    end
    if (fifo_count > FIFO_ENTRIES) begin
      fail($sformatf("cycle %0d: egress FIFO holds %0d entries", cycle, fifo_count));
    end
  endfunction

  // One FIFO entry leaves per cycle at the chosen rate and returns its credit
  function automatic void egress_model();
    if (fifo_count > 0 && $urandom_range(99) < egress_rate) begin
      fifo_count--;
      credit_return <= 1'b1;
    end else begin
      credit_return <= 1'b0;
    end
  endfunction

  function automatic void check_a_writes();
    word_write_t expected;
    for (int b = 0; b < 2; b++) begin
      logic       write;
      logic [7:0] address;
      logic [63:0] data;
      if (b == 0) begin
        write   = u_a_staging.g_bank[0].u_bank.write && u_a_staging.g_bank[0].u_bank.enable;
        address = u_a_staging.g_bank[0].u_bank.address;
        data    = u_a_staging.g_bank[0].u_bank.write_data;
      end else begin
        write   = u_a_staging.g_bank[1].u_bank.write && u_a_staging.g_bank[1].u_bank.enable;
        address = u_a_staging.g_bank[1].u_bank.address;
        data    = u_a_staging.g_bank[1].u_bank.write_data;
      end
      if (write) begin
        if (expected_a_writes.size() == 0) begin
          fail($sformatf("cycle %0d: A bank %0d written with no load expected", cycle, b));
          continue;
        end
        expected = expected_a_writes.pop_front();
        if (expected.bank != b || expected.address !== address || expected.data !== data) begin
          fail($sformatf("cycle %0d: A write bank %0d word %0d data %h, expected bank %0d word %0d data %h",
                         cycle, b, address, data, expected.bank, expected.address, expected.data));
        end
        if (bank_blocked(expected.order, 1'b0, b)) begin
          fail($sformatf("cycle %0d: A bank %0d written while an earlier job uses it", cycle, b));
        end
      end
    end
  endfunction

  function automatic void check_b_writes();
    word_write_t expected;
    if (bwr_valid == '0) begin
      return;
    end
    if ($countones(bwr_valid) != 1) begin
      fail($sformatf("cycle %0d: B write to several partitions", cycle));
    end
    if (expected_b_writes.size() == 0) begin
      fail($sformatf("cycle %0d: B write with no load expected", cycle));
      return;
    end
    expected = expected_b_writes.pop_front();
    if (bwr_valid !== PARTITIONS'(1 << expected.partition) || bwr_bank !== expected.bank
        || bwr_addr !== expected.address || bwr_data !== expected.data) begin
      fail($sformatf("cycle %0d: B write %b bank %0d word %0d data %h, expected partition %0d bank %0d word %0d data %h",
                     cycle, bwr_valid, bwr_bank, bwr_addr, bwr_data,
                     expected.partition, expected.bank, expected.address, expected.data));
    end
    if (bank_blocked(expected.order, 1'b1, bwr_bank)) begin
      fail($sformatf("cycle %0d: B bank %0d written while an earlier job uses it", cycle, bwr_bank));
    end
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  task automatic send_beat(bit first, logic [127:0] data);
    in_valid = 1'b1;
    in_first = first;
    in_data  = data;
    do begin
      @(negedge clk);
    end while (!handshake_q);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data  = {4{$urandom()}};
  endtask

  function automatic logic [127:0] header(int opcode, int length, logic [31:0] fields);
    logic [127:0] beat;
    beat        = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat[3:0]   = 4'(opcode);
    beat[15:8]  = 8'(length);
    beat[31:16] = fields[31:16];
    return beat;
  endfunction

  // A header beat, decoded by the reference model as the spec describes
  task automatic send_header(int opcode, int length, logic [31:0] fields, logic [31:0] value);
    logic [127:0] beat;
    int           code;
    bit           is_load;
    packet_order++;
    beat        = header(opcode, length, fields);
    beat[63:32] = value;
    send_beat(1'b1, beat);

    if (model_remaining > 0) begin
      record_error(ERR_LENGTH);
    end
    model_remaining = 0;
    model_discard   = 1'b0;
    is_load         = opcode == OP_LOAD_A || opcode == OP_LOAD_B;

    if (opcode < 1 || opcode > 5) begin
      record_error(ERR_OPCODE);
      model_discard = 1'b1;
    end else if (is_load ? (length < 1 || length > 128) : length != 0) begin
      record_error(ERR_LENGTH);
      model_discard = 1'b1;
    end else if (opcode == OP_CONFIG) begin
      code = config_check(int'(fields[19:16]), value);
      if (code != ERR_NONE) begin
        record_error(code);
      end else begin
        config_apply(int'(fields[19:16]), value);
      end
    end else if (is_load) begin
      if (int'(fields[31:24]) + 2 * length > 256) begin
        record_error(ERR_LOAD_SPAN);
        model_discard = 1'b1;
      end else begin
        model_remaining      = length;
        model_load_b         = opcode == OP_LOAD_B;
        model_load_bank      = int'(fields[16]);
        model_load_partition = int'(fields[21:20]);
        model_load_address   = int'(fields[31:24]);
      end
    end else if (opcode == OP_LAUNCH) begin
      // Interface specification, section 4.1: a LAUNCH is refused while an
      // error is pending (LENGTH from a load that this header cut short
      // included) or when its own span check fails. It becomes one status
      // token with code REFUSED, and records its span code if first.
      code = launch_check();
      if (code != ERR_NONE || model_error != ERR_NONE) begin
        record_error(code);
        expected_tokens.push_back('{status: 1'b1, last: 1'b0, code: 4'(ERR_REFUSED)});
        refused_count++;
      end else begin
        launch_expect();
      end
    end else begin
      expected_tokens.push_back('{status: 1'b1, last: 1'b0, code: 4'(model_error)});
      model_error = ERR_NONE;
    end
  endtask

  task automatic send_payload(logic [127:0] data);
    word_write_t write;
    send_beat(1'b0, data);
    if (model_remaining > 0) begin
      for (int half = 0; half < 2; half++) begin
        write.order  = packet_order;
        write.partition = model_load_partition;
        write.bank      = model_load_bank[0];
        write.address   = 8'(model_load_address + half);
        write.data      = half == 0 ? data[63:0] : data[127:64];
        if (model_load_b) begin
          expected_b_writes.push_back(write);
        end else begin
          expected_a_writes.push_back(write);
          a_model[model_load_bank][model_load_address + half] = write.data;
        end
      end
      model_load_address += 2;
      model_remaining--;
    end else if (!model_discard) begin
      record_error(ERR_LENGTH);
      model_discard = 1'b1;
    end
  endtask

  function automatic int config_check(int index, logic [31:0] value);
    case (index)
      0: begin
        if (value[1:0] == 3 || value[3:2] == 3 || ((value[1:0] == 0) != (value[3:2] == 0))) begin
          return ERR_FORMAT;
        end
      end
      1: begin
        if (value[7:0] < 8 || value[7:0] > 128) begin
          return ERR_ROWS;
        end
      end
      2: begin
        if (value[7:0] == 0) begin
          return ERR_CHUNKS;
        end
      end
      3: begin
        if (value[7:0] > 127) begin
          return ERR_ACC_BASE;
        end
      end
      4, 5, 6: begin
      end
      default: begin
        return ERR_REGISTER;
      end
    endcase
    if (value[31:16] != 16'd0) begin
      return CODE_RESERVED;
    end
    return ERR_NONE;
  endfunction

  function automatic void config_apply(int index, logic [31:0] value);
    case (index)
      0: begin
        reg_a_format = int'(value[1:0]);
        reg_b_format = int'(value[3:2]);
      end
      1: reg_rows = int'(value[7:0]);
      2: reg_chunks = int'(value[7:0]);
      3: reg_acc_base = int'(value[7:0]);
      4: begin
        reg_a_bank = int'(value[0]);
        reg_a_base = int'(value[15:8]);
      end
      5: begin
        reg_b_bank = int'(value[0]);
        reg_b_base = int'(value[15:8]);
      end
      6: begin
        reg_clear = value[0];
        reg_drain = value[1];
      end
      default: begin
      end
    endcase
  endfunction

  function automatic int launch_check();
    if (reg_acc_base + reg_rows > 128) begin
      return ERR_ACC_SPAN;
    end
    if (reg_a_base + reg_rows * reg_chunks > 256) begin
      return ERR_A_SPAN;
    end
    if (reg_b_base + reg_chunks * COLUMNS > 256) begin
      return ERR_B_SPAN;
    end
    return ERR_NONE;
  endfunction

  // Every row, preload and drain token of an accepted LAUNCH, in issue order
  function automatic void launch_expect();
    int job;
    job = job_count++;
    job_order[job]  = packet_order;
    job_a_bank[job]    = reg_a_bank;
    job_b_bank[job]    = reg_b_bank;
    job_rows_left[job] = reg_rows * reg_chunks;
    job_first_pass[job] = global_pass_count;
    job_launch_cycle[job] = cycle;
    for (int k = 0; k < reg_chunks; k++) begin
      expected_bloads.push_back('{global_pass: global_pass_count, bank: reg_b_bank[0],
                                  base: 8'(reg_b_base + k * COLUMNS)});
      for (int r = 0; r < reg_rows; r++) begin
        row_t row;
        row.job         = job;
        row.pass        = k;
        row.row         = r;
        row.global_pass = global_pass_count;
        row.a           = a_model[reg_a_bank][reg_a_base + k * reg_rows + r];
        row.swap        = r == 0;
        row.clear       = reg_clear && k == 0;
        row.drain       = reg_drain && k == reg_chunks - 1;
        row.a_format    = 2'(reg_a_format);
        row.b_format    = 2'(reg_b_format);
        row.acc_row     = 7'(reg_acc_base + r);
        expected_rows.push_back(row);
        if (row.drain) begin
          expected_tokens.push_back('{status: 1'b0, last: r == reg_rows - 1, code: 4'd0});
        end
      end
      global_pass_count++;
    end
  endfunction

  // ===========================================================================
  // Packets
  // ===========================================================================

  task automatic config_write(int index, logic [31:0] value);
    send_header(OP_CONFIG, 0, 32'(index) << 16, value);
  endtask

  task automatic launch();
    send_header(OP_LAUNCH, 0, 32'd0, 32'd0);
  endtask

  task automatic status();
    send_header(OP_STATUS, 0, 32'd0, 32'd0);
  endtask

  task automatic load_a(int bank, int start, int beats);
    send_header(OP_LOAD_A, beats, (32'(start) << 24) | (32'(bank) << 16), 32'd0);
    for (int j = 0; j < beats; j++) begin
      send_payload({$urandom(), $urandom(), $urandom(), $urandom()});
    end
  endtask

  task automatic load_b(int partition, int bank, int start, int beats);
    send_header(OP_LOAD_B, beats,
                (32'(start) << 24) | (32'(partition) << 20) | (32'(bank) << 16), 32'd0);
    for (int j = 0; j < beats; j++) begin
      send_payload({$urandom(), $urandom(), $urandom(), $urandom()});
    end
  endtask

  task automatic job(int rows, int chunks, int acc_base, int a_bank, int a_base,
                     int b_bank, int b_base, bit clear, bit drain, int formats = 0);
    config_write(REG_FORMAT, 32'(formats));
    config_write(REG_ROWS, 32'(rows));
    config_write(REG_CHUNKS, 32'(chunks));
    config_write(REG_ACC_BASE, 32'(acc_base));
    config_write(REG_A_SOURCE, (32'(a_base) << 8) | 32'(a_bank));
    config_write(REG_B_SOURCE, (32'(b_base) << 8) | 32'(b_bank));
    config_write(REG_FLAGS, {30'd0, drain, clear});
    launch();
  endtask

  // Read the sticky code through a STATUS and compare it with the spec's value
  task automatic expect_code(int code);
    if (model_error != code) begin
      fail($sformatf("reference model holds code %0d where the test expects %0d", model_error, code));
    end
    status();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain_all();
    int timeout;
    timeout = 0;
    while ((expected_rows.size() != 0 || expected_tokens.size() != 0 || expected_bloads.size() != 0
            || expected_a_writes.size() != 0 || expected_b_writes.size() != 0 || fifo_count != 0)
           && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 20000) begin
      fail($sformatf("time-out with %0d rows, %0d tokens and %0d preloads outstanding",
                     expected_rows.size(), expected_tokens.size(), expected_bloads.size()));
    end
    idle(8);
  endtask

  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_model();
    clear_monitor();
    rst_n = 1'b1;
  endtask

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    drain_all();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_reset_values();
    begin_test("reset values and first job after reset");
    load_a(0, 0, 4);
    launch();
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_discard_after_reset();
    begin_test("beats before the first header are discarded silently");
    pulse_reset(1);
    send_payload(128'h1);
    send_payload(128'h2);
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_opcode_errors();
    begin_test("unknown opcodes");
    send_header(0, 0, 32'd0, 32'd0);
    send_payload(128'h3);
    expect_code(ERR_OPCODE);
    send_header(6, 2, 32'd0, 32'd0);
    send_header(15, 0, 32'd0, 32'd0);
    expect_code(ERR_OPCODE);
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_length_errors();
    begin_test("length errors and discard");
    send_header(OP_CONFIG, 1, 32'd1 << 16, 32'd16);
    send_payload(128'h4);
    send_payload(128'h5);
    expect_code(ERR_LENGTH);
    config_write(REG_ROWS, 32'd8);
    send_payload(128'h6);
    send_payload(128'h7);
    expect_code(ERR_LENGTH);
    send_header(OP_LOAD_A, 0, 32'd0, 32'd0);
    expect_code(ERR_LENGTH);
    send_header(OP_LOAD_B, 129, 32'd0, 32'd0);
    expect_code(ERR_LENGTH);
    send_header(OP_LAUNCH, 3, 32'd0, 32'd0);
    send_payload(128'h8);
    expect_code(ERR_LENGTH);
    send_header(OP_STATUS, 1, 32'd0, 32'd0);
    expect_code(ERR_LENGTH);
    load_a(1, 0, 128);
    load_b(3, 1, 0, 128);
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_truncated_load();
    begin_test("a header cuts a load short");
    load_a(0, 0, 4);
    send_header(OP_LOAD_A, 4, (32'd8 << 24), 32'd0);
    send_payload(128'hAAAA_0000_0000_0001_BBBB_0000_0000_0002);
    send_payload(128'hAAAA_0000_0000_0003_BBBB_0000_0000_0004);
    job(8, 2, 0, 0, 0, 0, 0, 1'b1, 1'b0);
    expect_code(ERR_LENGTH);
    send_header(OP_LOAD_B, 2, (32'd4 << 24) | (32'd2 << 20), 32'd0);
    send_payload(128'h1234);
    status();
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_config_errors();
    begin_test("CONFIG range checks leave the register unchanged");
    load_a(0, 0, 128);
    job(16, 1, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    config_write(7, 32'd0);
    expect_code(ERR_REGISTER);
    config_write(15, 32'd0);
    expect_code(ERR_REGISTER);
    config_write(REG_FORMAT, 32'h3);
    expect_code(ERR_FORMAT);
    config_write(REG_FORMAT, 32'hC);
    expect_code(ERR_FORMAT);
    config_write(REG_FORMAT, 32'h4);
    expect_code(ERR_FORMAT);
    config_write(REG_FORMAT, 32'h1);
    expect_code(ERR_FORMAT);
    config_write(REG_FORMAT, 32'h9);
    config_write(REG_FORMAT, 32'h6);
    expect_code(ERR_NONE);
    config_write(REG_ROWS, 32'd7);
    expect_code(ERR_ROWS);
    config_write(REG_ROWS, 32'd129);
    expect_code(ERR_ROWS);
    config_write(REG_ROWS, 32'd0);
    expect_code(ERR_ROWS);
    config_write(REG_CHUNKS, 32'd0);
    expect_code(ERR_CHUNKS);
    config_write(REG_ACC_BASE, 32'd128);
    expect_code(ERR_ACC_BASE);
    config_write(REG_ACC_BASE, 32'd255);
    config_write(REG_ROWS, 32'd200);
    expect_code(ERR_ACC_BASE);
    launch();
    config_write(REG_ROWS, 32'd128);
    config_write(REG_ACC_BASE, 32'd0);
    config_write(REG_CHUNKS, 32'd2);
    launch();
    config_write(REG_CHUNKS, 32'd255);
    config_write(REG_ROWS, 32'd8);
    config_write(REG_A_SOURCE, 32'h0000_FF01);
    config_write(REG_B_SOURCE, 32'h0000_FF01);
    expect_code(ERR_NONE);
    end_test();
  endtask

  // Interface specification, section 3: bits [31:16] of a CONFIG value are
  // reserved, and the index and field checks come first
  task automatic test_reserved_bits();
    logic [31:0] other [7] = '{32'h5, 32'd8, 32'd2, 32'd40, 32'h0000_4001, 32'h0000_0801, 32'd3};
    int          index;
    begin_test("a CONFIG with reserved bits set is dropped after the other checks");
    load_a(0, 0, 128);
    load_a(1, 0, 128);
    job(16, 1, 0, 0, 0, 0, 0, 1'b0, 1'b0);

    // One reserved bit in each register, then each bit in turn, then all
    for (index = 0; index < 7; index++) begin
      config_write(index, other[index] | (32'h1 << (16 + 2 * index)));
      expect_code(CODE_RESERVED);
    end
    for (int position = 16; position < 32; position++) begin
      index = position % 7;
      config_write(index, other[index] | (32'h1 << position));
      expect_code(CODE_RESERVED);
    end
    for (index = 0; index < 7; index++) begin
      config_write(index, other[index] | 32'hFFFF_0000);
      launch();
      expect_code(CODE_RESERVED);
    end
    launch();
    expect_code(ERR_NONE);

    // Index and field codes win over reserved bits
    config_write(9, 32'h0001_0000);
    expect_code(ERR_REGISTER);
    config_write(15, 32'hFFFF_0002);
    expect_code(ERR_REGISTER);
    config_write(REG_FORMAT, 32'h0001_0003);
    expect_code(ERR_FORMAT);
    config_write(REG_ROWS, 32'h8000_0007);
    expect_code(ERR_ROWS);
    config_write(REG_CHUNKS, 32'h0020_0000);
    expect_code(ERR_CHUNKS);
    config_write(REG_ACC_BASE, 32'hFFFF_0080);
    expect_code(ERR_ACC_BASE);

    // The first code since the last STATUS stays held
    config_write(REG_ROWS, 32'h0100_0010);
    config_write(REG_ROWS, 32'd200);
    config_write(12, 32'd0);
    launch();
    expect_code(CODE_RESERVED);
    config_write(REG_CHUNKS, 32'd0);
    config_write(REG_CHUNKS, 32'h0004_0001);
    expect_code(ERR_CHUNKS);

    // Unnamed bits of [15:0] stay ignored, and the job runs on the values
    config_write(REG_ROWS, 32'h0000_FF18);
    config_write(REG_FLAGS, 32'h0000_FFFC);
    launch();
    expect_code(ERR_NONE);
    job(16, 1, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_launch_spans();
    begin_test("LAUNCH span limits at and past their largest value");
    load_a(0, 0, 128);
    load_a(1, 0, 128);
    job(8, 1, 120, 0, 0, 0, 0, 1'b0, 1'b0);
    expect_code(ERR_NONE);
    job(8, 1, 121, 0, 0, 0, 0, 1'b0, 1'b0);
    expect_code(ERR_ACC_SPAN);
    job(8, 7, 0, 1, 200, 0, 0, 1'b0, 1'b0);
    expect_code(ERR_NONE);
    job(8, 8, 0, 1, 200, 0, 0, 1'b0, 1'b0);
    expect_code(ERR_A_SPAN);
    job(8, 4, 0, 0, 0, 1, 240, 1'b0, 1'b0);
    expect_code(ERR_NONE);
    job(8, 4, 0, 0, 0, 1, 241, 1'b0, 1'b0);
    expect_code(ERR_B_SPAN);

    // Several limits broken at once report the first in the table
    job(128, 3, 100, 0, 0, 0, 250, 1'b0, 1'b0);
    expect_code(ERR_ACC_SPAN);
    job(128, 3, 0, 0, 0, 0, 250, 1'b0, 1'b0);
    expect_code(ERR_A_SPAN);

    // Limits are checked at LAUNCH, so either order of CONFIG writes works
    config_write(REG_B_SOURCE, 32'd0);
    config_write(REG_ROWS, 32'd64);
    config_write(REG_ACC_BASE, 32'd64);
    launch();
    config_write(REG_ACC_BASE, 32'd120);
    config_write(REG_ROWS, 32'd8);
    launch();
    expect_code(ERR_NONE);
    end_test();
  endtask

  // Interface specification, section 4.1 (release 1.1): each refused LAUNCH
  // gives one status token with code REFUSED in queue order, holds no code
  // of its own and clears none; STATUS alone reads and clears the code.
  task automatic test_refused_launch();
    int refused_before;
    begin_test("a LAUNCH is refused while an error is pending or its span fails");
    refused_before = refused_count;
    load_a(0, 0, 128);
    // Jobs queued before the error run; the refused LAUNCH follows them
    job(8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
    job(8, 2, 8, 0, 8, 1, 0, 1'b1, 1'b1);
    config_write(REG_ROWS, 32'd3);
    launch();
    launch();
    expect_code(ERR_ROWS);
    // After the STATUS the same registers launch
    launch();
    // A header that cuts a load short refuses the LAUNCH it belongs to
    send_header(OP_LOAD_A, 4, (32'd8 << 24), 32'd0);
    send_payload({4{$urandom()}});
    launch();
    expect_code(ERR_LENGTH);
    // A failing span is refused and recorded; a second span failure keeps
    // the first code, and a good LAUNCH after it is refused too
    job(8, 1, 124, 0, 0, 0, 0, 1'b0, 1'b1);
    config_write(REG_ACC_BASE, 32'd0);
    config_write(REG_A_SOURCE, 32'h0000_FF00);
    launch();
    config_write(REG_A_SOURCE, 32'h0000_0000);
    launch();
    expect_code(ERR_ACC_SPAN);
    launch();
    expect_code(ERR_NONE);
    drain_all();
    if (refused_count - refused_before != 6) begin
      fail($sformatf("%0d LAUNCHes refused by the model, the test expects 6", refused_count - refused_before));
    end
    end_test();
  endtask

  // CONFIG and LAUNCH offered back to back, then either a further beat or
  // a one-cycle gap before it. The trace starts at the CONFIG's edge.
  task automatic config_then_launch(int index, logic [31:0] value, bit gap);
    drain_all();
    port_trace.delete();
    port_tracing = 1'b1;
    config_write(index, value);
    launch();
    if (gap) begin
      idle(1);
    end else begin
      config_write(REG_FLAGS, {30'd0, reg_drain, reg_clear});
    end
    config_write(REG_FLAGS, {30'd0, reg_drain, reg_clear});
    idle(4);
    port_tracing = 1'b0;
  endtask

  // The wait is taken to be the cycle that follows the LAUNCH handshake at
  // the port, so a beat offered then is accepted and in_ready is low at the
  // next edge only. A CONFIG that wrote nothing brings no wait.
  function automatic void check_launch_wait(bit gap, bit waits);
    string valid_trace;
    string ready_trace;
    int    start;
    bit    bad;
    start = -1;
    foreach (port_trace[t]) begin
      if (port_trace[t].valid && port_trace[t].ready) begin
        start = t;
        break;
      end
    end
    if (start < 0 || port_trace.size() < start + 7) begin
      fail("CONFIG not accepted within the trace");
      return;
    end

    // Header order at the port
    bad = !port_trace[start].first || port_trace[start].opcode != OP_CONFIG
          || !port_trace[start + 1].valid || !port_trace[start + 1].first
          || port_trace[start + 1].opcode != OP_LAUNCH
          || port_trace[start + 2].valid != !gap;

    // in_ready low only at the edge after the wait, and only when a beat
    // was offered during the wait
    for (int t = start; t < start + 7; t++) begin
      if (port_trace[t].ready != (gap || !waits || t != start + 3)) begin
        bad = 1'b1;
      end
    end

    if (bad) begin
      valid_trace = "";
      ready_trace = "";
      for (int t = start; t < start + 7; t++) begin
        valid_trace = {valid_trace, port_trace[t].valid ? "1" : "0"};
        ready_trace = {ready_trace, port_trace[t].ready ? "1" : "0"};
      end
      fail($sformatf("%s after the LAUNCH: edges from the CONFIG on, in_valid %s, in_ready %s, expected in_ready %s",
                     gap ? "gap" : "beat offered", valid_trace, ready_trace,
                     (gap || !waits) ? "1111111" : "1110111"));
    end
  endfunction

  // Interface specification, sections 3, 4.1 and 8: a LAUNCH header right
  // behind a CONFIG that wrote a register checks its spans on the new value.
  task automatic test_launch_behind_config();
    int refused_before;
    begin_test("a LAUNCH right behind a CONFIG checks the value just written");
    refused_before = refused_count;
    load_a(0, 0, 128);
    config_write(REG_FORMAT, 32'd0);
    config_write(REG_ROWS, 32'd8);
    config_write(REG_CHUNKS, 32'd1);
    config_write(REG_ACC_BASE, 32'd120);
    config_write(REG_A_SOURCE, 32'd0);
    config_write(REG_B_SOURCE, 32'd0);
    config_write(REG_FLAGS, 32'd1);
    launch();
    expect_code(ERR_NONE);

    // ACC_SPAN set and cleared by the CONFIG just before
    config_then_launch(REG_ROWS, 32'd9, 1'b0);
    check_launch_wait(1'b0, 1'b1);
    expect_code(ERR_ACC_SPAN);
    config_then_launch(REG_ACC_BASE, 32'd119, 1'b1);
    check_launch_wait(1'b1, 1'b1);
    expect_code(ERR_NONE);

    // A_SPAN
    config_then_launch(REG_A_SOURCE, 32'h0000_F800, 1'b1);
    check_launch_wait(1'b1, 1'b1);
    expect_code(ERR_A_SPAN);
    config_then_launch(REG_A_SOURCE, 32'h0000_F700, 1'b0);
    check_launch_wait(1'b0, 1'b1);
    expect_code(ERR_NONE);

    // B_SPAN
    config_then_launch(REG_B_SOURCE, 32'h0000_FD01, 1'b0);
    check_launch_wait(1'b0, 1'b1);
    expect_code(ERR_B_SPAN);
    config_then_launch(REG_B_SOURCE, 32'h0000_FC01, 1'b1);
    check_launch_wait(1'b1, 1'b1);
    expect_code(ERR_NONE);

    // A dropped CONFIG writes nothing, so the LAUNCH behind it does not
    // wait, and the CONFIG's code refuses it
    config_then_launch(REG_ROWS, 32'd200, 1'b1);
    check_launch_wait(1'b1, 1'b0);
    expect_code(ERR_ROWS);
    config_then_launch(REG_ACC_BASE, 32'd128, 1'b0);
    check_launch_wait(1'b0, 1'b0);
    expect_code(ERR_ACC_BASE);
    config_then_launch(REG_ROWS, 32'h0002_0010, 1'b0);
    check_launch_wait(1'b0, 1'b0);
    expect_code(CODE_RESERVED);
    config_then_launch(REG_B_SOURCE, 32'h8000_0000, 1'b1);
    check_launch_wait(1'b1, 1'b0);
    expect_code(CODE_RESERVED);
    launch();
    expect_code(ERR_NONE);

    drain_all();
    if (refused_count - refused_before != 7) begin
      fail($sformatf("%0d LAUNCHes refused by the model, the test expects 7", refused_count - refused_before));
    end
    end_test();
  endtask

  task automatic test_load_span();
    begin_test("load span limit");
    send_header(OP_LOAD_A, 3, (32'd250 << 24), 32'd0);
    for (int j = 0; j < 3; j++) begin
      send_payload({4{$urandom()}});
    end
    expect_code(ERR_NONE);
    send_header(OP_LOAD_B, 4, (32'd250 << 24) | (32'd1 << 20), 32'd0);
    for (int j = 0; j < 4; j++) begin
      send_payload({4{$urandom()}});
    end
    expect_code(ERR_LOAD_SPAN);
    send_header(OP_LOAD_A, 128, (32'd1 << 24), 32'd0);
    send_payload({4{$urandom()}});
    expect_code(ERR_LOAD_SPAN);
    end_test();
  endtask

  task automatic test_sticky_code();
    begin_test("the first error sticks until a STATUS");
    config_write(REG_ROWS, 32'd1);
    config_write(9, 32'd0);
    send_header(0, 0, 32'd0, 32'd0);
    expect_code(ERR_ROWS);
    expect_code(ERR_NONE);
    config_write(REG_CHUNKS, 32'd0);
    status();
    status();
    expect_code(ERR_NONE);
    end_test();
  endtask

  task automatic test_back_to_back();
    int first;
    begin_test("back-to-back short jobs with different B");
    load_a(0, 0, 64);
    for (int j = 0; j < 6; j++) begin
      job(8, 1, 8 * j, 0, 8 * j, j % 2, 4 * j, 1'b1, 1'b0);
    end
    job(8, 3, 0, 0, 0, 0, 16, 1'b0, 1'b0);
    job(9, 2, 64, 0, 100, 1, 20, 1'b1, 1'b0);

    // Jobs of one pass that keep the queue full follow without a gap
    first = job_count;
    job(8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0);
    for (int j = 1; j < 12; j++) begin
      config_write(REG_ACC_BASE, 32'(8 * j));
      config_write(REG_B_SOURCE, (32'(4 * j) << 8) | 32'(j % 2));
      launch();
    end
    drain_all();
    for (int j = first + 1; j < first + 12; j++) begin
      if (job_first_row_cycle[j] != job_last_row_cycle[j - 1] + 1) begin
        fail($sformatf("job %0d starts %0d cycles after the previous job's last row",
                       j, job_first_row_cycle[j] - job_last_row_cycle[j - 1]));
      end
    end
    end_test();
  endtask

  task automatic test_interlock();
    begin_test("overlapping accumulator rows wait out the loop");
    load_a(0, 0, 128);
    job(8, 1, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    job(8, 1, 4, 0, 8, 0, 8, 1'b0, 1'b0);
    job(8, 1, 6, 0, 8, 0, 8, 1'b0, 1'b0);
    job(8, 2, 10, 0, 0, 1, 0, 1'b1, 1'b0);
    job(8, 2, 9, 0, 0, 1, 0, 1'b0, 1'b0);
    end_test();
  endtask

  task automatic test_drain_and_status();
    begin_test("drain spacing, credits and STATUS order");
    egress_rate = 30;
    load_a(1, 0, 128);
    job(16, 2, 0, 1, 0, 0, 0, 1'b1, 1'b1);
    status();
    job(16, 1, 16, 1, 32, 0, 8, 1'b1, 1'b1);
    status();
    status();
    job(8, 1, 32, 1, 0, 0, 8, 1'b0, 1'b1);
    job(8, 1, 40, 1, 8, 0, 8, 1'b0, 1'b0);
    job(8, 2, 48, 1, 16, 0, 0, 1'b0, 1'b1);
    config_write(REG_ROWS, 32'd0);
    expect_code(ERR_ROWS);
    job(128, 1, 0, 1, 0, 1, 0, 1'b0, 1'b1);
    job(128, 1, 0, 1, 128, 1, 4, 1'b0, 1'b1);
    end_test();
    egress_rate = 100;
  endtask

  task automatic test_late_job();
    int rows_before;
    int late;
    int idle_start;
    begin_test("a job queued during the last pass is preloaded alone");
    rows_before = rows_seen;
    load_a(0, 0, 128);
    job(32, 2, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    wait (rows_seen >= rows_before + 40);
    late = job_count;
    job(8, 1, 64, 0, 0, 1, 100, 1'b0, 1'b0);
    wait (rows_seen >= rows_before + 68);
    job(8, 2, 80, 0, 64, 1, 8, 1'b0, 1'b0);
    idle(60);
    idle_start = job_count;
    job(8, 1, 96, 0, 8, 1, 40, 1'b1, 1'b0);
    drain_all();

    // Preload at once, first row after the load time or the running job
    for (int j = late; j <= idle_start; j += idle_start - late) begin
      int preload;
      int earliest;
      preload  = bload_cycle[job_first_pass[j]];
      earliest = preload + B_LOAD_CYCLES;
      if (j == late && job_last_row_cycle[j - 1] + 1 > earliest) begin
        earliest = job_last_row_cycle[j - 1] + 1;
      end
      if (preload > job_launch_cycle[j] + PRELOAD_DELAY) begin
        fail($sformatf("job %0d preloaded %0d cycles after its LAUNCH", j, preload - job_launch_cycle[j]));
      end
      if (job_first_row_cycle[j] != earliest) begin
        fail($sformatf("job %0d first row in cycle %0d, expected %0d", j, job_first_row_cycle[j], earliest));
      end
    end
    end_test();
  endtask

  task automatic test_bank_stall();
    begin_test("loads into a bank in use wait for its jobs");
    load_a(0, 0, 128);
    load_a(1, 0, 128);
    load_b(0, 0, 0, 8);
    job(64, 2, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    job(64, 1, 64, 1, 0, 1, 0, 1'b0, 1'b0);
    load_b(2, 0, 0, 8);
    load_b(3, 1, 16, 4);
    load_a(0, 0, 64);
    job(64, 2, 0, 0, 0, 0, 0, 1'b0, 1'b0);
    load_a(1, 32, 8);
    job(16, 1, 64, 1, 32, 1, 0, 1'b0, 1'b0);
    end_test();
  endtask

  task automatic test_reset_mid_traffic();
    int rows_before;
    begin_test("reset in the middle of a job and of a load");
    rows_before = rows_seen;
    load_a(0, 0, 128);
    job(128, 2, 0, 0, 0, 0, 0, 1'b0, 1'b1);
    job(64, 1, 0, 0, 0, 0, 0, 1'b0, 1'b1);
    wait (rows_seen >= rows_before + 50);
    pulse_reset(1);
    send_payload(128'h9);
    load_a(0, 0, 4);
    job(8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
    send_header(OP_LOAD_A, 64, 32'd0, 32'd0);
    send_payload({4{$urandom()}});
    send_payload({4{$urandom()}});
    pulse_reset(3);
    send_payload({4{$urandom()}});
    send_payload({4{$urandom()}});
    load_a(1, 16, 4);
    job(8, 1, 8, 1, 16, 1, 0, 1'b1, 1'b1);
    expect_code(ERR_NONE);
    end_test();
  endtask

  // Pairs of jobs from the throughput workload: M = 64, Kc = 4, shared banks
  task automatic test_throughput();
    int rows_before;
    int total_rows;
    begin_test("sustained workload issues one row every cycle");
    pulse_reset(1);
    rows_before = rows_seen;
    total_rows  = 0;
    for (int pair = 0; pair < 8; pair++) begin
      load_a(pair % 2, 0, 128);
      for (int p = 0; p < PARTITIONS; p++) begin
        load_b(p, pair % 2, 0, 8 * COLUMNS / 2);
      end
      config_write(REG_ROWS, 32'd64);
      config_write(REG_CHUNKS, 32'd4);
      config_write(REG_FLAGS, 32'd1);
      config_write(REG_A_SOURCE, 32'(pair % 2));
      config_write(REG_B_SOURCE, 32'(pair % 2));
      config_write(REG_ACC_BASE, 32'd0);
      launch();
      config_write(REG_ACC_BASE, 32'd64);
      config_write(REG_B_SOURCE, (32'(4 * COLUMNS) << 8) | 32'(pair % 2));
      launch();
      total_rows += 2 * 64 * 4;
    end
    drain_all();
    if (rows_seen - rows_before != total_rows) begin
      fail($sformatf("%0d rows issued, expected %0d", rows_seen - rows_before, total_rows));
    end
    if (last_row_cycle - first_row_cycle + 1 != total_rows) begin
      fail($sformatf("%0d rows took %0d cycles", total_rows, last_row_cycle - first_row_cycle + 1));
    end
    $display("  %0d rows in %0d cycles from the first row to the last",
             total_rows, last_row_cycle - first_row_cycle + 1);
    end_test();
  endtask

  // Random packets, legal and not, against the reference model
  task automatic test_random(int packets);
    int jobs_before;
    int tokens_before;
    begin_test($sformatf("random traffic, %0d packets", packets));
    jobs_before   = job_count;
    tokens_before = tokens_seen;
    egress_rate   = 60;
    load_a(0, 0, 128);
    load_a(1, 0, 128);
    for (int i = 0; i < packets; i++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 10) begin
        load_a($urandom_range(1), 2 * $urandom_range(60), $urandom_range(1, 8));
      end else if (choice < 18) begin
        load_b($urandom_range(3), $urandom_range(1), $urandom_range(200), $urandom_range(1, 8));
      end else if (choice < 55) begin
        config_write($urandom_range(7), random_value());
      end else if (choice < 80) begin
        // Mostly clear a held code first, so that jobs keep running; the
        // rest are refused (interface specification, section 4.1)
        if (model_error != ERR_NONE && $urandom_range(3) != 0) begin
          status();
        end
        if (launch_check() != ERR_NONE && $urandom_range(1) != 0) begin
          config_write(REG_CHUNKS, 32'd1);
          config_write(REG_ACC_BASE, 32'd0);
          config_write(REG_A_SOURCE, 32'(reg_a_bank));
          config_write(REG_B_SOURCE, 32'(reg_b_bank));
        end
        launch();
      end else if (choice < 88) begin
        status();
      end else if (choice < 92) begin
        send_header($urandom_range(15), $urandom_range(3), $urandom(), $urandom());
      end else if (choice < 96) begin
        send_payload({4{$urandom()}});
      end else begin
        send_header(OP_LOAD_A, $urandom_range(2, 6), (32'($urandom_range(100)) << 24), 32'd0);
        send_payload({4{$urandom()}});
      end
    end
    status();
    drain_all();
    $display("  %0d jobs accepted, %0d egress tokens", job_count - jobs_before, tokens_seen - tokens_before);
    end_test();
    egress_rate = 100;
  endtask

  // Reserved bits in one value of four, so that most writes land
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = $urandom();
    if ($urandom_range(3) != 0) begin
      value[31:16] = 16'd0;
    end
    case ($urandom_range(5))
      0: value[7:0] = 8'($urandom_range(8, 40));
      1: value[7:0] = 8'($urandom_range(1, 3));
      2: value[7:0] = 8'($urandom_range(0, 100));
      3: value[15:8] = 8'($urandom_range(0, 120));
      4: value[3:0] = 4'($urandom_range(4, 10) & 4'hF);
      default: begin
      end
    endcase
    return value;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    cycle  = 0;
    reset_model();
    clear_monitor();
    job_count       = 0;
    refused_count   = 0;
    packet_order = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    test_reset_values();
    test_discard_after_reset();
    test_opcode_errors();
    test_length_errors();
    test_truncated_load();
    test_config_errors();
    test_reserved_bits();
    test_launch_spans();
    test_refused_launch();
    test_launch_behind_config();
    test_load_span();
    test_sticky_code();
    test_back_to_back();
    test_interlock();
    test_drain_and_status();
    test_late_job();
    test_bank_stall();
    test_reset_mid_traffic();
    test_throughput();
    test_random(400);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top control checks failed");
    end
    $finish;
  end

endmodule
