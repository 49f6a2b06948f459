// =============================================================================
// revision_tb.sv : status, REFUSED and result beats of the tile
// =============================================================================

`timescale 1ns/1ps

`ifndef CHECK_TILE
`define CHECK_TILE kampar_mxu
`endif

`ifndef CHECK_ROWS
`define CHECK_ROWS 128
`endif

module revision_tb;

  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_LOAD_A = 4'h2;
  localparam logic [3:0] OP_LOAD_B = 4'h3;
  localparam logic [3:0] OP_LAUNCH = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h5;

  localparam int COLUMNS = 4;
  localparam int ROWS    = 8;
  localparam int TIMEOUT = 3000;
  localparam int WATCHDOG = 10000;

  // Rows field of status beats: accumulator rows per column in units of 128, less one
  localparam logic [3:0] ROWS_FIELD = 4'(`CHECK_ROWS / 128 - 1);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_first = 1'b0;
  logic [127:0] in_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire          out_last;
  wire  [127:0] out_data;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  `CHECK_TILE dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.5 clk = ~clk;

  int          cycle = 0;
  int          faults = 0;
  logic [3:0]  revision;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $error("revision: no end after %0d cycles", WATCHDOG);
      $finish;
    end
  end

  task automatic fail(string message);
    faults++;
    if (faults <= 10) begin
      $display("fault: %s", message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expected beats
  // ---------------------------------------------------------------------------

  // Status and REFUSED beats carry their code, result beats the value -1
  int expected[$];
  int seen = 0;

  task automatic expect_beats(int code, int count);
    repeat (count) begin
      expected.push_back(code);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress monitor
  // ---------------------------------------------------------------------------

  // out_ready stays high, so a beat offered at a falling edge is taken at the
  // next rising edge.
  always @(negedge clk) begin
    if (rst_n && cycle > 0) begin
      if ($isunknown(out_valid)) begin
        fail($sformatf("cycle %0d: out_valid unknown", cycle));
      end else if (out_valid) begin
        $display("beat %0d %s last %b data %032h", cycle, beat_kind(), out_last, out_data);
        check_beat();
        seen++;
      end
    end
  end

  function automatic string beat_kind();
    if (seen >= expected.size()) begin
      return "extra";
    end
    if (expected[seen] < 0) begin
      return "result";
    end
    return expected[seen] == 12 ? "refused" : "status";
  endfunction

  task automatic check_beat();
    int code;

    if ($isunknown({out_last, out_data})) begin
      fail($sformatf("cycle %0d: unknown bits in the beat", cycle));
      return;
    end
    if (seen >= expected.size()) begin
      fail($sformatf("cycle %0d: beat %0d was not expected", cycle, seen));
      return;
    end
    code = expected[seen];
    if (code < 0) begin
      if (out_last != (seen + 1 == expected.size() || expected[seen + 1] >= 0)) begin
        fail($sformatf("cycle %0d: result beat with out_last %b", cycle, out_last));
      end
    end else begin
      if (!out_last) begin
        fail($sformatf("cycle %0d: status beat without out_last", cycle));
      end
      if (out_data[3:0] != 4'(code)) begin
        fail($sformatf("cycle %0d: code %0d, expected %0d", cycle, out_data[3:0], code));
      end
      if (out_data[11:8] != 4'(COLUMNS) || out_data[7:4] != ROWS_FIELD || out_data[127:16] != '0) begin
        fail($sformatf("cycle %0d: status beat %032h", cycle, out_data));
      end
      if (out_data[15:12] != revision) begin
        fail($sformatf("cycle %0d: revision %0d, expected %0d", cycle, out_data[15:12], revision));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  logic in_taken = 1'b0;

  always @(posedge clk) begin
    in_taken <= in_valid && in_ready;
  end

  task automatic send_beat(logic first, logic [127:0] beat);
    in_valid = 1'b1;
    in_first = first;
    in_data  = beat;
    do begin
      @(negedge clk);
    end while (in_taken !== 1'b1);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data  = '0;
  endtask

  function automatic logic [127:0] header(logic [3:0] opcode, int count);
    logic [127:0] beat;

    beat       = '0;
    beat[3:0]  = opcode;
    beat[15:8] = 8'(count);
    return beat;
  endfunction

  task automatic send_config(int index, logic [31:0] value);
    logic [127:0] beat;

    beat        = header(OP_CONFIG, 0);
    beat[19:16] = 4'(index);
    beat[63:32] = value;
    send_beat(1'b1, beat);
  endtask

  task automatic send_load(logic [3:0] opcode, int partition, logic [63:0] words[]);
    logic [127:0] beat;

    beat        = header(opcode, words.size() / 2);
    beat[21:20] = 2'(partition);
    send_beat(1'b1, beat);
    for (int j = 0; j < words.size() / 2; j++) begin
      send_beat(1'b0, {words[2*j + 1], words[2*j]});
    end
  endtask

  // BF16 operands near 1.0 with varied mantissas
  function automatic logic [63:0] operand_word(int seed);
    logic [63:0] word;

    for (int e = 0; e < 4; e++) begin
      word[16*e +: 16] = {1'b0, 8'd127 - 8'(e % 2), 7'((seed * 37 + e * 23) % 128)};
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [63:0] a_words[];
    logic [63:0] b_words[];
    int          wait_cycles;

    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 4'd1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles = 0;
    while (in_ready !== 1'b1 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end

    // Errors, refusals and status, each beat expected before its packet
    expect_beats(0, 1);
    send_beat(1'b1, header(OP_STATUS, 0));
    send_config(8, 32'd0);
    expect_beats(3, 1);
    send_beat(1'b1, header(OP_STATUS, 0));
    // ROWS past the tile's rows (200 in the base) sets error ROWS
    send_config(1, 32'(`CHECK_ROWS + 72));
    expect_beats(12, 1);
    send_beat(1'b1, header(OP_LAUNCH, 0));
    expect_beats(5, 1);
    send_beat(1'b1, header(OP_STATUS, 0));
    send_beat(1'b1, header(4'h0, 0));
    expect_beats(12, 2);
    send_beat(1'b1, header(OP_LAUNCH, 0));
    send_beat(1'b1, header(OP_LAUNCH, 0));
    expect_beats(1, 1);
    send_beat(1'b1, header(OP_STATUS, 0));

    // One drained job of 8 rows and one chunk
    a_words = new[ROWS];
    for (int r = 0; r < ROWS; r++) begin
      a_words[r] = operand_word(r);
    end
    send_load(OP_LOAD_A, 0, a_words);
    b_words = new[COLUMNS];
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        b_words[c] = operand_word(100 + p * COLUMNS + c);
      end
      send_load(OP_LOAD_B, p, b_words);
    end
    send_config(6, 32'd3);
    expect_beats(-1, ROWS * COLUMNS);
    send_beat(1'b1, header(OP_LAUNCH, 0));
    expect_beats(0, 1);
    send_beat(1'b1, header(OP_STATUS, 0));

    wait_cycles = 0;
    while (seen < expected.size() && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (50) @(negedge clk);

    $display("beats %0d of %0d, faults %0d", seen, expected.size(), faults);
    if (seen != expected.size() || faults != 0) begin
      $error("revision: beats differ from the expected sequence");
    end
    $finish;
  end

endmodule
