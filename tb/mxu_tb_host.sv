// =============================================================================
// mxu_tb_host.sv : host driver and tests of the tile bench
// =============================================================================

interface mxu_tb_bus (
  input logic clk
);

  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic         out_last;
  logic [127:0] out_data;

endinterface

package mxu_tb_host_pkg;

  import mxu_pkg::*;
  import mxu_tb_model_pkg::*;

  // One beat of an expected egress stream as the port must show it. The data
  // is compared only for status beats.
  typedef struct {
    logic         last;
    logic         status;
    logic [127:0] data;
  } shape_t;

  class mxu_tb_host;

    virtual mxu_tb_bus bus;

    // Host settings that tests change
    int gap_percent;
    bit header_noise;
    bit all_registers;

    // A deliberate bench fault, to see the directed checks fail
    string inject;

    function new(input virtual mxu_tb_bus bus);
      this.bus      = bus;
      gap_percent   = 0;
      header_noise  = 1'b1;
      all_registers = 1'b0;
      if (!$value$plusargs("inject=%s", inject)) begin
        inject = "";
      end
      if (inject != "") begin
        $display("bench fault injected: %s", inject);
      end
      if (inject != "" && inject != "config" && inject != "pacing"
          && inject != "a_layout" && inject != "b_layout" && inject != "reset_pass") begin
        fail($sformatf("unknown fault %s", inject));
      end
    endfunction

    // =========================================================================
    // Host
    // =========================================================================

    // Every host task starts and ends just after a falling edge

    task host_wait(input int cycles);
      repeat (cycles) begin
        @(negedge bus.clk);
      end
    endtask

    task send_beat(input logic first, input logic [127:0] beat);
      logic [63:0] bits;

      while (gap_percent > 0 && random_percent(gap_percent)) begin
        bits         = junk_next();
        bus.in_valid = 1'b0;
        bus.in_first = bits[0];
        bus.in_data  = {bits, junk_next()};
        @(negedge bus.clk);
      end
      bus.in_valid = 1'b1;
      bus.in_first = first;
      bus.in_data  = beat;
      do begin
        @(negedge bus.clk);
      end while (!in_fired);
      bits         = junk_next();
      bus.in_valid = 1'b0;
      bus.in_first = bits[0];
      bus.in_data  = {bits, junk_next()};
    endtask

    function logic [127:0] header(input logic [3:0] opcode, input int count);
      logic [127:0] beat;

      beat = '0;
      // Bits that no field names
      if (header_noise) begin
        beat[127:64] = random_bits64();
        beat[7:4]    = 4'(random_next());
        beat[23:22]  = 2'(random_next());
      end
      beat[3:0]  = opcode;
      beat[15:8] = 8'(count);
      return beat;
    endfunction

    task send_config(input int index, input logic [31:0] value);
      logic [127:0] beat;

      beat        = header(OP_CONFIG, 0);
      beat[19:16] = 4'(index);
      beat[63:32] = value;
      send_beat(1'b1, beat);
    endtask

    task send_launch();
      send_beat(1'b1, header(OP_LAUNCH, 0));
    endtask

    task send_status();
      send_beat(1'b1, header(OP_STATUS, 0));
    endtask

    task send_load_header(input logic [3:0] opcode, input int partition, input int bank,
                          input int start, input int count);
      logic [127:0] beat;

      beat        = header(opcode, count);
      beat[16]    = 1'(bank);
      beat[31:24] = 8'(start);
      if (opcode == OP_LOAD_B) begin
        beat[21:20] = 2'(partition);
      end
      send_beat(1'b1, beat);
    endtask

    task send_load(input logic [3:0] opcode, input int partition, input int bank,
                   input int start, input words_t words);
      send_load_header(opcode, partition, bank, start, words.size() / 2);
      for (int j = 0; j < words.size() / 2; j++) begin
        send_beat(1'b0, {words[2*j + 1], words[2*j]});
      end
    endtask

    // =========================================================================
    // Operand loads
    // =========================================================================

    // Loads write word pairs, so an odd count takes one more word, inside the bank
    function void even_span(inout int start, inout int count);
      if (count % 2 != 0) begin
        count++;
      end
      if (start + count > BANK_WORDS) begin
        start = BANK_WORDS - count;
      end
    endfunction

    function words_t random_words(input int count, input logic [1:0] format);
      words_t words;

      for (int i = 0; i < count; i++) begin
        words.push_back(random_word(format, PROFILE_MIXED));
      end
      return words;
    endfunction

    task fill_a(input int bank, input int start, input int count,
                input logic [1:0] format, input profile_t profile);
      words_t words;

      even_span(start, count);
      for (int i = 0; i < count; i++) begin
        words.push_back(random_word(format, profile));
      end
      send_load(OP_LOAD_A, 0, bank, start, words);
    endtask

    task fill_a_zero(input int bank, input int start, input int count);
      words_t words;

      even_span(start, count);
      for (int i = 0; i < count; i++) begin
        words.push_back(64'd0);
      end
      send_load(OP_LOAD_A, 0, bank, start, words);
    endtask

    task fill_b(input int bank, input int start, input int count,
                input logic [1:0] format, input profile_t profile, input bit twin);
      words_t words;
      int     first;
      int     length;

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        first  = start;
        length = count;
        even_span(first, length);
        words.delete();
        for (int i = 0; i < length; i++) begin
          words.push_back(twin ? random_twin_word(format, profile) : random_word(format, profile));
        end
        send_load(OP_LOAD_B, partition, bank, first, words);
      end
    endtask

    // Every A word and the B words that random jobs use
    task fill_banks();
      int pair;

      for (int bank = 0; bank < 2; bank++) begin
        pair = random_range(0, 4);
        fill_a(bank, 0, BANK_WORDS, FORMAT_PAIRS[pair][0], PROFILE_MIXED);
        fill_b(bank, 0, 64, FORMAT_PAIRS[pair][1], PROFILE_MIXED, 1'b0);
      end
      send_job(make_job(FORMAT_PAIRS[pair][0], FORMAT_PAIRS[pair][1], LEVEL_ROWS, 1, 0, 1, 0, 1, 0, 1'b1, 1'b0));
    endtask

    // Row r of A holds special kind r / slots in slot r % slots. Column c of
    // B holds b_kind in slot (c + shift) % slots, so that over every shift each
    // column meets every A kind in every slot.
    task fill_specials(input job_t job, input int b_kind, input int shift);
      words_t words;
      int     slots;
      int     column;

      slots = (job.a_format == FMT_BF16) ? 4 : 8;
      for (int row = 0; row < job.rows; row++) begin
        words.push_back(mxu_tb_operand::pick_special_word(job.a_format, row % slots, row / slots));
      end
      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, words);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        words.delete();
        for (int c = 0; c < COLUMNS; c++) begin
          column = partition * COLUMNS + c;
          words.push_back(mxu_tb_operand::pick_special_word(job.b_format, (column + shift) % slots, b_kind));
        end
        send_load(OP_LOAD_B, partition, job.b_bank, job.b_base, words);
      end
    endtask

    // Pass 0 of row r sums x b - x b + y c with y = x / 2^r, so that the tree
    // sum keeps only y c and its leading one walks down the tree as r grows.
    // Passes 1 and 2 add x b' and take it away again, which cancels in the
    // accumulator add instead.
    task fill_residuals(input job_t job);
      words_t      words;
      logic [63:0] word;
      logic [15:0] x_element;
      logic [15:0] y_element;
      logic [15:0] b_element;
      logic [15:0] c_element;
      int          top;
      int          bias;
      int          biased;
      int          column;

      top = (job.a_format == FMT_BF16) ? 160 : (job.a_format == FMT_E4M3) ? 15 : 30;
      for (int pass = 0; pass < 3; pass++) begin
        for (int row = 0; row < job.rows; row++) begin
          x_element = mxu_tb_operand::make_element(job.a_format, 1'b0, top, 0);
          biased    = top - row;
          if (biased >= 1) begin
            y_element = mxu_tb_operand::make_element(job.a_format, 1'(row / 2), biased, (row % 3) * 2);
          end else begin
            y_element = mxu_tb_operand::make_element(job.a_format, 1'(row / 2), 0, 1);
          end
          word = '0;
          if (pass == 0) begin
            word = mxu_tb_operand::put_element(word, job.a_format, 0, x_element);
            word = mxu_tb_operand::put_element(word, job.a_format, 1, x_element ^ sign_mask(job.a_format)[15:0]);
            word = mxu_tb_operand::put_element(word, job.a_format, 2, y_element);
          end else begin
            word = mxu_tb_operand::put_element(word, job.a_format, 0,
                                               (pass == 1) ? x_element : x_element ^ sign_mask(job.a_format)[15:0]);
          end
          words.push_back(word);
        end
      end
      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, words);

      bias = (job.b_format == FMT_BF16) ? 127 : (job.b_format == FMT_E4M3) ? 7 : 15;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        words.delete();
        for (int pass = 0; pass < 3; pass++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            column    = partition * COLUMNS + c;
            b_element = mxu_tb_operand::make_element(job.b_format, 1'(column), bias + column % 3 - 1, column);
            c_element = mxu_tb_operand::make_element(job.b_format, 1'(column / 2), bias + column % 4 - 2, 3 * column);
            word      = mxu_tb_operand::put_element('0, job.b_format, 0, b_element);
            if (pass == 0) begin
              word = mxu_tb_operand::put_element(word, job.b_format, 1, b_element);
              word = mxu_tb_operand::put_element(word, job.b_format, 2, c_element);
            end
            words.push_back(word);
          end
        end
        send_load(OP_LOAD_B, partition, job.b_bank, job.b_base, words);
      end
    endtask

    // Every B word holds 2^-63 in one slot and every A word one value in all
    // four, so that each pass adds A times 2^-63. Row r's two passes land the
    // sum in the lowest normal binade without a rounding carry (rows 0 to 2,
    // 5, 6 and 10 to 13), just below it to be flushed (3, 8 and 14), rounded
    // up into it by a carry (7 and 9), or at 2^-125 (4 and 15).
    task fill_normal_floor(input job_t job);
      words_t      words;
      logic [15:0] element;
      logic [63:0] word;
      int          column;
      int          first [16][3];
      int          second [16][3];

      // Sign, biased exponent and fraction of A, with a biased exponent of 0 for zero
      first  = '{'{0, 64, 0}, '{0, 64, 0}, '{0, 64, 127}, '{0, 63, 127},
                 '{0, 65, 0}, '{0, 65, 0}, '{0, 65, 0},   '{0, 64, 0},
                 '{0, 64, 0}, '{0, 64, 0}, '{0, 64, 0},   '{0, 64, 0},
                 '{1, 64, 0}, '{1, 65, 0}, '{0, 65, 0},   '{0, 64, 127}};
      second = '{'{0, 0, 0},  '{0, 0, 0},  '{0, 0, 0},    '{0, 0, 0},
                 '{0, 0, 0},  '{1, 64, 0}, '{1, 41, 0},   '{1, 39, 0},
                 '{1, 40, 0}, '{1, 38, 0}, '{0, 40, 0},   '{0, 41, 0},
                 '{0, 0, 0},  '{0, 41, 0}, '{1, 64, 1},   '{0, 57, 0}};
      first[1][2] = random_range(1, 126);

      for (int pass = 0; pass < 2; pass++) begin
        for (int row = 0; row < job.rows; row++) begin
          if (pass == 0) begin
            element = mxu_tb_operand::make_element(FMT_BF16, 1'(first[row][0]), first[row][1], first[row][2]);
          end else begin
            element = mxu_tb_operand::make_element(FMT_BF16, 1'(second[row][0]), second[row][1], second[row][2]);
          end
          words.push_back({4{element}});
        end
      end
      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, words);

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        words.delete();
        for (int pass = 0; pass < 2; pass++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            column = partition * COLUMNS + c;
            element = mxu_tb_operand::make_element(FMT_BF16, 1'b0, 64, 0);
            word    = mxu_tb_operand::put_element('0, FMT_BF16, (column + pass) % 4, element);
            words.push_back(word);
          end
        end
        send_load(OP_LOAD_B, partition, job.b_bank, job.b_base, words);
      end
    endtask

    // A copy of A words with every element negated, as the model holds them
    task fill_a_negated(input int source_bank, input int source_start,
                        input int bank, input int start, input int count,
                        input logic [1:0] format);
      words_t words;

      for (int i = 0; i < count; i++) begin
        words.push_back(a_image[source_bank][source_start + i] ^ sign_mask(format));
      end
      if (count % 2 != 0) begin
        words.push_back(64'd0);
      end
      send_load(OP_LOAD_A, 0, bank, start, words);
    endtask

    // =========================================================================
    // Jobs
    // =========================================================================

    task send_registers(input job_t job);
      logic [31:0] value;

      for (int index = 0; index < REGISTER_COUNT; index++) begin
        value = job_register_value(job, index);
        if (all_registers || value !== job_register[index]) begin
          send_config(index, value);
        end
      end
    endtask

    task send_job(input job_t job);
      send_registers(job);
      send_launch();
    endtask

    task prepare(input job_t job, input profile_t profile);
      fill_a(job.a_bank, job.a_base, job.rows * job.chunks, job.a_format, profile);
      fill_b(job.b_bank, job.b_base, job.chunks * COLUMNS, job.b_format, profile, 1'b0);
    endtask

    function job_t make_job(input logic [1:0] a_format, input logic [1:0] b_format,
                            input int rows, input int chunks, input int acc_base,
                            input int a_bank, input int a_base,
                            input int b_bank, input int b_base,
                            input bit clear, input bit drain);
      job_t job;

      job.a_format = a_format;
      job.b_format = b_format;
      job.rows     = rows;
      job.chunks   = chunks;
      job.acc_base = acc_base;
      job.a_bank   = a_bank;
      job.a_base   = a_base;
      job.b_bank   = b_bank;
      job.b_base   = b_base;
      job.clear    = clear;
      job.drain    = drain;
      return job;
    endfunction

    // A legal job with random sizes and places, B words below b_limit
    function job_t random_job(input logic [1:0] a_format, input logic [1:0] b_format,
                              input int max_rows, input int max_chunks, input int b_limit);
      job_t job;
      int   rows;
      int   chunks;

      rows   = random_range(8, max_rows);
      chunks = random_range(1, max_chunks);
      while (rows * chunks > BANK_WORDS || chunks * COLUMNS > b_limit) begin
        chunks--;
      end
      job          = make_job(a_format, b_format, rows, chunks, 0, 0, 0, 0, 0, 1'b0, 1'b0);
      job.acc_base = random_range(0, LEVEL_ROWS - rows);
      job.a_bank   = random_range(0, 1);
      job.a_base   = random_range(0, BANK_WORDS - rows * chunks);
      job.b_bank   = random_range(0, 1);
      job.b_base   = random_range(0, b_limit - chunks * COLUMNS);
      job.clear    = random_percent(50);
      job.drain    = random_percent(50);
      return job;
    endfunction

    // An M as far past the level's rows as value is past 128
    function logic [31:0] rows_past(input int value);
      return 32'(value + LEVEL_ROWS - 128);
    endfunction

    // =========================================================================
    // Waits and reset
    // =========================================================================

    task wait_idle();
      while (expected.size() != 0) begin
        @(negedge bus.clk);
      end
    endtask

    // STATUS leaves after every earlier job, so its beat marks the end of all
    // earlier work
    task sync();
      send_status();
      wait_idle();
    endtask

    task wait_out_beats(input int count);
      int target;

      target = out_beats + count;
      while (out_beats < target) begin
        @(negedge bus.clk);
      end
    endtask

    task wait_in_beats(input int count);
      int target;

      target = in_beats + count;
      while (in_beats < target) begin
        @(negedge bus.clk);
      end
    endtask

    task pulse_reset(input int cycles);
      bus.rst_n = 1'b0;
      repeat (cycles) begin
        @(negedge bus.clk);
      end
      bus.rst_n = 1'b1;
      resets_applied++;
    endtask

    // The reset window ends when the monitor has seen in_ready rise
    task wait_released();
      while (released_edges < 4) begin
        @(negedge bus.clk);
      end
    endtask

    // =========================================================================
    // Streams judged at the port
    // =========================================================================

    function void shape_rows(ref shape_t shape [$], input int rows);
      for (int k = 0; k < rows * COLUMNS; k++) begin
        shape.push_back('{last: k == rows * COLUMNS - 1, status: 1'b0, data: '0});
      end
    endfunction

    function void shape_status(ref shape_t shape [$], input logic [3:0] code);
      shape.push_back('{last: 1'b1, status: 1'b1, data: {112'd0, TILE_REVISION, 4'(COLUMNS), ROWS_CODE, code}});
    endfunction

    task start_capture();
      wait_idle();
      port_beats.delete();
      port_capture = 1'b1;
    endtask

    // The whole stream must leave within bound cycles of the call, and no
    // further beat in the settle time after it
    task check_shape(input shape_t shape [$], input int bound, input string what);
      int limit;

      limit = cycle + bound;
      while (port_beats.size() < shape.size() && cycle < limit) begin
        @(negedge bus.clk);
      end
      if (port_beats.size() < shape.size()) begin
        fail($sformatf("%s: %0d of %0d beats left within %0d cycles",
                       what, port_beats.size(), shape.size(), bound));
        port_capture = 1'b0;
        return;
      end
      host_wait(4 * COLUMNS + 16);
      port_capture = 1'b0;
      if (port_beats.size() != shape.size()) begin
        fail($sformatf("%s: %0d beats left, expected %0d", what, port_beats.size(), shape.size()));
      end
      foreach (shape[k]) begin
        if (port_beats[k].last !== shape[k].last
            || (shape[k].status && port_beats[k].data !== shape[k].data)) begin
          fail($sformatf("%s: beat %0d at cycle %0d has out_last %b data %h, expected out_last %b%s",
                         what, k, port_beats[k].cycle, port_beats[k].last, port_beats[k].data,
                         shape[k].last, shape[k].status ? $sformatf(" data %h", shape[k].data) : ""));
          break;
        end
      end
    endtask

    // =========================================================================
    // Word layout judged by hand
    // =========================================================================

    function logic [15:0] bf16_power(input int exponent);
      return {1'b0, 8'(127 + exponent), 7'd0};
    endfunction

    function logic [7:0] e4m3_power(input int exponent);
      return {1'b0, 4'(7 + exponent), 3'd0};
    endfunction

    // 2^low + 2^high in FP32, for high - low below 24
    function logic [31:0] fp32_power_pair(input int low, input int high);
      return {1'b0, 8'(127 + high), 23'(1 << (23 - high + low))};
    endfunction

    // Each A word of an A layout run carries its own power of two, and each B
    // word of a B layout run does, so that every accumulator sums two powers
    // that name the words it read. In E4M3 the A words of the second pass use
    // element 5, which B scales by 2^4, to keep the exponents in range. E4M3
    // values sit in elements 1, 5 and 6, so that a mirrored element order
    // meets zeros.
    function void layout_powers(input logic [1:0] format, input bit b_side,
                                input int row, input int column,
                                output int low, output int high);
      int partition;
      int c;

      partition = column / COLUMNS;
      c         = column % COLUMNS;
      if (!b_side) begin
        low  = (format == FMT_BF16) ? row : row - 3;
        high = (format == FMT_BF16) ? row + 8 : row + 1;
      end else begin
        low  = (format == FMT_BF16) ? c + 2 * COLUMNS * partition : c + partition - 5;
        high = low + COLUMNS;
      end
    endfunction

    function logic [63:0] layout_a_word(input logic [1:0] format, input bit b_side, input int t);
      logic [63:0] word;

      word = '0;
      if (b_side) begin
        if (format == FMT_BF16) begin
          word[15:0] = 16'h3F80;
        end else begin
          word[55:48] = 8'h38;
        end
      end else if (format == FMT_BF16) begin
        word[15:0] = bf16_power(t);
      end else if (t < 8) begin
        word[15:8] = e4m3_power(t - 3);
      end else begin
        word[47:40] = e4m3_power(t - 11);
      end
      return word;
    endfunction

    function logic [63:0] layout_b_word(input logic [1:0] format, input bit b_side,
                                        input int partition, input int t);
      logic [63:0] word;

      word = '0;
      if (!b_side) begin
        if (format == FMT_BF16) begin
          word[15:0] = 16'h3F80;
        end else begin
          word[15:8]  = 8'h38;
          word[47:40] = e4m3_power(4);
        end
      end else if (format == FMT_BF16) begin
        word[15:0] = bf16_power(t + 2 * COLUMNS * partition);
      end else begin
        word[55:48] = e4m3_power(t + partition - 5);
      end
      return word;
    endfunction

    task layout_run(input logic [1:0] format, input bit b_side, input string name);
      job_t        job;
      words_t      ordered;
      words_t      placed;
      shape_t      shape [$];
      logic [31:0] want;
      logic [31:0] got;
      int          low;
      int          high;
      int          column;
      int          differ;

      job = make_job(format, format, 8, 2, 64, 1, 40, 1, 100, 1'b1, 1'b1);

      // A words
      for (int t = 0; t < job.rows * job.chunks; t++) begin
        ordered.push_back(layout_a_word(format, b_side, t));
      end
      placed = ordered;
      if (inject == "a_layout") begin
        for (int k = 0; k < job.chunks; k++) begin
          for (int r = 0; r < job.rows; r++) begin
            placed[r * job.chunks + k] = ordered[k * job.rows + r];
          end
        end
      end
      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, placed);

      // B words of every partition
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        ordered.delete();
        for (int t = 0; t < job.chunks * COLUMNS; t++) begin
          ordered.push_back(layout_b_word(format, b_side, partition, t));
        end
        placed = ordered;
        if (inject == "b_layout") begin
          for (int k = 0; k < job.chunks; k++) begin
            for (int c = 0; c < COLUMNS; c++) begin
              placed[c * job.chunks + k] = ordered[k * COLUMNS + c];
            end
          end
        end
        send_load(OP_LOAD_B, partition, job.b_bank, job.b_base, placed);
      end

      start_capture();
      send_job(job);
      shape_rows(shape, job.rows);
      check_shape(shape, 600, {"layout ", name});

      // Every lane against its two powers
      differ = 0;
      for (int k = 0; k < port_beats.size() && k < job.rows * COLUMNS; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          column = 4 * (k % COLUMNS) + lane;
          layout_powers(format, b_side, k / COLUMNS, column, low, high);
          want = fp32_power_pair(low, high);
          got  = port_beats[k].data[32*lane +: 32];
          if (got !== want) begin
            differ++;
            if (differ <= 4) begin
              fail($sformatf("layout %s: row %0d column %0d is %h, expected %h",
                             name, k / COLUMNS, column, got, want));
            end
          end
        end
      end
      if (differ > 4) begin
        fail($sformatf("layout %s: %0d result lanes differ", name, differ));
      end
    endtask

    // =========================================================================
    // Formats
    // =========================================================================

    task test_formats();
      job_t       job;
      job_t       negated;
      logic [1:0] a_format;
      logic [1:0] b_format;
      int         words;
      int         choice;

      out_ready_percent = 75;
      gap_percent       = 10;
      for (int round = 0; round < 2; round++) begin
        // Kc from 17 to 32, the most passes that 8 rows allow
        choice       = random_range(0, 4);
        job          = make_job(FORMAT_PAIRS[choice][0], FORMAT_PAIRS[choice][1], 8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
        job.chunks   = (round == 0) ? 32 : random_range(17, 31);
        job.acc_base = random_range(0, LEVEL_ROWS - job.rows);
        job.a_bank   = random_range(0, 1);
        job.a_base   = random_range(0, BANK_WORDS - job.rows * job.chunks);
        job.b_bank   = random_range(0, 1);
        job.b_base   = random_range(0, BANK_WORDS - job.chunks * COLUMNS);
        prepare(job, PROFILE_MIXED);
        send_job(job);

        for (int pair = 0; pair < 5; pair++) begin
          a_format = FORMAT_PAIRS[pair][0];
          b_format = FORMAT_PAIRS[pair][1];

          // Specials, subnormals and wide exponents
          job       = random_job(a_format, b_format, 32, 4, BANK_WORDS);
          job.clear = 1'b1;
          job.drain = 1'b1;
          prepare(job, PROFILE_EDGES);
          send_job(job);

          // Several passes, then the same sums with A negated on top of them
          job        = random_job(a_format, b_format, 24, 3, BANK_WORDS);
          words      = job.rows * job.chunks;
          job.a_base = random_range(0, 126 - words);
          job.clear  = 1'b1;
          job.drain  = random_percent(50);
          fill_a(job.a_bank, job.a_base, words, a_format, PROFILE_MIXED);
          fill_b(job.b_bank, job.b_base, job.chunks * COLUMNS, b_format, PROFILE_MIXED, 1'b1);
          negated        = job;
          negated.a_base = random_range(128, 254 - words);
          negated.clear  = 1'b0;
          negated.drain  = 1'b1;
          fill_a_negated(job.a_bank, job.a_base, negated.a_bank, negated.a_base, words, a_format);
          send_job(job);
          send_job(negated);
        end
      end

      // Word layout, A then B, in BF16 and E4M3
      layout_run(FMT_BF16, 1'b0, "A bf16");
      layout_run(FMT_BF16, 1'b1, "B bf16");
      layout_run(FMT_E4M3, 1'b0, "A e4m3");
      layout_run(FMT_E4M3, 1'b1, "B e4m3");
    endtask

    // =========================================================================
    // Special values
    // =========================================================================

    // Zero, infinity and NaN in A against the same in B, in every element
    // slot of every column, sums that cancel down to a single bit, and sums
    // at the bottom of the normal range. Each job loads the bank that the
    // previous one does not use, so that loads overlap the drain.
    task test_specials();
      job_t job;
      int   slots;
      int   bank;

      out_ready_percent = 100;
      gap_percent       = 0;
      bank              = 0;
      for (int pair = 0; pair < 5; pair++) begin
        slots = (FORMAT_PAIRS[pair][0] == FMT_BF16) ? 4 : 8;
        for (int b_kind = 0; b_kind < 3; b_kind++) begin
          // E4M3 has no infinity
          if (b_kind == 1 && FORMAT_PAIRS[pair][1] == FMT_E4M3) begin
            continue;
          end
          for (int shift = 0; shift < slots; shift++) begin
            job = make_job(FORMAT_PAIRS[pair][0], FORMAT_PAIRS[pair][1], 3 * slots, 1,
                           0, bank, 0, bank, 0, 1'b1, 1'b1);
            job.acc_base = random_range(0, LEVEL_ROWS - job.rows);
            fill_specials(job, b_kind, shift);
            send_job(job);
            bank = 1 - bank;
          end
        end

        // Cancellation down to every bit of the tree and of the accumulator
        job = make_job(FORMAT_PAIRS[pair][0], FORMAT_PAIRS[pair][1], 32, 3, 0, bank, 0, bank, 0, 1'b1, 1'b1);
        job.acc_base = random_range(0, LEVEL_ROWS - job.rows);
        fill_residuals(job);
        send_job(job);
        bank = 1 - bank;
      end

      // Results on both sides of the smallest normal
      job = make_job(FMT_BF16, FMT_BF16, 16, 2, 0, bank, 0, bank, 0, 1'b1, 1'b1);
      job.acc_base = random_range(0, LEVEL_ROWS - job.rows);
      fill_normal_floor(job);
      send_job(job);
    endtask

    // =========================================================================
    // Back-to-back jobs
    // =========================================================================

    // Drained copy of accumulator rows. Zero A words leave C + 0, which is C exactly.
    task readback(input int acc_base, input int rows);
      fill_a_zero(1, 0, rows);
      fill_b(1, 0, COLUMNS, FMT_BF16, PROFILE_PLAIN, 1'b0);
      send_job(make_job(FMT_BF16, FMT_BF16, rows, 1, acc_base, 1, 0, 1, 0, 1'b0, 1'b1));
    endtask

    task test_back_to_back();
      job_t       job;
      job_t       chain [$];
      logic [1:0] a_format;
      logic [1:0] b_format;

      out_ready_percent = 100;
      gap_percent       = 0;

      // First job after reset
      job = make_job(FMT_BF16, FMT_BF16, 8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);
      wait_idle();

      // M = 8, Kc = 1, every job with B words of its own
      for (int pair = 0; pair < 5; pair++) begin
        fill_a(0, 8 * pair, 8, FORMAT_PAIRS[pair][0], PROFILE_MIXED);
      end
      for (int j = 0; j < 16; j++) begin
        a_format = FORMAT_PAIRS[j % 5][0];
        b_format = FORMAT_PAIRS[j % 5][1];
        job = make_job(a_format, b_format, 8, 1, 8 * j, 0, 8 * (j % 5), j % 2, 4 * j, 1'b1, 1'b0);
        fill_b(job.b_bank, job.b_base, COLUMNS, b_format, PROFILE_MIXED, 1'b0);
        chain.push_back(job);
      end
      foreach (chain[j]) begin
        send_job(chain[j]);
      end
      readback(0, 128);
      wait_idle();

      // M = 8 with Kc = 2 and 3, back to back on rows of their own
      chain.delete();
      fill_a(0, 0, 24, FMT_BF16, PROFILE_MIXED);
      fill_a(0, 24, 24, FMT_E5M2, PROFILE_MIXED);
      for (int j = 0; j < 8; j++) begin
        a_format = (j % 2 == 0) ? FMT_BF16 : FMT_E5M2;
        job = make_job(a_format, a_format, 8, 2 + j % 2, 16 * j, 0, 24 * (j % 2),
                       0, 12 * j, 1'b1, 1'b0);
        fill_b(0, job.b_base, job.chunks * COLUMNS, a_format, PROFILE_MIXED, 1'b0);
        chain.push_back(job);
      end
      foreach (chain[j]) begin
        send_job(chain[j]);
      end
      readback(0, 128);
      wait_idle();

      // The derivative's rows 128 to 255 cleared, so that drained jobs there
      // have known results
      if (LEVEL_ROWS > 128) begin
        fill_a_zero(1, 0, 128);
        send_job(make_job(FMT_BF16, FMT_BF16, 128, 1, 128, 1, 0, 1, 0, 1'b1, 1'b0));
      end

      // Drained jobs back to back, alternating formats and B banks
      chain.delete();
      for (int j = 0; j < 6; j++) begin
        job = random_job(FORMAT_PAIRS[j % 5][0], FORMAT_PAIRS[j % 5][1], 12, 2, BANK_WORDS);
        job.b_bank = j % 2;
        job.a_bank = (j / 2) % 2;
        job.drain  = 1'b1;
        prepare(job, PROFILE_MIXED);
        chain.push_back(job);
      end
      foreach (chain[j]) begin
        send_job(chain[j]);
      end
      wait_idle();

      // First job after the tile was idle, on B words it has not used before
      host_wait(200);
      job = make_job(FMT_E4M3, FMT_E4M3, 8, 1, 32, 1, 40, 1, 100, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      host_wait(100);
      send_job(job);
      wait_idle();
      host_wait(150);
      job = make_job(FMT_BF16, FMT_BF16, 9, 2, 40, 0, 60, 0, 120, 1'b0, 1'b1);
      prepare(job, PROFILE_MIXED);
      host_wait(100);
      send_job(job);
    endtask

    // =========================================================================
    // Overlapping accumulator rows
    // =========================================================================

    task test_overlap();
      job_t first;
      job_t second;
      job_t third;
      int   base;

      out_ready_percent = 100;
      gap_percent       = 0;
      fill_a(0, 0, 256, FMT_BF16, PROFILE_MIXED);
      fill_a(1, 0, 256, FMT_E4M3, PROFILE_MIXED);
      fill_b(0, 0, 3 * COLUMNS, FMT_BF16, PROFILE_MIXED, 1'b0);
      fill_b(1, 0, 4 * COLUMNS, FMT_E5M2, PROFILE_MIXED, 1'b0);
      send_job(make_job(FMT_BF16, FMT_BF16, LEVEL_ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0));

      // Every offset between two 8-row jobs, the later one reading the earlier one's rows
      for (int offset = -8; offset <= 8; offset++) begin
        base          = 48 + random_range(-4, 4);
        first         = make_job(FMT_BF16, FMT_BF16, 8, 1, base, 0, 0, 0, 0, 1'b1, 1'b0);
        first.chunks  = random_range(1, 2);
        first.a_base  = random_range(0, 200);
        first.drain   = random_percent(30);
        second        = make_job(FMT_BF16, FMT_BF16, 8, 1, base + offset, 0, 0, 0, COLUMNS, 1'b0, 1'b1);
        second.chunks = random_range(1, 2);
        second.a_base = random_range(0, 200);
        send_job(first);
        send_job(second);
        if (offset % 4 == 0) begin
          wait_idle();
        end
      end
      wait_idle();

      // Chains of three, in FP8, with the middle job not drained
      for (int j = 0; j < 6; j++) begin
        base          = 16 * j;
        first         = make_job(FMT_E4M3, FMT_E5M2, 8 + j, 1, base, 1, 0, 1, 0, 1'b1, 1'b0);
        first.a_base  = random_range(0, 200);
        second        = make_job(FMT_E4M3, FMT_E5M2, 8, 1 + j % 3, base + j % 4, 1, 0, 1, COLUMNS, 1'b0, 1'b0);
        second.a_base = random_range(0, 200);
        third         = make_job(FMT_E4M3, FMT_E5M2, 8, 1, base + 2, 1, 0, 1, 0, 1'b0, 1'b1);
        third.a_base  = random_range(0, 200);
        send_job(first);
        send_job(second);
        send_job(third);
      end
      wait_idle();

      // A drained job followed by an overlapping job that clears, then a copy
      for (int j = 0; j < 4; j++) begin
        first         = make_job(FMT_BF16, FMT_BF16, 8, 1, 8 * j, 0, 0, 0, 0, 1'b1, 1'b1);
        first.a_base  = random_range(0, 200);
        second        = make_job(FMT_BF16, FMT_BF16, 8, 2, 8 * j + 3, 0, 0, 0, 0, 1'b1, 1'b0);
        second.a_base = random_range(0, 200);
        send_job(first);
        send_job(second);
      end
      readback(0, 48);

      if (LEVEL_ROWS > 128) begin
        overlap_pairs();
      end
    endtask

    // Both accumulator pairs of the derivative: jobs across the boundary of
    // rows 127 and 128, a 256-row job with a second chunk added by another
    // LAUNCH, and rows that differ only in bit 7, which must not wait for
    // each other
    task overlap_pairs();
      job_t first;
      job_t second;
      job_t third;
      job_t marker;
      int   base;
      int   marker_packet;
      int   status_packet;
      int   gap [2];

      // Every offset between two 8-row jobs at the boundary
      for (int offset = -8; offset <= 8; offset++) begin
        base          = 124 + random_range(-4, 4);
        first         = make_job(FMT_BF16, FMT_BF16, 8, 1, base, 0, 0, 0, 0, 1'b1, 1'b0);
        first.chunks  = random_range(1, 2);
        first.a_base  = random_range(0, 200);
        first.drain   = random_percent(30);
        second        = make_job(FMT_BF16, FMT_BF16, 8, 1, base + offset, 0, 0, 0, COLUMNS, 1'b0, 1'b1);
        second.chunks = random_range(1, 2);
        second.a_base = random_range(0, 200);
        send_job(first);
        send_job(second);
        if (offset % 4 == 0) begin
          wait_idle();
        end
      end
      wait_idle();

      // Chains of three across the boundary, in FP8
      for (int j = 0; j < 4; j++) begin
        base          = 112 + 4 * j;
        first         = make_job(FMT_E4M3, FMT_E5M2, 16, 1 + j % 3, base, 1, 0, 1, 0, 1'b1, 1'b0);
        first.a_base  = random_range(0, 200);
        second        = make_job(FMT_E4M3, FMT_E5M2, 24, 2, base + 8, 1, 0, 1, COLUMNS, 1'b0, 1'b0);
        second.a_base = random_range(0, 200);
        third         = make_job(FMT_E4M3, FMT_E5M2, 32, 1, base - 4, 1, 0, 1, 0, 1'b0, 1'b1);
        third.a_base  = random_range(0, 200);
        send_job(first);
        send_job(second);
        send_job(third);
      end
      wait_idle();

      // All rows in one pass, then a second chunk from the other banks
      first  = make_job(FMT_BF16, FMT_BF16, LEVEL_ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0);
      second = make_job(FMT_E4M3, FMT_E5M2, LEVEL_ROWS, 1, 0, 1, 0, 1, COLUMNS, 1'b0, 1'b1);
      send_job(first);
      send_job(second);
      wait_idle();

      // Rows 124 to 131 follow rows 248 to 255 as soon as rows 16 to 23 do.
      // A drained marker and a STATUS bracket the two jobs.
      for (int k = 0; k < 2; k++) begin
        marker = make_job(FMT_BF16, FMT_BF16, 8, 1, 64, 0, 0, 0, 0, 1'b1, 1'b1);
        first  = make_job(FMT_BF16, FMT_BF16, 8, 2, 248, 0, 16, 0, 0, 1'b1, 1'b0);
        second = make_job(FMT_BF16, FMT_BF16, 8, 1, (k == 0) ? 124 : 16, 0, 48, 0, COLUMNS, 1'b1, 1'b0);
        send_job(marker);
        marker_packet = last_launch_packet;
        send_job(first);
        send_job(second);
        send_status();
        status_packet = last_status_packet;
        wait_idle();
        gap[k] = last_beat_cycle[status_packet] - last_beat_cycle[marker_packet];
      end
      $display("overlap: rows 124 to 131 after rows 248 to 255 end %0d cycles after the marker, rows 16 to 23 %0d",
               gap[0], gap[1]);
      if (gap[0] != gap[1]) begin
        fail($sformatf("overlap: rows 124 to 131 waited %0d cycles for rows 248 to 255", gap[0] - gap[1]));
      end

      readback(0, LEVEL_ROWS);
    endtask

    // =========================================================================
    // Result and status order
    // =========================================================================

    // Two drained jobs, STATUS, a third drained job and STATUS, sent back to
    // back with out_ready high. The idle cycles at the port are printed, since
    // only the spacing inside a drain pass is fixed.
    task drain_pacing(input logic [1:0] a_format, input logic [1:0] b_format,
                      input int first_chunks, input string name);
      job_t   first;
      job_t   second;
      job_t   third;
      shape_t shape [$];
      int     job_beats;
      int     gap;
      int     idle_inside;
      int     idle_between;
      int     idle_before_status;
      int     idle_after_status;
      int     span;

      first  = make_job(a_format, b_format, 8, first_chunks, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      second = make_job(a_format, b_format, 8, 1, 16, 0, 64, 0, 32, 1'b1, 1'b1);
      third  = make_job(a_format, b_format, 8, 1, 32, 0, 128, 0, 0, 1'b0, 1'b1);
      fill_a(0, 0, 8 * first_chunks, a_format, PROFILE_MIXED);
      fill_a(0, 64, 8, a_format, PROFILE_MIXED);
      fill_a(0, 128, 8, a_format, PROFILE_MIXED);
      fill_b(0, 0, first_chunks * COLUMNS, b_format, PROFILE_MIXED, 1'b0);
      fill_b(0, 32, COLUMNS, b_format, PROFILE_MIXED, 1'b0);

      start_capture();
      send_job(first);
      send_job(second);
      send_status();
      send_job(third);
      send_status();

      shape_rows(shape, 8);
      shape_rows(shape, 8);
      shape_status(shape, ERR_NONE);
      shape_rows(shape, 8);
      shape_status(shape, ERR_NONE);
      if (inject == "pacing") begin
        shape.delete(0);
      end
      check_shape(shape, 800, {"drain pacing ", name});
      if (port_beats.size() != 24 * COLUMNS + 2) begin
        return;
      end

      // Idle cycles at the port, by place in the stream
      job_beats          = 8 * COLUMNS;
      idle_inside        = 0;
      idle_between       = 0;
      idle_before_status = 0;
      idle_after_status  = 0;
      for (int k = 1; k < port_beats.size(); k++) begin
        gap = port_beats[k].cycle - port_beats[k - 1].cycle - 1;
        if (k == job_beats) begin
          idle_between += gap;
        end else if (k == 2 * job_beats || k == 3 * job_beats + 1) begin
          idle_before_status += gap;
        end else if (k == 2 * job_beats + 1) begin
          idle_after_status += gap;
        end else begin
          idle_inside += gap;
        end
      end
      span = port_beats[port_beats.size() - 1].cycle - port_beats[0].cycle + 1;
      $display("drain pacing %s: %0d beats in %0d cycles from the first result to the last STATUS",
               name, port_beats.size(), span);
      $display("drain pacing %s: idle cycles %0d between jobs 1 and 2, %0d before the STATUS beats, %0d after the first STATUS, %0d inside jobs",
               name, idle_between, idle_before_status, idle_after_status, idle_inside);
    endtask

    task test_order();
      job_t first;
      job_t second;
      job_t quiet;

      first  = make_job(FMT_BF16, FMT_BF16, 8, 2, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      second = make_job(FMT_E5M2, FMT_E5M2, 12, 1, 16, 1, 0, 1, 0, 1'b1, 1'b1);
      quiet  = make_job(FMT_BF16, FMT_BF16, 16, 3, 32, 0, 16, 0, 8, 1'b1, 1'b0);
      prepare(first, PROFILE_MIXED);
      prepare(second, PROFILE_MIXED);
      prepare(quiet, PROFILE_MIXED);
      out_ready_percent = 100;
      gap_percent       = 0;
      all_registers     = 1'b1;

      // Drain, STATUS, drain
      send_job(first);
      send_status();
      send_job(second);
      wait_idle();

      // An error code between two drains, then STATUS twice
      send_job(first);
      send_config(9, 32'd0);
      send_status();
      send_job(second);
      send_status();
      send_status();
      wait_idle();

      // STATUS around jobs that send nothing
      send_status();
      send_job(quiet);
      send_status();
      send_job(quiet);
      send_job(first);
      send_status();
      wait_idle();

      // The same under backpressure
      out_ready_percent = 35;
      for (int j = 0; j < 4; j++) begin
        send_job(first);
        send_status();
        send_job(second);
        if (j % 2 == 0) begin
          send_config(REG_ROWS, 32'd4);
        end
      end
      send_status();
      wait_idle();
      all_registers = 1'b0;

      // Drain pacing across jobs and STATUS
      out_ready_percent = 100;
      gap_percent       = 0;
      drain_pacing(FMT_BF16, FMT_BF16, 1, "bf16");
      drain_pacing(FMT_BF16, FMT_BF16, 2, "bf16 Kc 2");
      drain_pacing(FMT_E4M3, FMT_E5M2, 1, "fp8");

      if (LEVEL_ROWS > 128) begin
        drain_all_rows();
      end
    endtask

    // A drained job over every row is one drain pass. The job behind it, on
    // rows that it wrote long before, starts only after its last row.
    task drain_all_rows();
      job_t   full;
      job_t   next;
      shape_t shape [$];
      int     full_end;
      int     next_end;
      int     least;

      full = make_job(FMT_BF16, FMT_BF16, LEVEL_ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      next = make_job(FMT_E4M3, FMT_E5M2, 8, 2, 128, 1, 0, 1, 0, 1'b0, 1'b1);
      prepare(full, PROFILE_MIXED);
      prepare(next, PROFILE_MIXED);

      start_capture();
      send_job(full);
      send_job(next);
      send_status();
      shape_rows(shape, full.rows);
      shape_rows(shape, next.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 6 * LEVEL_ROWS * COLUMNS, $sformatf("drained job of %0d rows", LEVEL_ROWS));
      if (port_beats.size() != shape.size()) begin
        return;
      end

      // The next job's passes, its drain pass at one row every COLUMNS cycles
      full_end = port_beats[full.rows * COLUMNS - 1].cycle;
      next_end = port_beats[(full.rows + next.rows) * COLUMNS - 1].cycle;
      least    = next.rows * (next.chunks - 1) + 1 + (next.rows - 1) * COLUMNS;
      $display("drain of %0d rows: %0d beats in %0d cycles, the next job's last beat %0d cycles later, at least %0d",
               full.rows, full.rows * COLUMNS, full_end - port_beats[0].cycle + 1, next_end - full_end, least);
      if (next_end - full_end < least) begin
        fail($sformatf("drain of %0d rows: the next job ended %0d cycles after it, so it started before its last row",
                       full.rows, next_end - full_end));
      end
    endtask

    // =========================================================================
    // Stalls and backpressure
    // =========================================================================

    task test_stalls();
      job_t long_job;
      job_t waiting;
      job_t later;
      job_t job;
      int   start_cycle;

      out_ready_percent = 100;
      gap_percent       = 0;
      fill_a(0, 0, 128, FMT_BF16, PROFILE_MIXED);
      fill_a(1, 0, 128, FMT_BF16, PROFILE_MIXED);
      fill_b(0, 0, 16, FMT_BF16, PROFILE_MIXED, 1'b0);
      fill_b(1, 0, 16, FMT_BF16, PROFILE_MIXED, 1'b0);

      // A long drained job cannot finish while the egress is blocked, so the
      // queue stays full behind it
      long_job = make_job(FMT_BF16, FMT_BF16, 64, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      waiting  = make_job(FMT_BF16, FMT_BF16, 8, 2, 64, 1, 64, 1, 4, 1'b1, 1'b1);
      later    = make_job(FMT_BF16, FMT_BF16, 8, 1, 80, 0, 100, 1, 8, 1'b1, 1'b1);
      out_ready_percent = 0;
      send_job(long_job);
      send_job(waiting);
      queue_full       = 1'b1;
      queue_full_takes = 0;
      fork
        begin
          // Loads into the banks of both jobs wait, the later job must not enter
          send_load(OP_LOAD_B, 3, 1, 4, random_words(4, FMT_BF16));
          fill_a(0, 16, 32, FMT_BF16, PROFILE_MIXED);
          send_job(later);
        end
        begin
          host_wait(400);
          queue_full        = 1'b0;
          out_ready_percent = 60;
        end
      join
      wait_idle();

      // A load into a bank that no job uses goes ahead of a blocked job
      out_ready_percent = 0;
      send_job(long_job);
      send_job(make_job(FMT_BF16, FMT_BF16, 8, 1, 100, 0, 64, 0, 0, 1'b1, 1'b1));
      start_cycle = cycle;
      fill_a(1, 128, 64, FMT_BF16, PROFILE_MIXED);
      fill_b(1, 64, 16, FMT_BF16, PROFILE_MIXED, 1'b0);
      if (cycle - start_cycle > 300) begin
        fail("a load into an idle bank waited for a blocked job");
      end
      queue_full       = 1'b1;
      queue_full_takes = 0;
      fork
        repeat (5) begin
          send_status();
        end
        begin
          host_wait(200);
          $display("stalls: %0d STATUS taken into the ingress while the job queue was full", queue_full_takes);
          queue_full        = 1'b0;
          out_ready_percent = 100;
        end
      join
      wait_idle();

      // The FIFO filled to the brim, then random backpressure over many drains
      out_ready_percent = 0;
      send_job(make_job(FMT_BF16, FMT_BF16, 24, 1, 0, 1, 128, 1, 64, 1'b1, 1'b1));
      host_wait(300);
      out_ready_percent = 25;
      for (int j = 0; j < 10; j++) begin
        job        = random_job(FMT_BF16, FMT_BF16, 16, 2, 16);
        job.drain  = random_percent(80);
        job.a_base = random_range(0, 128 - job.rows * job.chunks);
        send_job(job);
        if (j % 3 == 0) begin
          send_status();
        end
      end
      wait_idle();
    endtask

    // =========================================================================
    // Errors and limits
    // =========================================================================

    task expect_status(input logic [3:0] code, input string what);
      send_status();
      if (last_status_code != code) begin
        fail($sformatf("bench model gives code %0d after %s, not %0d", last_status_code, what, code));
      end
    endtask

    task send_raw(input logic [127:0] beat, input int payload);
      send_beat(1'b1, beat);
      for (int j = 0; j < payload; j++) begin
        send_beat(1'b0, random_beat());
      end
    endtask

    task span_launch(input int index_one, input logic [31:0] value_one,
                     input int index_two, input logic [31:0] value_two,
                     input logic [3:0] code, input string what);
      send_config(index_one, value_one);
      send_config(index_two, value_two);
      send_launch();
      expect_status(code, what);
    endtask

    task test_errors();
      logic [127:0] beat;
      shape_t       shape [$];
      job_t         job;
      int           rows;

      out_ready_percent = 100;
      gap_percent       = 0;
      fill_a(0, 0, 256, FMT_BF16, PROFILE_MIXED);
      fill_b(0, 0, 16, FMT_BF16, PROFILE_MIXED, 1'b0);
      fill_b(0, 240, 16, FMT_BF16, PROFILE_MIXED, 1'b0);
      send_config(REG_FLAGS, 32'd3);
      expect_status(ERR_NONE, "loads");

      // Opcode
      send_raw(header(4'd0, 0), 0);
      expect_status(ERR_OPCODE, "opcode 0");
      send_raw(header(4'd6, 2), 2);
      expect_status(ERR_OPCODE, "opcode 6 with its payload");
      send_raw(header(4'd15, 0), 0);
      expect_status(ERR_OPCODE, "opcode 15");
      expect_status(ERR_NONE, "a cleared code");

      // Beat counts out of range
      beat        = header(OP_CONFIG, 1);
      beat[19:16] = REG_ROWS;
      beat[63:32] = 32'd16;
      send_raw(beat, 1);
      expect_status(ERR_LENGTH, "CONFIG with one payload beat");
      send_load_header(OP_LOAD_A, 0, 0, 0, 0);
      expect_status(ERR_LENGTH, "a load of no beats");
      send_load_header(OP_LOAD_B, 2, 0, 0, 129);
      for (int j = 0; j < 3; j++) begin
        send_beat(1'b0, random_beat());
      end
      expect_status(ERR_LENGTH, "a load of 129 beats");
      send_raw(header(OP_LAUNCH, 1), 1);
      expect_status(ERR_LENGTH, "LAUNCH with one payload beat");

      // Too few and too many payload beats
      send_load_header(OP_LOAD_A, 0, 0, 8, 4);
      send_beat(1'b0, random_beat());
      send_beat(1'b0, random_beat());
      expect_status(ERR_LENGTH, "a load two beats short");
      send_load_header(OP_LOAD_A, 0, 0, 20, 2);
      for (int j = 0; j < 4; j++) begin
        send_beat(1'b0, random_beat());
      end
      expect_status(ERR_LENGTH, "a load two beats long");
      send_config(REG_ACC_BASE, 32'd8);
      send_beat(1'b0, random_beat());
      expect_status(ERR_LENGTH, "a payload beat after CONFIG");

      // The words that arrived stay, the extra ones are dropped
      send_job(make_job(FMT_BF16, FMT_BF16, 24, 1, 0, 0, 4, 0, 0, 1'b1, 1'b1));
      expect_status(ERR_NONE, "a job over the short and long loads");

      // Register index
      send_config(7, 32'd1);
      expect_status(ERR_REGISTER, "register 7");
      send_config(15, 32'd1);
      expect_status(ERR_REGISTER, "register 15");

      // Formats
      send_config(REG_FORMAT, 32'h3);
      expect_status(ERR_FORMAT, "A format 3");
      send_config(REG_FORMAT, 32'hC);
      expect_status(ERR_FORMAT, "B format 3");
      send_config(REG_FORMAT, 32'h4);
      expect_status(ERR_FORMAT, "BF16 with E4M3");
      send_config(REG_FORMAT, 32'h2);
      expect_status(ERR_FORMAT, "E5M2 with BF16");
      send_config(REG_FORMAT, 32'h9);
      send_config(REG_FORMAT, 32'h6);
      expect_status(ERR_NONE, "both mixed FP8 pairs");
      send_config(REG_FORMAT, 32'h0);

      // Single fields at the largest legal value and one past it
      send_config(REG_ROWS, 32'd7);
      expect_status(ERR_ROWS, "M = 7");
      send_config(REG_ROWS, 32'(LEVEL_ROWS + 1));
      expect_status(ERR_ROWS, $sformatf("M = %0d", LEVEL_ROWS + 1));
      send_config(REG_ROWS, 32'(LEVEL_ROWS));
      send_config(REG_ROWS, 32'd8);
      expect_status(ERR_NONE, $sformatf("M = %0d and 8", LEVEL_ROWS));
      if (LEVEL_ROWS > 128) begin
        send_config(REG_ROWS, 32'h110);
        expect_status(ERR_ROWS, "ROWS 0x110, bit 8 read");
      end
      send_config(REG_CHUNKS, 32'd0);
      expect_status(ERR_CHUNKS, "Kc = 0");
      send_config(REG_CHUNKS, 32'd255);
      expect_status(ERR_NONE, "Kc = 255");
      send_config(REG_ACC_BASE, 32'd128);
      expect_status((LEVEL_ROWS > 128) ? ERR_NONE : ERR_ACC_BASE, "accumulator base 128");
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 1));
      expect_status(ERR_NONE, $sformatf("accumulator base %0d", LEVEL_ROWS - 1));

      // The first error sticks until STATUS
      send_config(REG_ROWS, 32'd0);
      send_config(REG_CHUNKS, 32'd0);
      send_config(12, 32'd0);
      expect_status(ERR_ROWS, "three errors in a row");

      // A dropped write holds its code, so the LAUNCH is refused. After the
      // STATUS the register is as it was, so this job has 16 rows.
      send_job(make_job(FMT_BF16, FMT_BF16, 16, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1));
      send_config(REG_ROWS, rows_past(200));
      send_launch();
      expect_status(ERR_ROWS, "a LAUNCH after a dropped ROWS");
      send_launch();
      expect_status(ERR_NONE, "a job after a dropped ROWS and STATUS");

      // Accumulator span, in both orders of writes
      send_job(make_job(FMT_BF16, FMT_BF16, 16, 1, LEVEL_ROWS - 16, 0, 0, 0, 0, 1'b1, 1'b1));
      expect_status(ERR_NONE, $sformatf("acc_base + M = %0d", LEVEL_ROWS));
      span_launch(REG_ROWS, 32'd16, REG_ACC_BASE, 32'(LEVEL_ROWS - 15), ERR_ACC_SPAN,
                  $sformatf("acc_base + M = %0d", LEVEL_ROWS + 1));
      span_launch(REG_ACC_BASE, 32'(LEVEL_ROWS - 15), REG_ROWS, 32'd16, ERR_ACC_SPAN,
                  $sformatf("acc_base + M = %0d, other order", LEVEL_ROWS + 1));
      send_config(REG_ROWS, 32'(LEVEL_ROWS));
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 28));
      send_config(REG_ROWS, 32'd28);
      send_launch();
      expect_status(ERR_NONE, "a legal span reached through an illegal one");
      send_config(REG_ACC_BASE, 32'd0);

      // A span
      send_job(make_job(FMT_BF16, FMT_BF16, 8, 4, 0, 0, 224, 0, 0, 1'b1, 1'b1));
      expect_status(ERR_NONE, "a_base + M * Kc = 256");
      span_launch(REG_CHUNKS, 32'd4, REG_A_SOURCE, 32'h0000_E100, ERR_A_SPAN, "a_base + M * Kc = 257");
      span_launch(REG_A_SOURCE, 32'h0000_E100, REG_CHUNKS, 32'd4, ERR_A_SPAN, "a_base + M * Kc = 257, other order");
      send_config(REG_CHUNKS, 32'd32);
      send_config(REG_A_SOURCE, 32'h0000_0000);
      send_launch();
      expect_status(ERR_NONE, "M * Kc = 256 from base 0");
      send_config(REG_A_SOURCE, 32'h0000_F000);
      send_config(REG_CHUNKS, 32'd2);
      send_launch();
      expect_status(ERR_NONE, "a legal A span reached through an illegal one");

      // B span
      send_job(make_job(FMT_BF16, FMT_BF16, 8, 4, 0, 0, 0, 0, 256 - 4 * COLUMNS, 1'b1, 1'b1));
      expect_status(ERR_NONE, "b_base + Kc * COLUMNS = 256");
      span_launch(REG_CHUNKS, 32'd4, REG_B_SOURCE, {16'd0, 8'(257 - 4 * COLUMNS), 8'd0},
                  ERR_B_SPAN, "b_base + Kc * COLUMNS = 257");
      span_launch(REG_B_SOURCE, {16'd0, 8'(257 - 4 * COLUMNS), 8'd0}, REG_CHUNKS, 32'd4,
                  ERR_B_SPAN, "b_base + Kc * COLUMNS = 257, other order");
      send_config(REG_CHUNKS, 32'd3);
      send_launch();
      expect_status(ERR_NONE, "a legal B span reached through an illegal one");

      // The first failing span is the one reported
      send_config(REG_B_SOURCE, 32'h0000_FF00);
      send_config(REG_A_SOURCE, 32'h0000_FF00);
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 1));
      send_launch();
      expect_status(ERR_ACC_SPAN, "every span broken");
      send_config(REG_ACC_BASE, 32'd0);
      send_launch();
      expect_status(ERR_A_SPAN, "A and B spans broken");
      send_config(REG_A_SOURCE, 32'h0000_0000);
      send_launch();
      expect_status(ERR_B_SPAN, "B span broken");
      send_config(REG_B_SOURCE, 32'h0000_0000);

      // Load span: nothing of a failing load is written
      send_load_header(OP_LOAD_A, 0, 0, 1, 128);
      for (int j = 0; j < 4; j++) begin
        send_beat(1'b0, random_beat());
      end
      expect_status(ERR_LOAD_SPAN, "start + 2n = 257");
      send_load_header(OP_LOAD_B, 1, 0, 200, 29);
      for (int j = 0; j < 2; j++) begin
        send_beat(1'b0, random_beat());
      end
      expect_status(ERR_LOAD_SPAN, "LOAD_B with start + 2n = 258");
      send_job(make_job(FMT_BF16, FMT_BF16, 16, 1, 16, 0, 0, 0, 0, 1'b1, 1'b1));
      send_job(make_job(FMT_BF16, FMT_BF16, 8, 4, 32, 0, 200, 0, 240, 1'b1, 1'b1));
      expect_status(ERR_NONE, "jobs over the words of the failing loads");
      send_load(OP_LOAD_B, 1, 0, 254, random_words(2, FMT_BF16));
      send_load(OP_LOAD_A, 0, 0, 128, random_words(128, FMT_BF16));
      expect_status(ERR_NONE, "loads ending at word 255");
      send_job(make_job(FMT_BF16, FMT_BF16, 8, 4, 32, 0, 224, 0, 240, 1'b1, 1'b1));
      expect_status(ERR_NONE, "a job over the ends of the banks");

      // Dropped ROWS and CHUNKS first after reset. The LAUNCH is refused,
      // and after the STATUS the job must run on the reset values, 8 rows
      // and one pass.
      wait_idle();
      fill_a(1, 64, 8, FMT_BF16, PROFILE_MIXED);
      fill_b(1, 20, COLUMNS, FMT_BF16, PROFILE_MIXED, 1'b0);
      sync();
      pulse_reset(1);
      wait_released();
      start_capture();
      send_config(REG_ROWS, 32'd4);
      send_config(REG_CHUNKS, 32'd0);
      send_config(REG_ACC_BASE, 32'd40);
      send_config(REG_A_SOURCE, 32'h0000_4001);
      send_config(REG_B_SOURCE, 32'h0000_1401);
      send_config(REG_FLAGS, 32'd3);
      send_launch();
      send_status();
      send_launch();
      send_status();
      rows = (inject == "config") ? 4 : 8;
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ROWS);
      shape_rows(shape, rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 400, "LAUNCH after a dropped ROWS and CHUNKS from reset");

      // LAUNCH with every register at its reset value. Nothing drains, but
      // the STATUS must come back.
      pulse_reset(1);
      wait_released();
      start_capture();
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, ERR_NONE);
      check_shape(shape, 200, "LAUNCH with no CONFIG after reset");
      readback(0, 8);

      // Dropped ROWS and CHUNKS after a job of 24 rows and 3 passes
      job = make_job(FMT_BF16, FMT_BF16, 24, 3, 64, 0, 100, 0, 40, 1'b1, 1'b0);
      prepare(job, PROFILE_MIXED);
      send_job(job);
      start_capture();
      send_config(REG_FLAGS, 32'd2);
      send_config(REG_ROWS, rows_past(200));
      send_config(REG_CHUNKS, 32'd0);
      send_launch();
      send_status();
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ROWS);
      shape_rows(shape, 24);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 800, "LAUNCH after a dropped ROWS and CHUNKS following M = 24, Kc = 3");
    endtask

    // =========================================================================
    // Reset
    // =========================================================================

    // One cycle of reset while a pass issues its rows. Each accumulator row
    // then holds its old value or the pass's sum. Rows issue in order and
    // every register leaves the pipeline on the same edge, so the rows with
    // the sum come first and are the same rows in all columns.
    task reset_in_pass();
      localparam int ROWS = 64;

      job_t        job;
      logic [31:0] kept_value  [ROWS][TILE_COLUMNS];
      logic [31:0] taken_value [ROWS][TILE_COLUMNS];
      logic [63:0] b_word;
      logic [31:0] value;
      int          taken;
      int          kept;
      int          rows_taken;
      bit          row_kept;
      int          limit;
      int          launch_cycle;
      int          reset_cycle;
      int          written_limit;

      out_ready_percent = 100;
      gap_percent       = 0;

      // Known accumulators
      job = make_job(FMT_BF16, FMT_BF16, ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0);
      prepare(job, PROFILE_PLAIN);
      send_job(job);
      sync();
      for (int r = 0; r < ROWS; r++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          if (!acc_known[r][column]) begin
            fail($sformatf("reset in a pass: accumulator row %0d column %0d unknown before the pass", r, column));
          end
          kept_value[r][column] = acc_image[r][column];
        end
      end

      // The pass, cut by one cycle of reset while its rows issue
      job.clear = 1'b0;
      send_job(job);
      launch_cycle = cycle;
      for (int r = 0; r < ROWS; r++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          taken_value[r][column] = acc_image[r][column];
        end
      end
      host_wait(40);
      reset_cycle = cycle + 1;
      pulse_reset(1);
      wait_released();

      // Read back, and add the zero A words to both candidates as the tile does
      start_capture();
      readback(0, ROWS);
      limit = cycle + 40 * ROWS;
      while (port_beats.size() < ROWS * COLUMNS && cycle < limit) begin
        @(negedge bus.clk);
      end
      port_capture = 1'b0;
      if (port_beats.size() < ROWS * COLUMNS) begin
        fail($sformatf("reset in a pass: %0d of %0d readback beats left", port_beats.size(), ROWS * COLUMNS));
        return;
      end

      // The fault takes row 2's two candidates for each other and moves one
      // kept value of row 40 by one unit in the last place
      if (inject == "reset_pass") begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          value                  = kept_value[2][column];
          kept_value[2][column]  = taken_value[2][column];
          taken_value[2][column] = value;
        end
        kept_value[40][0] += 32'd1;
      end

      // Old value or sum, in every column alike, sums first
      rows_taken = 0;
      row_kept   = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        taken = 0;
        kept  = 0;
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          b_word = b_image[column / COLUMNS][1][column % COLUMNS];
          kept_value[r][column]  = mxu_tb_reference::column(kept_value[r][column], 1'b0, '0, b_word,
                                                            FMT_BF16, FMT_BF16);
          taken_value[r][column] = mxu_tb_reference::column(taken_value[r][column], 1'b0, '0, b_word,
                                                            FMT_BF16, FMT_BF16);
          value = port_beats[r * COLUMNS + column / 4].data[32 * (column % 4) +: 32];
          if (value === taken_value[r][column] && value !== kept_value[r][column]) begin
            taken++;
          end else if (value === kept_value[r][column] && value !== taken_value[r][column]) begin
            kept++;
          end else if (value !== kept_value[r][column]) begin
            fail($sformatf("reset in a pass: row %0d column %0d is %h, expected %h kept or %h with the pass",
                           r, column, value, kept_value[r][column], taken_value[r][column]));
          end
        end
        if (taken > 0 && kept > 0) begin
          fail($sformatf("reset in a pass: row %0d took the pass in %0d columns and kept its value in %0d",
                         r, taken, kept));
        end
        if (taken > 0 && row_kept) begin
          fail($sformatf("reset in a pass: row %0d took the pass after an earlier row had not", r));
        end
        row_kept   |= kept > 0;
        rows_taken += int'(taken > 0);
      end

      // Row r reaches the partition pins no earlier than the cycle that ends
      // 2 + B_LOAD_CYCLES + r edges after the LAUNCH is taken, its write
      // follows 11 edges later, and reset acts two edges after rst_n is
      // sampled low. More rows with the sum were written after the reset.
      written_limit = reset_cycle - launch_cycle - B_LOAD_CYCLES - 10;
      $display("reset in a pass: %0d of %0d rows took the pass, at most %0d could", rows_taken, ROWS,
               written_limit);
      if (rows_taken == 0 || rows_taken == ROWS) begin
        fail("reset in a pass: the reset missed the pass");
      end
      if (rows_taken > written_limit) begin
        fail($sformatf("reset in a pass: %0d rows took the pass, so rows were written after reset", rows_taken));
      end
    endtask

    task test_reset();
      job_t   job;
      words_t words;
      int     taken;

      out_ready_percent = 100;
      gap_percent       = 0;

      // Banks and accumulators kept over an idle reset, and a header offered
      // while rst_n is low taken in the first ready cycle
      job = make_job(FMT_BF16, FMT_BF16, 8, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0);
      prepare(job, PROFILE_MIXED);
      send_job(job);
      sync();

      // Registers and error code away from their reset values
      send_job(make_job(FMT_E4M3, FMT_E5M2, 24, 3, 40, 1, 17, 1, 9, 1'b1, 1'b0));
      send_config(REG_A_SOURCE, 32'h0000_3F01);
      send_config(REG_FLAGS, 32'd1);
      send_config(11, 32'd0);
      host_wait(20);
      taken = first_cycle_takes;
      fork
        pulse_reset(2);
        begin
          host_wait(1);
          send_config(REG_FLAGS, 32'd2);
        end
      join
      if (first_cycle_takes != taken + 1) begin
        fail("a header offered through reset was not taken in the first ready cycle");
      end
      send_launch();
      expect_status(ERR_NONE, "a reset");
      wait_idle();

      // Reset inside a LOAD_A, with the sender going on. Payload words look like
      // headers, so that a decoder that resumes mid-packet emits stray beats.
      send_config(REG_FLAGS, 32'd2);
      for (int i = 0; i < 128; i++) begin
        case (i % 6)
          0:       words.push_back(64'h0000_0005);
          2:       words.push_back(64'h0000_0002_0006_0001);
          4:       words.push_back(64'h0000_0004);
          default: words.push_back(random_bits64());
        endcase
      end
      fork
        send_load(OP_LOAD_A, 0, 1, 0, words);
        begin
          wait_in_beats(21);
          pulse_reset(3);
        end
      join
      expect_status(ERR_NONE, "the payload after a reset");
      job = random_job(FMT_E5M2, FMT_E4M3, 16, 2, BANK_WORDS);
      job.clear = 1'b1;
      job.drain = 1'b1;
      prepare(job, PROFILE_MIXED);
      send_job(job);
      wait_idle();

      // One cycle of reset in the middle of a drain, then a job that fills the FIFO
      job = make_job(FMT_BF16, FMT_BF16, 32, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);
      wait_out_beats(22);
      pulse_reset(1);
      wait_released();
      job = make_job(FMT_BF16, FMT_BF16, 24, 2, 64, 0, 32, 0, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      out_ready_percent = 0;
      send_job(job);
      host_wait(300);
      out_ready_percent = 100;
      wait_idle();

      // Several cycles of reset while a beat is held
      job = make_job(FMT_E4M3, FMT_E4M3, 32, 1, 8, 1, 0, 1, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);
      wait_out_beats(9);
      out_ready_percent = 0;
      host_wait(12);
      pulse_reset(5);
      out_ready_percent = 70;
      wait_released();
      send_job(job);
      send_status();
      wait_idle();

      // Reset in mid-traffic, while a load waits for a blocked job
      out_ready_percent = 0;
      send_job(make_job(FMT_E4M3, FMT_E4M3, 32, 1, 8, 1, 0, 1, 0, 1'b1, 1'b1));
      fork
        fill_a(1, 0, 64, FMT_E4M3, PROFILE_MIXED);
        begin
          host_wait(150);
          pulse_reset(1);
          out_ready_percent = 100;
        end
      join
      wait_released();
      sync();

      // Reset at a random point of random traffic
      out_ready_percent = 60;
      gap_percent       = 5;
      fill_banks();
      sync();
      for (int round = 0; round < 3; round++) begin
        fork
          for (int j = 0; j < 10; j++) begin
            random_packet();
          end
          begin
            host_wait(random_range(40, 400));
            pulse_reset(random_range(1, 4));
          end
        join
        sync();
      end

      reset_in_pass();

      // A fresh job reads what it loads after all of it
      out_ready_percent = 100;
      gap_percent       = 0;
      job = random_job(FMT_BF16, FMT_BF16, 16, 2, BANK_WORDS);
      job.drain = 1'b1;
      job.clear = 1'b1;
      prepare(job, PROFILE_MIXED);
      send_job(job);
    endtask

    // =========================================================================
    // Sustained workload
    // =========================================================================

    // The window from the first row issued to the last is read from the ports.
    // A drained marker job runs just before the workload and a STATUS just
    // after it. The next job starts in the cycle after the marker's last row
    // and the STATUS in the cycle after the last job's last row, so the cycles
    // between the marker's last beat and the STATUS beat are the window plus a
    // fixed pipeline difference. That difference is measured first by the
    // same marker and STATUS around one job of a known row count. Both
    // transitions are alike in the two runs, so a hold on them cancels too.
    task run_workload(input logic [1:0] a_format, input logic [1:0] b_format,
                      input string name);
      job_t   marker;
      job_t   probe;
      job_t   job;
      int     marker_packet;
      int     status_packet;
      int     offset;
      int     window;
      int     rows;
      longint macs;
      int     bank;
      int     job_rows;
      int     job_chunks;

      marker = make_job(FMT_BF16, FMT_BF16, 16, 2, LEVEL_ROWS - 16, 1, 0, 1, 0, 1'b1, 1'b1);
      probe  = make_job(a_format, b_format, 64, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0);

      // Pipeline difference
      prepare(marker, PROFILE_PLAIN);
      prepare(probe, PROFILE_PLAIN);
      send_job(marker);
      marker_packet = last_launch_packet;
      send_job(probe);
      send_status();
      status_packet = last_status_packet;
      wait_idle();
      offset = last_beat_cycle[status_packet] - last_beat_cycle[marker_packet] - probe.rows;

      // Eight pairs of jobs, each job on half the level's rows and every A word
      job_rows   = LEVEL_ROWS / 2;
      job_chunks = BANK_WORDS / job_rows;
      rows       = 0;
      macs       = 0;
      for (int pair = 0; pair < 8; pair++) begin
        bank = pair % 2;
        fill_a(bank, 0, 256, a_format, PROFILE_PLAIN);
        fill_b(bank, 0, 8 * COLUMNS, b_format, PROFILE_PLAIN, 1'b0);
        if (pair == 0) begin
          send_job(marker);
          marker_packet = last_launch_packet;
        end
        for (int half = 0; half < 2; half++) begin
          job = make_job(a_format, b_format, job_rows, job_chunks, job_rows * half, bank, 0,
                         bank, job_chunks * COLUMNS * half, pair == 0 || random_percent(30), 1'b0);
          send_job(job);
          rows += job.rows * job.chunks;
          macs += longint'(job.rows * job.chunks) * TILE_COLUMNS * ((a_format == FMT_BF16) ? 4 : 8);
        end
      end
      send_status();
      status_packet = last_status_packet;
      wait_idle();
      window = last_beat_cycle[status_packet] - last_beat_cycle[marker_packet] - offset;
      $display("workload %s: %0d multiply-adds in %0d cycles from the first row to the last",
               name, macs, window);
      $display("FIGURE %s_macs_per_cycle %0.4f", name, real'(macs) / real'(window));

      // Every job was queued long before its turn, so each must start in the
      // cycle after the last row of the one before
      if (window != rows) begin
        fail($sformatf("workload %s: %0d rows took %0d cycles", name, rows, window));
      end

      // Every accumulator after the workload
      send_job(make_job(a_format, b_format, LEVEL_ROWS, 1, 0, bank, 0, bank, 0, 1'b0, 1'b1));
      wait_idle();
    endtask

    task test_workload();
      out_ready_percent = 100;
      gap_percent       = 0;
      all_registers     = 1'b1;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      run_workload(FMT_BF16, FMT_BF16, "bf16");
      run_workload(FMT_E4M3, FMT_E5M2, "fp8");
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      $display("FIGURE columns %0d", COLUMNS);
    endtask

    // =========================================================================
    // Random traffic
    // =========================================================================

    task bad_packet();
      logic [127:0] beat;
      logic [3:0]   opcode;
      int           index;
      int           value;
      int           start;
      int           count;

      case (random_range(0, 10))
        0: begin
          opcode = 4'(random_range(6, 15));
          count  = random_range(0, 3);
          send_raw(header(opcode, count), random_range(0, 2));
        end
        1: begin
          index = random_range(7, 15);
          send_config(index, random_next());
        end
        2: begin
          send_config(REG_FORMAT, random_percent(50) ? 32'h4 : 32'h3);
        end
        3: begin
          send_config(REG_ROWS, 32'(random_percent(50) ? random_range(0, 7) : random_range(129, 255)));
        end
        4: begin
          send_config(REG_CHUNKS, 32'd0);
        end
        5: begin
          send_config(REG_ACC_BASE, 32'(random_range(128, 255)));
        end
        6: begin
          opcode = random_percent(50) ? OP_LOAD_A : OP_LOAD_B;
          index  = random_range(0, 3);
          start  = random_range(200, 255);
          count  = random_range(29, 128);
          send_load_header(opcode, index, random_range(0, 1), start, count);
          send_beat(1'b0, random_beat());
        end
        7: begin
          send_config(REG_ACC_BASE, 32'(random_range(100, 127)));
          send_config(REG_ROWS, 32'(random_range(30, 128)));
          send_launch();
        end
        8: begin
          value = random_range(200, 255);
          send_config(REG_A_SOURCE, {16'd0, 8'(value), 7'd0, 1'(random_next())});
          send_launch();
        end
        9: begin
          index        = random_range(0, REGISTER_COUNT - 1);
          value        = job_register[index];
          value[31:16] = 16'(random_range(1, 65535));
          send_config(index, value);
        end
        default: begin
          beat        = header(OP_LOAD_A, 4);
          beat[31:24] = 8'(random_range(0, 200));
          send_raw(beat, random_range(1, 3));
        end
      endcase
    endtask

    task random_packet();
      job_t   job;
      words_t words;
      int     pair;
      int     bank;
      int     start;
      int     count;
      int     roll;

      roll = random_range(0, 99);
      pair = random_range(0, 4);
      bank = random_range(0, 1);
      if (roll < 12) begin
        start = random_range(0, 255);
        fill_a(bank, start, random_range(2, 24), FORMAT_PAIRS[pair][0], PROFILE_MIXED);
      end else if (roll < 22) begin
        start = random_range(0, 31) * 2;
        count = random_range(1, 8) * 2;
        words = random_words(count, FORMAT_PAIRS[pair][1]);
        send_load(OP_LOAD_B, random_range(0, 3), bank, start, words);
      end else if (roll < 66) begin
        job       = random_job(FORMAT_PAIRS[pair][0], FORMAT_PAIRS[pair][1], 24, 3, 64);
        job.drain = random_percent(65);
        send_job(job);
      end else if (roll < 76) begin
        send_status();
      end else if (roll < 91) begin
        if (roll < 86) begin
          bad_packet();
        end else begin
          send_beat(1'b0, random_beat());
        end
        // Most errors are read back at once, so that later jobs are not all refused
        if (random_percent(60)) begin
          send_status();
        end
      end else begin
        send_config(REG_FLAGS, 32'(random_range(0, 3)));
      end
    endtask

    task test_random();
      int reset_at;

      gap_percent       = 10;
      out_ready_percent = 100;
      fill_banks();
      reset_at = random_range(20, 140);
      for (int j = 0; j < 160; j++) begin
        if (j % 20 == 0) begin
          out_ready_percent = random_range(30, 100);
        end
        if (j == reset_at) begin
          fork
            random_packet();
            begin
              host_wait(random_range(0, 30));
              pulse_reset(random_range(1, 3));
            end
          join
        end else begin
          random_packet();
        end
      end
      sync();
    endtask

    // =========================================================================
    // Refused LAUNCH
    // =========================================================================

    // The router is reset alone in the middle of a LOAD_A and sends the
    // packet again from its header, so the tile sees a load cut short
    task refused_cut_load();
      job_t   job;
      words_t words;
      shape_t shape [$];

      all_registers = 1'b1;
      job = make_job(FMT_BF16, FMT_BF16, 16, 2, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      fill_b(job.b_bank, job.b_base, job.chunks * COLUMNS, job.b_format, PROFILE_MIXED, 1'b0);
      words = random_words(job.rows * job.chunks, job.a_format);

      // Six of sixteen payload beats, the router idle, then the whole packet
      start_capture();
      send_load_header(OP_LOAD_A, 0, job.a_bank, job.a_base, words.size() / 2);
      for (int j = 0; j < 6; j++) begin
        send_beat(1'b0, {words[2*j + 1], words[2*j]});
      end
      host_wait(30);
      send_load(OP_LOAD_A, 0, job.a_bank, job.a_base, words);
      send_job(job);
      shape_status(shape, CODE_REFUSED);
      check_shape(shape, 400, "drained LAUNCH after a resent LOAD_A");

      // The STATUS reports the cut load, and the LAUNCH after it runs on the reload
      start_capture();
      send_status();
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, ERR_LENGTH);
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 800, "LAUNCH after the STATUS that reported the cut load");
      all_registers = 1'b0;

      // A LAUNCH header that cuts a load short records LENGTH itself
      start_capture();
      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
      send_beat(1'b0, random_beat());
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 300, "LAUNCH header cutting a load short");

      // With a code already held, the STATUS reports the older code
      start_capture();
      send_config(9, 32'd0);
      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
      send_beat(1'b0, random_beat());
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_REGISTER);
      check_shape(shape, 300, "LAUNCH header cutting a load short with REGISTER held");
    endtask

    // Each dropped CONFIG refuses every LAUNCH up to the STATUS, and neither
    // the drop nor the refusals change a register
    task refused_dropped_config();
      job_t        job;
      shape_t      shape [$];
      int          index [6] = '{REG_ROWS, REG_CHUNKS, REG_FORMAT, REG_FORMAT, REG_ACC_BASE, 9};
      logic [31:0] value [6] = '{32'd200, 32'd0, 32'h3, 32'h4, 32'd200, 32'd1};
      logic [3:0]  code [6]  = '{ERR_ROWS, ERR_CHUNKS, ERR_FORMAT, ERR_FORMAT, ERR_ACC_BASE, ERR_REGISTER};

      // The derivative drops no ACC_BASE value, and reads bit 8 of ROWS
      if (LEVEL_ROWS > 128) begin
        value[0] = rows_past(200);
        index[4] = REG_ROWS;
        value[4] = 32'h110;
        code[4]  = ERR_ROWS;
      end

      job = make_job(FMT_E4M3, FMT_E5M2, 16, 2, 16, 1, 0, 1, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);

      start_capture();
      foreach (index[k]) begin
        send_config(index[k], value[k]);
        send_launch();
        send_launch();
        send_status();
        shape_status(shape, CODE_REFUSED);
        shape_status(shape, CODE_REFUSED);
        shape_status(shape, code[k]);
      end
      send_launch();
      send_status();
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 1200, "LAUNCH after a dropped CONFIG");
    endtask

    // A failing span refuses the LAUNCH and records its code only when none
    // is held, and the refusal leaves the registers as they were
    task refused_span();
      job_t   job;
      shape_t shape [$];

      job = make_job(FMT_BF16, FMT_BF16, 16, 2, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);

      start_capture();

      // Accumulator span, alone, again on the same registers, and behind a held code
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 8));
      send_launch();
      send_status();
      send_launch();
      send_status();
      send_config(9, 32'd0);
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ACC_SPAN);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ACC_SPAN);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_REGISTER);
      send_config(REG_ACC_BASE, 32'd0);

      // A span
      send_config(REG_A_SOURCE, {16'd0, 8'd230, 8'd0});
      send_launch();
      send_status();
      send_config(REG_FORMAT, 32'h3);
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_A_SPAN);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_FORMAT);
      send_config(REG_A_SOURCE, 32'd0);

      // B span
      send_config(REG_B_SOURCE, {16'd0, 8'd250, 8'd0});
      send_launch();
      send_status();
      send_config(REG_CHUNKS, 32'd0);
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_B_SPAN);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_CHUNKS);

      // Every span broken reports the accumulator span
      send_config(REG_A_SOURCE, {16'd0, 8'd250, 8'd0});
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 1));
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ACC_SPAN);

      // A header that cuts a load short records LENGTH before its span is checked
      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
      send_beat(1'b0, random_beat());
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);

      // The job as it stood
      send_config(REG_ACC_BASE, 32'd0);
      send_config(REG_A_SOURCE, 32'd0);
      send_config(REG_B_SOURCE, 32'd0);
      send_launch();
      send_status();
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 1200, "LAUNCH failing its span check");
    endtask

    // Two accumulating jobs, the first one's A load cut short. The beats
    // tell the host which job ran.
    task refused_accumulate();
      job_t   base;
      job_t   first;
      job_t   second;
      shape_t shape [$];

      base   = make_job(FMT_BF16, FMT_BF16, 16, 1, 32, 1, 0, 1, 0, 1'b1, 1'b0);
      first  = make_job(FMT_BF16, FMT_BF16, 16, 2, 32, 0, 0, 0, 0, 1'b0, 1'b1);
      second = make_job(FMT_BF16, FMT_BF16, 16, 1, 32, 0, 64, 0, 8, 1'b0, 1'b1);
      prepare(base, PROFILE_MIXED);
      send_job(base);
      fill_b(first.b_bank, first.b_base, first.chunks * COLUMNS, first.b_format, PROFILE_MIXED, 1'b0);
      prepare(second, PROFILE_MIXED);

      // No STATUS between the jobs: both are refused
      start_capture();
      send_load_header(OP_LOAD_A, 0, first.a_bank, first.a_base, 16);
      for (int j = 0; j < 8; j++) begin
        send_beat(1'b0, random_beat());
      end
      send_job(first);
      send_job(second);
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 400, "two accumulating jobs behind a cut load");

      // STATUS after the first LAUNCH: only the second job runs, on the base rows
      start_capture();
      send_load_header(OP_LOAD_A, 0, first.a_bank, first.a_base, 16);
      for (int j = 0; j < 8; j++) begin
        send_beat(1'b0, random_beat());
      end
      send_job(first);
      send_status();
      send_job(second);
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      shape_rows(shape, second.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 800, "two accumulating jobs with STATUS between them");

      // Whole load, then both jobs
      start_capture();
      fill_a(first.a_bank, first.a_base, first.rows * first.chunks, first.a_format, PROFILE_MIXED);
      send_job(first);
      send_job(second);
      send_status();
      shape.delete();
      shape_rows(shape, first.rows);
      shape_rows(shape, second.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 1200, "two accumulating jobs after the whole load");
    endtask

    // Without a STATUS the LAUNCH after a dropped CONFIG is refused. With a
    // STATUS between them, the LAUNCH in the next beat runs the stale job.
    task refused_stale_job();
      job_t   job;
      shape_t shape [$];

      job = make_job(FMT_BF16, FMT_BF16, 24, 1, 64, 1, 32, 1, 16, 1'b1, 1'b1);
      prepare(job, PROFILE_MIXED);
      send_job(job);

      start_capture();
      send_config(REG_ROWS, rows_past(200));
      send_launch();
      send_status();
      send_config(REG_ROWS, rows_past(200));
      send_status();
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ROWS);
      shape_status(shape, ERR_ROWS);
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 800, "LAUNCH in the beat after the STATUS that cleared ROWS");
    endtask

    // A LAUNCH with payload beats enters nothing, records LENGTH when no code
    // is held, and its payload is discarded even where it looks like a header
    task refused_malformed();
      logic [127:0] beat;
      shape_t       shape [$];

      beat = header(OP_LAUNCH, 0);
      start_capture();
      send_beat(1'b1, header(OP_LAUNCH, 1));
      send_beat(1'b0, beat);
      send_status();
      send_config(9, 32'd0);
      send_beat(1'b1, header(OP_LAUNCH, 3));
      for (int j = 0; j < 3; j++) begin
        send_beat(1'b0, beat);
      end
      send_status();
      send_beat(1'b1, header(OP_LAUNCH, 2));
      send_beat(1'b0, beat);
      send_beat(1'b0, header(OP_STATUS, 0));
      send_launch();
      send_status();
      shape_status(shape, ERR_LENGTH);
      shape_status(shape, ERR_REGISTER);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 400, "LAUNCH with payload beats");
    endtask

    // Jobs queued before the error run. The refused LAUNCH waits for a free
    // entry like a STATUS.
    task refused_queued();
      job_t   long_job;
      job_t   waiting;
      shape_t shape [$];

      long_job = make_job(FMT_BF16, FMT_BF16, 64, 1, 0, 0, 0, 0, 0, 1'b1, 1'b1);
      waiting  = make_job(FMT_E5M2, FMT_E4M3, 8, 2, 64, 1, 64, 1, 4, 1'b1, 1'b1);
      prepare(long_job, PROFILE_MIXED);
      prepare(waiting, PROFILE_MIXED);

      start_capture();
      out_ready_percent = 0;
      send_job(long_job);
      send_job(waiting);
      queue_full       = 1'b1;
      queue_full_takes = 0;
      send_config(REG_ROWS, rows_past(250));
      fork
        begin
          repeat (3) begin
            send_launch();
          end
          send_status();
        end
        begin
          host_wait(400);
          queue_full        = 1'b0;
          out_ready_percent = 100;
        end
      join
      shape_rows(shape, long_job.rows);
      shape_rows(shape, waiting.rows);
      repeat (3) begin
        shape_status(shape, CODE_REFUSED);
      end
      shape_status(shape, ERR_ROWS);
      check_shape(shape, 1200, "LAUNCH refused behind queued jobs");

      // The LAUNCH after the STATUS runs
      start_capture();
      send_launch();
      send_status();
      shape.delete();
      shape_rows(shape, waiting.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, "LAUNCH after the STATUS that cleared ROWS");
    endtask

    // REFUSED beats between drained jobs under backpressure
    task refused_order();
      job_t   first;
      job_t   second;
      shape_t shape [$];

      first  = make_job(FMT_E4M3, FMT_E4M3, 8, 2, 0, 1, 0, 1, 0, 1'b1, 1'b1);
      second = make_job(FMT_E5M2, FMT_E5M2, 12, 1, 16, 0, 0, 0, 0, 1'b1, 1'b1);
      prepare(first, PROFILE_MIXED);
      prepare(second, PROFILE_MIXED);

      start_capture();
      out_ready_percent = 35;
      send_job(first);
      send_config(REG_CHUNKS, 32'd0);
      send_launch();
      send_status();
      send_job(second);
      send_config(REG_ACC_BASE, 32'(LEVEL_ROWS - 8));
      send_launch();
      send_launch();
      send_status();
      send_config(REG_ACC_BASE, 32'd16);
      send_launch();
      send_status();
      shape_rows(shape, first.rows);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_CHUNKS);
      shape_rows(shape, second.rows);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_ACC_SPAN);
      shape_rows(shape, second.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 3000, "REFUSED beats between drained jobs");
    endtask

    // +phase=NAME runs one phase alone
    task test_refused();
      string phases [9] = '{"cut_load", "dropped_config", "span", "accumulate", "stale_job",
                            "malformed", "queued", "order", "random"};
      string only;
      bit    found;

      if (!$value$plusargs("phase=%s", only)) begin
        only = "";
      end
      found = only == "";
      foreach (phases[k]) begin
        if (only != "" && only != phases[k]) begin
          continue;
        end
        found             = 1'b1;
        out_ready_percent = 100;
        gap_percent       = 0;
        all_registers     = 1'b0;
        $display("[cycle %0d] refused: phase %s", cycle, phases[k]);
        case (phases[k])
          "cut_load":       refused_cut_load();
          "dropped_config": refused_dropped_config();
          "span":           refused_span();
          "accumulate":     refused_accumulate();
          "stale_job":      refused_stale_job();
          "malformed":      refused_malformed();
          "queued":         refused_queued();
          "order":          refused_order();
          default:          test_random();
        endcase
        wait_idle();
      end
      if (!found) begin
        fail($sformatf("unknown phase %s", only));
      end
    endtask

    // =========================================================================
    // Reserved bits of a CONFIG value
    // =========================================================================

    // The job of every phase accumulates onto known rows and drains, so that
    // a change of any register shows in its results or in its beat count
    function job_t reserved_job();
      return make_job(FMT_BF16, FMT_BF16, 16, 2, 16, 0, 0, 0, 0, 1'b0, 1'b1);
    endfunction

    // A legal value of each register that differs from the job's
    function logic [31:0] other_value(input int index);
      case (index)
        REG_FORMAT:   return 32'h5;
        REG_ROWS:     return 32'd8;
        REG_CHUNKS:   return 32'd1;
        REG_ACC_BASE: return 32'd40;
        REG_A_SOURCE: return {16'd0, 8'd64, 8'd1};
        REG_B_SOURCE: return {16'd0, 8'd8, 8'd1};
        default:      return 32'd1;
      endcase
    endfunction

    function string register_name(input int index);
      string names [REGISTER_COUNT] = '{"FORMAT", "ROWS", "CHUNKS", "ACC_BASE", "A_SOURCE", "B_SOURCE", "FLAGS"};

      return (index < REGISTER_COUNT) ? names[index] : $sformatf("index %0d", index);
    endfunction

    // Both banks of A and B known
    task reserved_setup();
      for (int bank = 0; bank < 2; bank++) begin
        fill_a(bank, 0, BANK_WORDS, FMT_BF16, PROFILE_PLAIN);
        fill_b(bank, 0, 8 * COLUMNS, FMT_BF16, PROFILE_PLAIN, 1'b0);
      end
      sync();
    endtask

    // Beats that never leave fail the phase, and the next phase still runs
    task settle(input int bound);
      int limit;

      limit = cycle + bound;
      while (expected.size() != 0 && cycle < limit) begin
        @(negedge bus.clk);
      end
      if (expected.size() != 0) begin
        fail($sformatf("%0d expected beats never left, the first of packet %0d",
                       expected.size(), expected[0].packet));
        expected.delete();
      end
    endtask

    task capture_settled();
      settle(500);
      port_beats.delete();
      port_capture = 1'b1;
    endtask

    // No code held, no beat on its way, every accumulator row cleared and
    // every register as the job has it, so that a phase that failed leaves
    // nothing to the next
    task reserved_restore();
      int quiet;
      int limit;

      send_status();
      settle(500);
      quiet = 0;
      limit = cycle + 2000;
      while (quiet < 4 * COLUMNS + 16 && cycle < limit) begin
        @(negedge bus.clk);
        quiet = (bus.out_valid === 1'b1) ? 0 : quiet + 1;
      end
      expected.delete();

      all_registers = 1'b1;
      send_job(make_job(FMT_BF16, FMT_BF16, LEVEL_ROWS, 1, 0, 0, 0, 0, 0, 1'b1, 1'b0));
      send_registers(reserved_job());
      all_registers = 1'b0;
      send_status();
      settle(500);
    endtask

    // One CONFIG, a LAUNCH in the next beat and a STATUS, judged at the port
    task dropped_config(input int index, input logic [31:0] value, input logic [3:0] code,
                        input string what);
      shape_t shape [$];

      capture_settled();
      send_config(index, value);
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, code);
      check_shape(shape, 300, what);
    endtask

    // The job on the registers as they stood before the dropped CONFIG packets
    task job_as_before(input string what);
      job_t   job;
      shape_t shape [$];

      job = reserved_job();
      capture_settled();
      send_launch();
      send_status();
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, what);
    endtask

    // The first status beat after a reset and a REFUSED beat carry the revision
    task reserved_revision();
      shape_t shape [$];

      pulse_reset(1);
      wait_released();
      capture_settled();
      send_status();
      send_config(10, 32'd0);
      send_launch();
      send_status();
      shape_status(shape, ERR_NONE);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_REGISTER);
      check_shape(shape, 300, "status and REFUSED beats after a reset");
      foreach (port_beats[k]) begin
        if (port_beats[k].data[15:12] !== TILE_REVISION) begin
          fail($sformatf("revision: beat %0d has revision %0d, expected %0d",
                         k, port_beats[k].data[15:12], TILE_REVISION));
        end
      end
    endtask

    // A reserved bit alone in each register. The register keeps its value,
    // which the job after the STATUS shows.
    task reserved_legal();
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        dropped_config(index, other_value(index) | (32'h1 << (16 + 2 * index)), CODE_RESERVED,
                       {"reserved bit in ", register_name(index)});
        job_as_before({"job after a reserved bit in ", register_name(index)});
      end
    endtask

    // A field out of range, or a packet of the wrong length, comes first
    task reserved_illegal();
      int           index [6] = '{REG_FORMAT, REG_FORMAT, REG_ROWS, REG_ROWS, REG_CHUNKS, REG_ACC_BASE};
      logic [31:0]  value [6] = '{32'h0001_0003, 32'hFFFF_0004, 32'h8000_0007, 32'h0100_0081,
                                  32'h0020_0000, 32'hFFFF_0080};
      logic [3:0]   code [6]  = '{ERR_FORMAT, ERR_FORMAT, ERR_ROWS, ERR_ROWS, ERR_CHUNKS, ERR_ACC_BASE};
      logic [127:0] beat;
      shape_t       shape [$];

      // M = 257, and ROWS with bit 8 set in place of an ACC_BASE above 127,
      // which the derivative does not drop
      if (LEVEL_ROWS > 128) begin
        value[3] = 32'h0100_0101;
        index[5] = REG_ROWS;
        value[5] = 32'hFFFF_0110;
        code[5]  = ERR_ROWS;
      end

      foreach (index[k]) begin
        dropped_config(index[k], value[k], code[k],
                       $sformatf("illegal %s %h with a reserved bit", register_name(index[k]), value[k]));
      end

      capture_settled();
      beat        = header(OP_CONFIG, 1);
      beat[19:16] = 4'(REG_ROWS);
      beat[63:32] = 32'h0004_0008;
      send_raw(beat, 1);
      send_launch();
      send_status();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 300, "CONFIG of one payload beat with a reserved bit");
      job_as_before("job after illegal fields with reserved bits");
    endtask

    // Indices 7 to 15 give REGISTER whatever the value holds
    task reserved_register();
      for (int index = 7; index < 16; index++) begin
        dropped_config(index, (index % 2 == 0) ? (32'h1 << (index + 16)) : (32'hFFFF_0000 | 32'(index)),
                       ERR_REGISTER, $sformatf("index %0d with reserved bits", index));
      end
      job_as_before("job after indices 7 to 15");
    endtask

    // Each reserved bit alone, in turn over the registers, then all of them
    task reserved_bits();
      int index;

      for (int position = 16; position < 32; position++) begin
        index = position % REGISTER_COUNT;
        dropped_config(index, other_value(index) | (32'h1 << position), CODE_RESERVED,
                       $sformatf("bit %0d in %s", position, register_name(index)));
      end
      for (index = 0; index < REGISTER_COUNT; index++) begin
        dropped_config(index, other_value(index) | 32'hFFFF_0000, CODE_RESERVED,
                       {"bits 31 to 16 in ", register_name(index)});
      end
      job_as_before("job after every reserved bit");
    endtask

    // The LAUNCH follows the dropped CONFIG as closely as the ingress allows,
    // also right after a legal write of the same register
    task reserved_next_cycle();
      shape_t shape [$];
      int     config_cycle;
      int     gap;
      int     widest;

      widest = 0;
      capture_settled();
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        send_config(index, other_value(index) | (32'h1 << (31 - index)));
        config_cycle = cycle;
        send_launch();
        gap    = cycle - config_cycle;
        widest = (gap > widest) ? gap : widest;
        send_status();
        shape_status(shape, CODE_REFUSED);
        shape_status(shape, CODE_RESERVED);
      end
      check_shape(shape, 1000, "LAUNCH in the beat after a dropped CONFIG");
      $display("reserved: LAUNCH taken within %0d cycles of a dropped CONFIG", widest);
      if (widest > 2) begin
        fail($sformatf("reserved: LAUNCH taken %0d cycles after a dropped CONFIG", widest));
      end

      capture_settled();
      send_config(REG_ROWS, 32'd24);
      send_config(REG_ROWS, 32'h0001_0008);
      send_launch();
      send_status();
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, CODE_RESERVED);
      shape_rows(shape, 24);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, "ROWS written, then dropped in the next beat");
    endtask

    // A CONFIG header that cuts a load short records LENGTH first
    task cut_by_config(input int index, input logic [31:0] value);
      send_load_header(OP_LOAD_A, 0, 1, 200, 4);
      send_beat(1'b0, random_beat());
      send_config(index, value);
    endtask

    task reserved_cut_load();
      job_t   job;
      shape_t shape [$];

      // Legal fields with reserved bits: LENGTH held and the register kept
      job = reserved_job();
      capture_settled();
      cut_by_config(REG_ROWS, 32'h0100_0008);
      send_status();
      send_launch();
      send_status();
      shape_status(shape, ERR_LENGTH);
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, "load cut by a CONFIG with a reserved bit");

      // The same with a LAUNCH in the next beat
      capture_settled();
      cut_by_config(REG_CHUNKS, 32'h8000_0001);
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 300, "load cut by a CONFIG with a reserved bit, then LAUNCH");

      // A code held before the load, an illegal field and an index above 6
      capture_settled();
      send_config(9, 32'd0);
      cut_by_config(REG_FORMAT, 32'h0004_0005);
      send_status();
      cut_by_config(REG_ROWS, 32'hFFFF_0007);
      send_status();
      cut_by_config(12, 32'h0010_0000);
      send_status();
      shape.delete();
      shape_status(shape, ERR_REGISTER);
      shape_status(shape, ERR_LENGTH);
      shape_status(shape, ERR_LENGTH);
      check_shape(shape, 400, "loads cut by CONFIG packets with reserved bits");

      // Without reserved bits the CONFIG that cuts the load is written
      capture_settled();
      cut_by_config(REG_ROWS, 32'd24);
      send_status();
      send_launch();
      send_status();
      shape.delete();
      shape_status(shape, ERR_LENGTH);
      shape_rows(shape, 24);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, "load cut by a legal CONFIG");
    endtask

    // STATUS reads code 13 and clears it. The first code since the last
    // STATUS is the one held, and jobs queued before the drop run.
    task reserved_status();
      shape_t shape [$];
      job_t   job;

      job = reserved_job();
      capture_settled();
      send_config(REG_ACC_BASE, 32'h0002_0028);
      send_status();
      send_status();
      shape_status(shape, CODE_RESERVED);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 300, "STATUS reads and clears RESERVED");
      job_as_before("job after RESERVED was read");

      // Later errors, a failing span and a stray payload beat behind RESERVED
      capture_settled();
      send_config(REG_FLAGS, 32'h0400_0002);
      send_config(REG_ROWS, rows_past(200));
      send_config(11, 32'd0);
      send_config(REG_ACC_BASE, 32'd127);
      send_launch();
      send_beat(1'b0, random_beat());
      send_status();
      shape.delete();
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, CODE_RESERVED);
      check_shape(shape, 300, "RESERVED held over later errors");
      send_config(REG_ACC_BASE, 32'(job.acc_base));

      // Older codes held over RESERVED
      capture_settled();
      send_config(REG_CHUNKS, 32'd0);
      send_config(REG_CHUNKS, 32'h0001_0003);
      send_status();
      send_raw(header(4'd9, 0), 0);
      send_config(REG_FORMAT, 32'h1000_0000);
      send_status();
      shape.delete();
      shape_status(shape, ERR_CHUNKS);
      shape_status(shape, ERR_OPCODE);
      check_shape(shape, 300, "older codes held over RESERVED");

      // A queued job runs, the LAUNCH after the drop does not
      capture_settled();
      send_launch();
      send_config(REG_B_SOURCE, {16'h0800, 8'd8, 8'd1});
      send_launch();
      send_status();
      send_launch();
      send_status();
      shape.delete();
      shape_rows(shape, job.rows);
      shape_status(shape, CODE_REFUSED);
      shape_status(shape, CODE_RESERVED);
      shape_rows(shape, job.rows);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 1200, "job queued before a dropped CONFIG");
    endtask

    // Bits of [15:0] that no field names are ignored, and the job uses the
    // fields written with them
    task reserved_unnamed();
      logic [31:0] value [REGISTER_COUNT] = '{32'h0000_FFF5, 32'h0000_FF18, 32'h0000_FF01, 32'h0000_FF20,
                                              32'h0000_20FE, 32'h0000_08FF, 32'h0000_FFFE};
      shape_t      shape [$];

      // Bit 8 of ROWS is a field bit in the derivative
      if (LEVEL_ROWS > 128) begin
        value[REG_ROWS] = 32'h0000_FE18;
      end

      capture_settled();
      foreach (value[index]) begin
        send_config(index, value[index]);
      end
      send_status();
      send_launch();
      send_status();
      shape_status(shape, ERR_NONE);
      shape_rows(shape, 24);
      shape_status(shape, ERR_NONE);
      check_shape(shape, 600, "values with unnamed bits of [15:0] set");
    endtask

    // +phase=NAME runs one phase alone
    task test_reserved();
      string phases [9] = '{"revision", "legal", "illegal", "register", "bits", "next_cycle",
                            "cut_load", "status", "unnamed"};
      string only;
      bit    found;
      int    failures_before;

      if (!$value$plusargs("phase=%s", only)) begin
        only = "";
      end
      found             = only == "";
      out_ready_percent = 100;
      gap_percent       = 0;
      reserved_setup();
      foreach (phases[k]) begin
        if (only != "" && only != phases[k]) begin
          continue;
        end
        found = 1'b1;
        $display("[cycle %0d] reserved: phase %s", cycle, phases[k]);
        reserved_restore();
        failures_before = failures;
        case (phases[k])
          "revision":   reserved_revision();
          "legal":      reserved_legal();
          "illegal":    reserved_illegal();
          "register":   reserved_register();
          "bits":       reserved_bits();
          "next_cycle": reserved_next_cycle();
          "cut_load":   reserved_cut_load();
          "status":     reserved_status();
          default:      reserved_unnamed();
        endcase
        settle(500);
        if (failures == failures_before) begin
          $display("[cycle %0d] reserved: phase %s passed", cycle, phases[k]);
        end else begin
          $display("[cycle %0d] reserved: phase %s FAILED, %0d checks", cycle, phases[k], failures - failures_before);
        end
      end
      if (!found) begin
        fail($sformatf("unknown phase %s", only));
      end
    endtask

    // =========================================================================
    // Test selection
    // =========================================================================

    task run(input string name);
      case (name)
        "formats":      test_formats();
        "specials":     test_specials();
        "back_to_back": test_back_to_back();
        "overlap":      test_overlap();
        "order":        test_order();
        "stalls":       test_stalls();
        "errors":       test_errors();
        "reset":        test_reset();
        "workload":     test_workload();
        "random":       test_random();
        "refused":      test_refused();
        "reserved":     test_reserved();
        default: begin
          fail($sformatf("unknown test %s", name));
        end
      endcase
    endtask

  endclass

endpackage
