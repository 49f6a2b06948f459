// =============================================================================
// column_tb.sv : self-checking unit testbench of one column
// =============================================================================

module column_tb #(
  parameter int LATENCY = mxu_pkg::COLUMN_LATENCY
);

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  localparam int ROWS         = 128;
  localparam int READ_LATENCY = LATENCY - ACC_LOOP;
  localparam int MIN_SPACING  = ACC_LOOP + 1;

  typedef struct {
    longint      edge_number;
    logic [6:0]  row;
    logic [31:0] value;
    string       label;
  } expected_t;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        row_valid = 1'b0;
  logic [63:0] row_a = '0;
  logic        row_swap = 1'b0;
  logic        row_clear = 1'b0;
  logic        row_drain = 1'b0;
  logic [1:0]  row_a_format = '0;
  logic [1:0]  row_b_format = '0;
  logic [6:0]  row_acc_row = '0;
  logic        shadow_write = 1'b0;
  logic [63:0] shadow_data = '0;
  logic        acc_read;
  logic [6:0]  acc_read_row;
  logic [31:0] acc_read_data;
  logic        acc_write;
  logic [6:0]  acc_write_row;
  logic [31:0] acc_write_data;
  logic        result_valid;
  logic [31:0] result_data;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  mxu_column dut (.*);

  // ===========================================================================
  // Accumulator macro
  // ===========================================================================

  // Read data is valid in the cycle after the read edge. Without a read the
  // port carries noise, so that a row that must not use it is seen to.
  logic [31:0] accumulator [ROWS];

  always @(posedge clk) begin
    if (acc_read) begin
      acc_read_data <= accumulator[acc_read_row];
    end else begin
      acc_read_data <= $urandom;
    end
    if (acc_write) begin
      accumulator[acc_write_row] <= acc_write_data;
    end
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  expected_t   expected_reads   [$];
  expected_t   expected_writes  [$];
  expected_t   expected_results [$];
  longint      edge_count;
  int          passed;
  int          failed;
  bit          corrupt_pending;

  task automatic report_failure(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic check_event(
      input string     kind,
      ref   expected_t queue [$],
      input logic [6:0] row,
      input logic [31:0] value,
      input bit        compare_value);
    expected_t entry;

    if (queue.size() == 0) begin
      report_failure($sformatf("unexpected %s of row %0d", kind, row));
      return;
    end
    entry = queue.pop_front();
    if (entry.edge_number != edge_count) begin
      report_failure($sformatf("%s of row %0d (%s) at edge %0d, due at %0d",
                               kind, entry.row, entry.label, edge_count, entry.edge_number));
    end else if (row != entry.row) begin
      report_failure($sformatf("%s of row %0d, expected row %0d (%s)", kind, row, entry.row, entry.label));
    end else if (compare_value && value != entry.value) begin
      report_failure($sformatf("%s of row %0d (%s) is %08h, expected %08h",
                               kind, row, entry.label, value, entry.value));
    end else begin
      passed++;
    end
  endtask

  // Outputs are sampled on the edge that the macro and the partition use.
  // edge_count numbers that edge, and a row driven after the falling edge
  // before it carries the same number.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n) begin
      if (acc_read) begin
        check_event("read", expected_reads, acc_read_row, '0, 1'b0);
      end
      if (acc_write) begin
        check_event("write", expected_writes, acc_write_row, acc_write_data, 1'b1);
      end
      if (result_valid) begin
        check_event("result", expected_results, acc_write_row, result_data, 1'b1);
      end
      if (expected_reads.size() > 0 && expected_reads[0].edge_number < edge_count) begin
        report_failure($sformatf("missing read of row %0d (%s)", expected_reads[0].row, expected_reads[0].label));
        void'(expected_reads.pop_front());
      end
      if (expected_writes.size() > 0 && expected_writes[0].edge_number < edge_count) begin
        report_failure($sformatf("missing write of row %0d (%s)", expected_writes[0].row, expected_writes[0].label));
        void'(expected_writes.pop_front());
      end
      if (expected_results.size() > 0 && expected_results[0].edge_number < edge_count) begin
        report_failure($sformatf("missing result of row %0d (%s)", expected_results[0].row, expected_results[0].label));
        void'(expected_results.pop_front());
      end
    end
  end

  // ===========================================================================
  // Stimulus state
  // ===========================================================================

  // The reference memory follows issue order. Rows of one accumulator row are
  // at least MIN_SPACING apart, so each sees the write of the one before.
  logic [31:0] reference [ROWS];
  longint      last_issue [ROWS];
  logic [63:0] shadow_model;
  logic [63:0] active_model;

  // Inputs change after the falling edge, away from the sampling edge
  task automatic idle_cycle();
    @(negedge clk);
    row_valid    = 1'b0;
    row_swap     = 1'b0;
    shadow_write = 1'b0;
  endtask

  task automatic issue_row(
      input logic [63:0] a_word,
      input logic [1:0]  a_format,
      input logic [1:0]  b_format,
      input logic [6:0]  row,
      input bit          swap,
      input bit          clear,
      input bit          drain,
      input bit          write_shadow,
      input logic [63:0] shadow_word,
      input string       label);
    @(negedge clk);
    drive_row(a_word, a_format, b_format, row, swap, clear, drain, write_shadow, shadow_word, label);
  endtask

  // Drives a row for the coming edge and records what it must give
  task automatic drive_row(
      input logic [63:0] a_word,
      input logic [1:0]  a_format,
      input logic [1:0]  b_format,
      input logic [6:0]  row,
      input bit          swap,
      input bit          clear,
      input bit          drain,
      input bit          write_shadow,
      input logic [63:0] shadow_word,
      input string       label);
    expected_t   entry;
    logic [31:0] value;
    longint      issue_edge;

    issue_edge = edge_count;
    if (issue_edge - last_issue[row] < longint'(MIN_SPACING)) begin
      $fatal(1, "stimulus breaks the accumulator row spacing on row %0d", row);
    end
    if (swap) begin
      active_model = shadow_model;
    end

    value = mxu_ref_column(reference[row], clear, a_word, active_model, a_format, b_format);
    if (corrupt_pending) begin
      value           = value ^ 32'h1;
      corrupt_pending = 1'b0;
    end
    reference[row]  = value;
    last_issue[row] = issue_edge;

    entry.row   = row;
    entry.value = value;
    entry.label = label;
    if (!clear) begin
      entry.edge_number = issue_edge + longint'(READ_LATENCY);
      expected_reads.push_back(entry);
    end
    entry.edge_number = issue_edge + longint'(LATENCY);
    expected_writes.push_back(entry);
    if (drain) begin
      expected_results.push_back(entry);
    end

    row_valid    = 1'b1;
    row_a        = a_word;
    row_swap     = swap;
    row_clear    = clear;
    row_drain    = drain;
    row_a_format = a_format;
    row_b_format = b_format;
    row_acc_row  = row;
    shadow_write = write_shadow;
    shadow_data  = shadow_word;
    if (write_shadow) begin
      shadow_model = shadow_word;
    end
  endtask

  task automatic write_shadow_only(input logic [63:0] shadow_word);
    @(negedge clk);
    row_valid    = 1'b0;
    row_swap     = 1'b0;
    shadow_write = 1'b1;
    shadow_data  = shadow_word;
    shadow_model = shadow_word;
  endtask

  logic [6:0] directed_row = '0;

  // A directed row: its B word goes through the shadow, and its accumulator
  // row is loaded with C while no row of it is in flight.
  task automatic directed(
      input logic [63:0] a_word,
      input logic [63:0] b_word,
      input logic [1:0]  a_format,
      input logic [1:0]  b_format,
      input logic [31:0] c,
      input bit          clear,
      input string       label);
    logic [6:0] row;

    row = directed_row;
    directed_row = directed_row + 7'd1;
    wait_row_free(row);
    accumulator[row] = c;
    reference[row]   = c;
    write_shadow_only(b_word);
    issue_row(a_word, a_format, b_format, row, 1'b1, clear, 1'b1, 1'b0, '0, label);
  endtask

  task automatic wait_row_free(input logic [6:0] row);
    while (edge_count - last_issue[row] <= longint'(LATENCY)) begin
      idle_cycle();
    end
  endtask

  task automatic drain_pipeline();
    repeat (LATENCY + 4) begin
      idle_cycle();
    end
  endtask

  // ===========================================================================
  // Operand helpers
  // ===========================================================================

  function automatic logic [15:0] bf16_power(input int exponent, input bit sign);
    return {sign, 8'(exponent + 127), 7'd0};
  endfunction

  function automatic logic [63:0] bf16_word(
      input logic [15:0] element0, input logic [15:0] element1,
      input logic [15:0] element2, input logic [15:0] element3);
    return {element3, element2, element1, element0};
  endfunction

  function automatic logic [63:0] fp8_word(input logic [7:0] element [8]);
    logic [63:0] word;

    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = element[i];
    end
    return word;
  endfunction

  function automatic logic [31:0] fp32_power(input int exponent, input bit sign);
    return {sign, 8'(exponent + 127), 23'd0};
  endfunction

  // Random element by class, so that rare encodings come up often
  function automatic logic [15:0] random_bf16(input int special_percent);
    int pick;

    pick = $urandom_range(99);
    if (pick < special_percent) begin
      case ($urandom_range(3))
        0:       return 16'h7F80 | 16'($urandom_range(1) << 15);
        1:       return 16'h7FC0 | 16'($urandom_range(63));
        default: return 16'($urandom_range(1) << 15);
      endcase
    end else if (pick < 15) begin
      return {1'($urandom_range(1)), 8'd0, 7'($urandom)};
    end else if (pick < 65) begin
      return {1'($urandom_range(1)), 8'($urandom_range(144, 110)), 7'($urandom)};
    end else if (pick < 75) begin
      return {1'($urandom_range(1)), 8'($urandom_range(20, 1)), 7'($urandom)};
    end else if (pick < 80) begin
      return {1'($urandom_range(1)), 8'($urandom_range(254, 230)), 7'($urandom)};
    end
    return {1'($urandom_range(1)), 8'($urandom_range(254, 1)), 7'($urandom)};
  endfunction

  function automatic logic [7:0] random_fp8(input logic [1:0] format, input int special_percent);
    logic [7:0] element;

    do begin
      element = 8'($urandom);
    end while ($urandom_range(99) >= special_percent && fp8_is_special(element[6:0], format));
    return element;
  endfunction

  function automatic bit fp8_is_special(input logic [6:0] magnitude, input logic [1:0] format);
    if (format == FMT_E4M3) begin
      return magnitude == 7'h7F;
    end
    return magnitude[6:2] == 5'h1F;
  endfunction

  function automatic logic [63:0] random_word(input logic [1:0] format, input int special_percent);
    logic [63:0] word;

    if (format == FMT_BF16) begin
      for (int i = 0; i < 4; i++) begin
        word[16*i +: 16] = random_bf16(special_percent);
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = random_fp8(format, special_percent);
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] random_fp32();
    int pick;

    pick = $urandom_range(99);
    if (pick < 2) begin
      return ($urandom_range(1) != 0) ? 32'h7F80_0000 : 32'hFF80_0000;
    end else if (pick < 3) begin
      return 32'h7F80_0000 | 32'($urandom_range(32'h7F_FFFF, 1)) | 32'($urandom_range(1) << 31);
    end else if (pick < 10) begin
      return 32'($urandom_range(1) << 31);
    end else if (pick < 20) begin
      return {1'($urandom_range(1)), 8'd0, 23'($urandom)};
    end else if (pick < 60) begin
      return {1'($urandom_range(1)), 8'($urandom_range(160, 100)), 23'($urandom)};
    end
    return {1'($urandom_range(1)), 8'($urandom_range(254, 1)), 23'($urandom)};
  endfunction

  function automatic void random_formats(output logic [1:0] a_format, output logic [1:0] b_format);
    case ($urandom_range(4))
      0: begin a_format = FMT_BF16; b_format = FMT_BF16; end
      1: begin a_format = FMT_E4M3; b_format = FMT_E4M3; end
      2: begin a_format = FMT_E5M2; b_format = FMT_E5M2; end
      3: begin a_format = FMT_E4M3; b_format = FMT_E5M2; end
      default: begin a_format = FMT_E5M2; b_format = FMT_E4M3; end
    endcase
  endfunction

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  task automatic run_directed();
    logic [7:0]  ones_e4m3 [8];
    logic [7:0]  mixed     [8];
    logic [63:0] a;
    logic [63:0] b;
    logic [31:0] t;

    // Formats
    directed(bf16_word(16'h3F80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 0, 0, "bf16 one");
    directed(bf16_word(16'h4040, 16'hC000, 16'h3F00, 16'hBE80), bf16_word(16'h4000, 16'h3F80, 16'h4080, 16'h4000),
             FMT_BF16, FMT_BF16, 32'h3F80_0000, 0, "bf16 mixed signs");
    ones_e4m3 = '{default: 8'h38};
    directed(fp8_word(ones_e4m3), fp8_word(ones_e4m3), FMT_E4M3, FMT_E4M3, 0, 0, "e4m3 eight ones");
    ones_e4m3 = '{default: 8'h3C};
    directed(fp8_word(ones_e4m3), fp8_word(ones_e4m3), FMT_E5M2, FMT_E5M2, 32'hBF80_0000, 0, "e5m2 eight ones");
    mixed = '{8'h38, 8'hB8, 8'h7E, 8'hFE, 8'h01, 8'h81, 8'h40, 8'h08};
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E4M3, FMT_E5M2, 0, 0, "e4m3 by e5m2");
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E5M2, FMT_E4M3, 0, 0, "e5m2 by e4m3");
    mixed = '{default: 8'h7E};
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E4M3, FMT_E4M3, 32'h7F7F_FFFF, 0, "e4m3 largest");

    // Special values
    directed(bf16_word(16'h3F80, 16'h7FC1, 0, 0), bf16_word(16'h3F80, 16'h3F80, 0, 0), FMT_BF16, FMT_BF16, 0, 0, "bf16 nan");
    mixed = '{8'h38, 8'h38, 8'h38, 8'hFF, 8'h38, 8'h38, 8'h38, 8'h38};
    directed(fp8_word(mixed), fp8_word(ones_e4m3), FMT_E4M3, FMT_E4M3, 0, 0, "e4m3 nan");
    mixed = '{8'h3C, 8'h3C, 8'h7D, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C};
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E5M2, FMT_E5M2, 0, 0, "e5m2 nan");
    mixed = '{8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h7C, 8'h3C};
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E5M2, FMT_E5M2, 32'h4000_0000, 0, "e5m2 infinity");
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E5M2, FMT_E5M2, 32'hFF80_0000, 0, "infinities of both signs");
    mixed = '{8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h00, 8'h3C};
    a = fp8_word(mixed);
    mixed = '{8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'hFC, 8'h3C};
    directed(a, fp8_word(mixed), FMT_E5M2, FMT_E5M2, 0, 0, "e5m2 infinity by zero");
    directed(bf16_word(16'h7F80, 0, 0, 0), bf16_word(16'h0000, 0, 0, 0), FMT_BF16, FMT_BF16, 0, 0, "bf16 infinity by zero");
    directed(bf16_word(16'h7F80, 0, 0, 0), bf16_word(16'h8001, 0, 0, 0), FMT_BF16, FMT_BF16, 0, 0, "infinity by subnormal");
    directed(bf16_word(16'h7F80, 16'h3F80, 0, 0), bf16_word(16'h3F80, 16'hFF80, 0, 0), FMT_BF16, FMT_BF16, 0, 0,
             "products of both infinities");
    directed(bf16_word(16'h7F80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 32'hFF80_0000, 0,
             "infinite product against infinite c");
    directed(bf16_word(16'h3F80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 32'h7FA0_0001, 0, "nan c");
    directed(bf16_word(16'h3F80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 32'h7FA0_0001, 1, "nan c cleared");
    directed(bf16_word(16'h3F80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 32'hFF80_0000, 0, "infinite c");

    // FP8 codes of NaN inside BF16 elements are ordinary bits
    directed(bf16_word(16'h7F7F, 16'hFF7F, 0, 0), bf16_word(16'h3F80, 16'h3F80, 0, 0), FMT_BF16, FMT_BF16, 0, 0,
             "bf16 hiding fp8 nan codes");

    // Zeros and subnormals
    directed(0, 0, FMT_BF16, FMT_BF16, 32'h8000_0000, 0, "negative zero c and zero tree");
    directed(bf16_word(16'hBF80, 0, 0, 0), bf16_word(16'h3F80, 0, 0, 0), FMT_BF16, FMT_BF16, 32'h8000_0000, 0,
             "negative zero c and negative tree");
    directed(0, 0, FMT_BF16, FMT_BF16, 32'h8000_0001, 0, "subnormal c flushed with its sign");
    directed(bf16_word(16'h0001, 16'h807F, 0, 0), bf16_word(16'h4000, 16'h3F80, 0, 0), FMT_BF16, FMT_BF16, 32'h0040_0000, 0,
             "bf16 subnormals");
    mixed = '{8'h01, 8'h02, 8'h07, 8'h81, 8'h03, 8'h05, 8'h86, 8'h04};
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E4M3, FMT_E4M3, 0, 0, "e4m3 subnormals");
    directed(fp8_word(mixed), fp8_word(mixed), FMT_E5M2, FMT_E5M2, 0, 0, "e5m2 subnormals");

    // Rounding at the bottom of the normal range: 2^-126 - 2^-150 is flushed,
    // and 2^-126 - 2^-151 is a tie that rounds up to 2^-126
    directed(bf16_word(bf16_power(-75, 0), 0, 0, 0), bf16_word(bf16_power(-75, 1), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h0080_0000, 0, "flushed below the normal range");
    directed(bf16_word(bf16_power(-76, 0), 0, 0, 0), bf16_word(bf16_power(-75, 1), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h0080_0000, 0, "rounded up to the smallest normal");

    // Sums in the lowest normal binade with no rounding carry
    directed(bf16_word(bf16_power(-63, 0), 0, 0, 0), bf16_word(bf16_power(-63, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             0, 1, "smallest normal from the tree");
    directed(bf16_word(bf16_power(-63, 1), 0, 0, 0), bf16_word(bf16_power(-63, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             0, 1, "negative smallest normal from the tree");
    directed(0, 0, FMT_BF16, FMT_BF16, 32'h00FF_FFFF, 0, "largest value of the lowest binade kept");
    directed(bf16_word(bf16_power(-63, 1), 0, 0, 0), bf16_word(bf16_power(-63, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h0100_0000, 0, "cancelled into the lowest binade");
    directed(bf16_word(bf16_power(-75, 0), 0, 0, 0), bf16_word(bf16_power(-75, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h0080_0000, 0, "tie kept at the smallest normal");

    // Ties to even and overflow
    directed(bf16_word(bf16_power(-12, 0), 0, 0, 0), bf16_word(bf16_power(-12, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h3F80_0000, 0, "tie to even kept");
    directed(bf16_word(bf16_power(-12, 0), 0, 0, 0), bf16_word(bf16_power(-12, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h3F80_0001, 0, "tie to even rounded up");
    directed(bf16_word(bf16_power(51, 0), 0, 0, 0), bf16_word(bf16_power(52, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             32'h7F7F_FFFF, 0, "tie above the largest finite");
    directed(bf16_word(bf16_power(100, 1), 0, 0, 0), bf16_word(bf16_power(100, 0), 0, 0, 0), FMT_BF16, FMT_BF16,
             0, 0, "tree overflow");

    // Cancellation inside the tree and against C
    directed(bf16_word(16'h4123, 16'hC123, 16'h3B00, 0), bf16_word(16'h4480, 16'h4480, 16'h3F80, 0), FMT_BF16, FMT_BF16,
             32'h4000_0000, 0, "tree cancels to a small rest");
    directed(bf16_word(16'h4123, 16'hC123, 0, 0), bf16_word(16'h4480, 16'h4480, 0, 0), FMT_BF16, FMT_BF16,
             32'h4000_0000, 0, "tree cancels to zero");
    for (int k = 0; k < 4; k++) begin
      a = random_word(FMT_BF16, 0);
      b = random_word(FMT_BF16, 0);
      t = mxu_ref_column(0, 1'b1, a, b, FMT_BF16, FMT_BF16);
      directed(a, b, FMT_BF16, FMT_BF16, t ^ 32'h8000_0000, 0, "c cancels the tree");
      directed(a, b, FMT_BF16, FMT_BF16, (t ^ 32'h8000_0000) + 32'($urandom_range(3)) - 1, 0, "c nearly cancels the tree");
    end

    // Large and window-edge shifts between C and the tree, both ways
    for (int k = -40; k <= 40; k++) begin
      directed(bf16_word(bf16_power(k, 0), 0, 0, 0), bf16_word(16'h3FAB, 0, 0, 0), FMT_BF16, FMT_BF16,
               32'h3F80_0001, 0, "tree shifted against c");
      directed(bf16_word(bf16_power(k, 1), 0, 0, 0), bf16_word(16'h3FAB, 0, 0, 0), FMT_BF16, FMT_BF16,
               32'h3FFF_FFFF, 0, "negative tree shifted against c");
    end
    for (int k = 0; k < 34; k++) begin
      directed(bf16_word(16'h3F80, bf16_power(-k, 0), 0, 0), bf16_word(16'h3FFF, 16'h3FFF, 0, 0), FMT_BF16, FMT_BF16,
               0, 1, "products spread by the aligner");
      directed(bf16_word(16'h3F80, bf16_power(-k, 1), 0, 0), bf16_word(16'h3FFF, 16'h3FFF, 0, 0), FMT_BF16, FMT_BF16,
               32'h3380_0000, 0, "negative product truncated");
    end

    drain_pipeline();
  endtask

  // ===========================================================================
  // Back-to-back rows on one accumulator row
  // ===========================================================================

  // Seven accumulator rows in turn give each row exactly the minimum spacing
  task automatic run_back_to_back(input int count);
    logic [1:0]  a_format;
    logic [1:0]  b_format;
    logic [6:0]  row;
    bit          swap;

    random_formats(a_format, b_format);
    drain_pipeline();
    for (int i = 0; i < count; i++) begin
      row  = 7'(100 + (i % MIN_SPACING));
      swap = (i % 9 == 0);
      issue_row(random_word(a_format, 1), a_format, b_format, row, swap, (i < MIN_SPACING), (i % 5 == 0),
                (i % 9 == 3), random_word(b_format, 1), "back to back");
    end
    drain_pipeline();
  endtask

  // ===========================================================================
  // Random rows
  // ===========================================================================

  task automatic run_random(input int count);
    logic [1:0] a_format;
    logic [1:0] b_format;
    logic [6:0] row;
    bit         swap;
    bit         write_shadow;
    bit         clear;
    int         issued;

    issued = 0;
    random_formats(a_format, b_format);
    while (issued < count) begin
      if ($urandom_range(99) < 15) begin
        if ($urandom_range(99) < 50) begin
          write_shadow_only(random_word(b_format, 2));
        end else begin
          idle_cycle();
        end
        continue;
      end

      // A pass keeps its formats, and a swap may start a new pass
      swap = ($urandom_range(99) < 10);
      if (swap && $urandom_range(99) < 50) begin
        random_formats(a_format, b_format);
      end
      write_shadow = !swap && ($urandom_range(99) < 10);

      do begin
        row = 7'($urandom_range(ROWS - 1));
      end while (edge_count - last_issue[row] < longint'(MIN_SPACING));

      // A NaN or infinite accumulator stays so until a clear, so it is cleared more often
      clear = ($urandom_range(99) < 10) || (reference[row][30:23] == 8'hFF && $urandom_range(99) < 60);
      issue_row(random_word(a_format, 2), a_format, b_format, row, swap, clear, ($urandom_range(99) < 30),
                write_shadow, random_word(b_format, 2), "random");
      issued++;
    end
    drain_pipeline();
  endtask

  // ===========================================================================
  // Numerics cases
  // ===========================================================================

  // Every case of the numerics file, whose expected value the reference
  // model must give before the column is held to it
  task automatic run_cases();
    string       path;
    string       text;
    int          file;
    int          fields;
    int          line_number;
    int          count;
    logic [31:0] acc;
    logic        clear;
    logic [63:0] a_word;
    logic [63:0] b_word;
    logic [1:0]  a_format;
    logic [1:0]  b_format;
    logic [31:0] expected;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/numerics.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      report_failure($sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    count       = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h", acc, clear, a_word, b_word, a_format, b_format, expected);
      if (fields != 7) begin
        report_failure($sformatf("%s:%0d: %0d fields instead of 7", path, line_number, fields));
        continue;
      end
      if (mxu_ref_column(acc, clear, a_word, b_word, a_format, b_format) !== expected) begin
        report_failure($sformatf("%s:%0d: the reference model does not give %h", path, line_number, expected));
        continue;
      end
      directed(a_word, b_word, a_format, b_format, acc, clear, $sformatf("numerics case at line %0d", line_number));
      count++;
    end
    $fclose(file);

    if (count == 0) begin
      report_failure($sformatf("no cases in %s", path));
    end
    drain_pipeline();
  endtask

  // ===========================================================================
  // Reset in mid-traffic
  // ===========================================================================

  // Rows in flight at reset never read, write or report. The B registers
  // load while reset holds their gates open, so a shadow write on the first
  // edge after reset and a swap on the next set them again. The macro keeps
  // its contents, so the reference is taken from it again.
  task automatic run_reset_in_flight();
    logic [1:0]  a_format;
    logic [1:0]  b_format;
    logic [63:0] b_word;

    random_formats(a_format, b_format);
    for (int i = 0; i < 6; i++) begin
      issue_row(random_word(a_format, 0), a_format, b_format, 7'(40 + i), 1'b0, 1'b0, 1'b1, 1'b0, '0, "cut by reset");
    end
    @(negedge clk);
    row_valid = 1'b0;
    rst_n     = 1'b0;

    @(negedge clk);
    rst_n = 1'b1;
    expected_reads.delete();
    expected_writes.delete();
    expected_results.delete();
    for (int r = 0; r < ROWS; r++) begin
      reference[r] = accumulator[r];
    end
    b_word       = random_word(b_format, 0);
    shadow_write = 1'b1;
    shadow_data  = b_word;
    shadow_model = b_word;

    issue_row(random_word(a_format, 0), a_format, b_format, 7'd50, 1'b1, 1'b0, 1'b1, 1'b0, '0, "first after reset");
    drain_pipeline();
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int seed;
    int random_rows;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rows=%d", random_rows)) begin
      random_rows = 100000;
    end
    corrupt_pending = $test$plusargs("corrupt_expected");
    void'($urandom(seed));

    for (int r = 0; r < ROWS; r++) begin
      accumulator[r] = random_fp32();
      reference[r]   = accumulator[r];
      last_issue[r]  = -1000;
    end
    shadow_model = '0;
    active_model = '0;

    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    write_shadow_only(random_word(FMT_BF16, 0));

    run_directed();
    run_cases();
    run_back_to_back(200);
    run_random(random_rows / 2);
    run_reset_in_flight();
    run_back_to_back(200);
    run_random(random_rows / 2);

    if (expected_reads.size() + expected_writes.size() + expected_results.size() != 0) begin
      report_failure("events left over at the end");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "column check failed");
    end
    $finish;
  end

endmodule
