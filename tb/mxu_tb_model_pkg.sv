// =============================================================================
// mxu_tb_model_pkg.sv : job-level model and scoreboard of the tile
// =============================================================================

package mxu_tb_model_pkg;

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  // ===========================================================================
  // Level under test
  // ===========================================================================

  // Accumulator rows per column, the width of the ROWS field and the rows
  // field of status beats
`ifdef MXU_R256
  localparam int LEVEL_ROWS = ACC_ROWS_R256;
`else
  localparam int LEVEL_ROWS = ACC_ROWS;
`endif
  localparam int         ROWS_FIELD_BITS = $clog2(LEVEL_ROWS) + 1;
  localparam logic [3:0] ROWS_CODE       = 4'(LEVEL_ROWS / 128 - 1);

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // The bench keeps a generator of its own, so that a seed gives the same
  // stimulus in every simulator.
  longint unsigned random_state = 64'h243F_6A88_85A3_08D3;

  // Inputs that carry no beat get junk from a second generator, so that the
  // junk never shifts the stimulus
  longint unsigned junk_state = 64'h0DDB_1A5E_5BAD_5EED;

  function automatic int unsigned random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h243F_6A88_85A3_08D3 ^ {32'(seed) * 32'h9E37_79B9, 32'(seed)};
    junk_state   = 64'h0DDB_1A5E_5BAD_5EED ^ {32'(seed), 32'(seed) * 32'h2C1B_3C6D};
    repeat (8) begin
      void'(random_next());
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // Every random draw is a statement of its own, because simulators evaluate
  // the operands of one expression in different orders
  function automatic logic [63:0] random_bits64();
    logic [31:0] high;

    high = random_next();
    return {high, random_next()};
  endfunction

  function automatic logic [127:0] random_beat();
    logic [63:0] high;

    high = random_bits64();
    return {high, random_bits64()};
  endfunction

  function automatic logic [63:0] junk_next();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  // ===========================================================================
  // Operands
  // ===========================================================================

  typedef enum int {
    PROFILE_PLAIN,    // normal values near 1.0
    PROFILE_MIXED,    // mostly normal, with zeros, subnormals, specials and cancelling pairs
    PROFILE_EDGES     // wide exponents, overflow, subnormals and many specials
  } profile_t;

  localparam logic [63:0] SIGNS_BF16 = 64'h8000_8000_8000_8000;
  localparam logic [63:0] SIGNS_FP8  = 64'h8080_8080_8080_8080;

  function automatic logic [63:0] sign_mask(input logic [1:0] format);
    return (format == FMT_BF16) ? SIGNS_BF16 : SIGNS_FP8;
  endfunction

  // Class methods are compiled once. Plain functions would be copied into
  // every caller and every unrolled loop.
  class mxu_tb_operand;

    // Biased exponent of a finite element, up to the format's largest finite code
    static function int pick_exponent(input int top, input int bias, input profile_t profile);
      int roll;

      roll = random_range(0, 99);
      case (profile)
        PROFILE_PLAIN: begin
          return random_range(bias - 3, bias + 3);
        end
        PROFILE_MIXED: begin
          if (roll < 8) begin
            return 0;
          end
          if (roll < 14) begin
            return random_range(1, top);
          end
          return random_range(bias - 6, bias + 6);
        end
        default: begin
          if (roll < 20) begin
            return 0;
          end
          if (roll < 35) begin
            return random_range(top - 3, top);
          end
          if (roll < 50) begin
            return random_range(1, 4);
          end
          return random_range(1, top);
        end
      endcase
    endfunction

    static function logic [15:0] pick_bf16(input profile_t profile);
      logic       sign;
      logic [7:0] exponent;
      logic [6:0] fraction;

      sign     = 1'(random_next());
      exponent = 8'(pick_exponent(254, 127, profile));
      fraction = 7'(random_next());
      if (profile != PROFILE_PLAIN && random_percent(5)) begin
        fraction = '0;
      end
      return {sign, exponent, fraction};
    endfunction

    static function logic [7:0] pick_fp8(input logic [1:0] format, input profile_t profile);
      logic [7:0] element;
      logic       sign;
      logic [4:0] exponent;

      sign = 1'(random_next());
      if (format == FMT_E4M3) begin
        exponent = 5'(pick_exponent(15, 7, profile));
        element  = {sign, exponent[3:0], 3'(random_next())};
        // The largest E4M3 code is NaN, and must come only from the special-value paths
        if (element[6:0] == 7'h7F) begin
          element[0] = 1'b0;
        end
      end else begin
        exponent = 5'(pick_exponent(30, 15, profile));
        element  = {sign, exponent, 2'(random_next())};
      end
      return element;
    endfunction

    // Infinity, NaN or zero
    static function logic [15:0] special_bf16();
      logic sign;

      sign = 1'(random_next());
      case (random_range(0, 2))
        0:       return {sign, 8'hFF, 7'd0};
        1:       return {sign, 8'hFF, 7'(random_range(1, 127))};
        default: return {sign, 15'd0};
      endcase
    endfunction

    static function logic [7:0] special_fp8(input logic [1:0] format);
      logic sign;

      sign = 1'(random_next());
      if (format == FMT_E4M3) begin
        return random_percent(50) ? {sign, 7'h7F} : {sign, 7'd0};
      end
      case (random_range(0, 2))
        0:       return {sign, 5'h1F, 2'd0};
        1:       return {sign, 5'h1F, 2'(random_range(1, 3))};
        default: return {sign, 7'd0};
      endcase
    endfunction

    static function logic [63:0] pick_word(input logic [1:0] format, input profile_t profile);
      logic [63:0] word;
      int          special_percent;
      int          slot;

      for (int i = 0; i < 8; i++) begin
        if (format == FMT_BF16 && i < 4) begin
          word[16*i +: 16] = pick_bf16(profile);
        end else if (format != FMT_BF16) begin
          word[8*i +: 8] = pick_fp8(format, profile);
        end
      end

      special_percent = (profile == PROFILE_EDGES) ? 25 : (profile == PROFILE_MIXED) ? 5 : 0;
      if (random_percent(special_percent)) begin
        if (format == FMT_BF16) begin
          slot = random_range(0, 3);
          word[16*slot +: 16] = special_bf16();
        end else begin
          slot = random_range(0, 7);
          word[8*slot +: 8] = special_fp8(format);
        end
      end

      // Cancelling pairs: the odd element repeats the even one with the sign flipped
      if (profile == PROFILE_MIXED && random_percent(15)) begin
        if (format == FMT_BF16) begin
          word[31:16] = word[15:0] ^ 16'h8000;
          word[63:48] = word[47:32] ^ 16'h8000;
        end else begin
          for (int i = 0; i < 4; i++) begin
            word[16*i+8 +: 8] = word[16*i +: 8] ^ 8'h80;
          end
        end
      end
      return word;
    endfunction

    static function logic [63:0] pick_twin_word(input logic [1:0] format, input profile_t profile);
      logic [63:0] word;

      word = pick_word(format, profile);
      if (format == FMT_BF16) begin
        word[31:16] = word[15:0];
        word[63:48] = word[47:32];
      end else begin
        for (int i = 0; i < 4; i++) begin
          word[16*i+8 +: 8] = word[16*i +: 8];
        end
      end
      return word;
    endfunction

    // One element from its fields, in the low bits
    static function logic [15:0] make_element(input logic [1:0] format, input logic sign,
                                              input int biased, input int fraction);
      case (format)
        FMT_BF16: return {sign, 8'(biased), 7'(fraction)};
        FMT_E4M3: return {8'h00, sign, 4'(biased), 3'(fraction)};
        default:  return {8'h00, sign, 5'(biased), 2'(fraction)};
      endcase
    endfunction

    static function logic [63:0] put_element(input logic [63:0] word, input logic [1:0] format,
                                             input int slot, input logic [15:0] element);
      if (format == FMT_BF16) begin
        word[16*slot +: 16] = element;
      end else begin
        word[8*slot +: 8] = element[7:0];
      end
      return word;
    endfunction

    // A plain word with one element replaced by kind: 0 zero, 1 infinity (the
    // largest normal for E4M3), 2 NaN, 3 the largest normal, 4 the smallest
    // subnormal
    static function logic [63:0] pick_special_word(input logic [1:0] format, input int slot, input int kind);
      logic [63:0] word;
      logic [15:0] element;
      logic        sign;

      word = pick_word(format, PROFILE_PLAIN);
      sign = 1'(random_next());
      if (format == FMT_BF16) begin
        case (kind)
          0:       element = {sign, 15'h0000};
          1:       element = {sign, 15'h7F80};
          2:       element = {sign, 15'h7FC1};
          3:       element = {sign, 15'h7F7F};
          default: element = {sign, 15'h0001};
        endcase
        word[16*slot +: 16] = element;
      end else begin
        case (kind)
          0:       element = {8'h00, sign, 7'h00};
          1:       element = {8'h00, sign, (format == FMT_E4M3) ? 7'h7E : 7'h7C};
          2:       element = {8'h00, sign, 7'h7F};
          3:       element = {8'h00, sign, (format == FMT_E4M3) ? 7'h7E : 7'h7B};
          default: element = {8'h00, sign, 7'h01};
        endcase
        word[8*slot +: 8] = element[7:0];
      end
      return word;
    endfunction

  endclass

  function automatic logic [63:0] random_word(input logic [1:0] format, input profile_t profile);
    return mxu_tb_operand::pick_word(format, profile);
  endfunction

  // B words whose pairs are equal, so that cancelling A pairs cancel exactly
  function automatic logic [63:0] random_twin_word(input logic [1:0] format, input profile_t profile);
    return mxu_tb_operand::pick_twin_word(format, profile);
  endfunction

  // ===========================================================================
  // Jobs
  // ===========================================================================

  typedef struct {
    logic [1:0] a_format;
    logic [1:0] b_format;
    int         rows;
    int         chunks;
    int         acc_base;
    int         a_bank;
    int         a_base;
    int         b_bank;
    int         b_base;
    bit         clear;
    bit         drain;
  } job_t;

  typedef logic [63:0] words_t [$];

  localparam int REGISTER_COUNT = 7;

  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{32'd0, 32'd8, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0};

  function automatic logic [31:0] job_register_value(input job_t job, input int index);
    case (index)
      0:       return {28'd0, job.b_format, job.a_format};
      1:       return 32'(job.rows);
      2:       return 32'(job.chunks);
      3:       return 32'(job.acc_base);
      4:       return {16'd0, 8'(job.a_base), 7'd0, 1'(job.a_bank)};
      5:       return {16'd0, 8'(job.b_base), 7'd0, 1'(job.b_bank)};
      default: return {30'd0, job.drain, job.clear};
    endcase
  endfunction

  function automatic job_t job_from_registers(input logic [31:0] value [REGISTER_COUNT]);
    job_t job;

    job.a_format = value[0][1:0];
    job.b_format = value[0][3:2];
    job.rows     = int'(value[1][ROWS_FIELD_BITS-1:0]);
    job.chunks   = int'(value[2][7:0]);
    job.acc_base = int'(value[3][7:0]);
    job.a_bank   = int'(value[4][0]);
    job.a_base   = int'(value[4][15:8]);
    job.b_bank   = int'(value[5][0]);
    job.b_base   = int'(value[5][15:8]);
    job.clear    = value[6][0];
    job.drain    = value[6][1];
    return job;
  endfunction

  localparam logic [1:0] FORMAT_PAIRS [5][2] = '{
    '{FMT_BF16, FMT_BF16},
    '{FMT_E4M3, FMT_E4M3},
    '{FMT_E5M2, FMT_E5M2},
    '{FMT_E4M3, FMT_E5M2},
    '{FMT_E5M2, FMT_E4M3}
  };

  function automatic string job_text(input job_t job);
    return $sformatf("format %0d/%0d M %0d Kc %0d acc %0d A %0d:%0d B %0d:%0d%s%s",
                     job.a_format, job.b_format, job.rows, job.chunks, job.acc_base,
                     job.a_bank, job.a_base, job.b_bank, job.b_base,
                     job.clear ? " clear" : "", job.drain ? " drain" : "");
  endfunction

  // ===========================================================================
  // Tile image
  // ===========================================================================

  logic [63:0] a_image   [2][BANK_WORDS];
  bit          a_known   [2][BANK_WORDS];
  logic [63:0] b_image   [PARTITIONS][2][BANK_WORDS];
  bit          b_known   [PARTITIONS][2][BANK_WORDS];
  logic [31:0] acc_image [LEVEL_ROWS][TILE_COLUMNS];
  bit          acc_known [LEVEL_ROWS][TILE_COLUMNS];

  logic [31:0] job_register [REGISTER_COUNT];
  logic [3:0]  error_code;

  // ===========================================================================
  // Decoder state
  // ===========================================================================

  typedef enum int {
    DECODE_DISCARD,   // up to the next header, silently
    DECODE_IDLE,      // packet complete, a payload beat is an error
    DECODE_PAYLOAD
  } decode_state_t;

  decode_state_t decode_state;
  logic [3:0]    payload_opcode;
  int            payload_bank;
  int            payload_partition;
  int            payload_address;
  int            payload_left;

  // Packet count, which numbers every header and whatever it causes
  int packet_number;

  // ===========================================================================
  // Expected egress stream
  // ===========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   known;
    logic         last;
    logic         status;
    int           packet;
  } beat_t;

  beat_t expected [$];

  // Code of a refused LAUNCH's beat. The bench keeps its own copy, because
  // the design package of release 1.0 has none.
  localparam logic [3:0] CODE_REFUSED = 4'd12;

  // Revision in status beats and the code of a reserved CONFIG bit, both of
  // ECO 2, kept here for the same reason
  localparam logic [3:0] TILE_REVISION = 4'd1;
  localparam logic [3:0] CODE_RESERVED = 4'd13;

  // Writes whose completion no port has shown yet. A reset makes their
  // targets unknown, because the tile may have dropped them.
  typedef enum int {EFFECT_A, EFFECT_B, EFFECT_ACC} effect_kind_t;

  typedef struct packed {
    int           packet;
    effect_kind_t kind;
    int           partition;
    int           bank;
    int           first;
    int           count;
  } effect_t;

  effect_t uncommitted [$];

  // Statistics
  int jobs_launched;
  int jobs_refused;
  int status_decoded;
  int errors_raised;
  int lanes_expected;
  int lanes_unknown;

  // Number of the last packet of each kind, for tests that measure or wait
  int         last_launch_packet;
  int         last_status_packet;
  logic [3:0] last_status_code;

  // ===========================================================================
  // Run state
  // ===========================================================================

  int cycle;
  int failures;

  // Kept by the monitor
  bit reset_seen;
  int released_edges;
  bit in_fired;
  int in_beats;
  int out_beats;
  int status_beats;
  int lanes_checked;
  int first_cycle_takes;
  int last_beat_cycle [int];

  // Egress beats as the port showed them, for checks that must not lean on
  // the model. The monitor records while port_capture is set.
  typedef struct {
    logic [127:0] data;
    logic         last;
    int           cycle;
  } port_beat_t;

  port_beat_t port_beats [$];
  bit         port_capture;

  // Set by the host
  bit list_jobs;
  int out_ready_percent;
  bit queue_full;
  int queue_full_takes;
  int resets_applied;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) begin
      $display("[cycle %0d] ERROR %s", cycle, text);
    end
  endfunction

  // ===========================================================================
  // Power-up and reset
  // ===========================================================================

  function automatic void model_power_up();
    foreach (a_known[bank, word]) begin
      a_known[bank][word] = 1'b0;
    end
    foreach (b_known[partition, bank, word]) begin
      b_known[partition][bank][word] = 1'b0;
    end
    foreach (acc_known[row, column]) begin
      acc_known[row][column] = 1'b0;
    end
    packet_number      = 0;
    port_capture       = 1'b0;
    port_beats.delete();
    jobs_launched      = 0;
    jobs_refused       = 0;
    status_decoded     = 0;
    errors_raised      = 0;
    lanes_expected     = 0;
    lanes_unknown      = 0;
    last_launch_packet = -1;
    last_status_packet = -1;
    uncommitted.delete();
    expected.delete();
    job_register = REGISTER_RESET;
    error_code   = ERR_NONE;
    decode_state = DECODE_DISCARD;
  endfunction

  function automatic void forget(input effect_t effect);
    for (int i = 0; i < effect.count; i++) begin
      case (effect.kind)
        EFFECT_A: begin
          a_known[effect.bank][effect.first + i] = 1'b0;
        end
        EFFECT_B: begin
          b_known[effect.partition][effect.bank][effect.first + i] = 1'b0;
        end
        default: begin
          for (int column = 0; column < TILE_COLUMNS; column++) begin
            acc_known[effect.first + i][column] = 1'b0;
          end
        end
      endcase
    end
  endfunction

  // rst_n sampled low: drop every beat not yet taken and every unconfirmed write
  function automatic void model_reset();
    foreach (uncommitted[i]) begin
      forget(uncommitted[i]);
    end
    uncommitted.delete();
    expected.delete();
    job_register = REGISTER_RESET;
    error_code   = ERR_NONE;
    decode_state = DECODE_DISCARD;
  endfunction

  // A beat has left, so every earlier packet has taken effect, and the
  // beat's own packet too when it is the last
  function automatic void model_commit(input int packet, input bit last);
    while (uncommitted.size() > 0
           && (uncommitted[0].packet < packet || (last && uncommitted[0].packet == packet))) begin
      void'(uncommitted.pop_front());
    end
  endfunction

  // ===========================================================================
  // Decoder
  // ===========================================================================

  function automatic void raise_error(input logic [3:0] code);
    errors_raised++;
    if (error_code == ERR_NONE) begin
      error_code = code;
    end
  endfunction

  function automatic void write_register(input int index, input logic [31:0] value);
    logic [1:0] a_format;
    logic [1:0] b_format;

    case (index)
      0: begin
        a_format = value[1:0];
        b_format = value[3:2];
        if (a_format == 2'd3 || b_format == 2'd3 || ((a_format == FMT_BF16) != (b_format == FMT_BF16))) begin
          raise_error(ERR_FORMAT);
          return;
        end
      end
      1: begin
        if (value[ROWS_FIELD_BITS-1:0] < 8 || value[ROWS_FIELD_BITS-1:0] > LEVEL_ROWS) begin
          raise_error(ERR_ROWS);
          return;
        end
      end
      2: begin
        if (value[7:0] == 0) begin
          raise_error(ERR_CHUNKS);
          return;
        end
      end
      3: begin
        if (value[7:0] > LEVEL_ROWS - 1) begin
          raise_error(ERR_ACC_BASE);
          return;
        end
      end
      4, 5, 6: begin
      end
      default: begin
        raise_error(ERR_REGISTER);
        return;
      end
    endcase

    // Reserved bits, checked after the fields
    if (value[31:16] != '0) begin
      raise_error(CODE_RESERVED);
      return;
    end
    job_register[index] = value;
  endfunction

  class mxu_tb_reference;
    static function logic [31:0] column(input logic [31:0] acc, input logic clear,
                                        input logic [63:0] a_word, input logic [63:0] b_word,
                                        input logic [1:0] a_format, input logic [1:0] b_format);
      return mxu_ref_column(acc, clear, a_word, b_word, a_format, b_format);
    endfunction
  endclass

  // Runs every pass of a job on the image and queues its drained rows
  function automatic void run_job(input job_t job);
    logic [63:0] a_word;
    logic [63:0] b_word;
    bit          a_ok;
    bit          b_ok;
    bit          first_pass;
    int          row;
    int          column;
    beat_t       beat;
    effect_t     effect;

    for (int pass = 0; pass < job.chunks; pass++) begin
      first_pass = job.clear && pass == 0;
      for (int r = 0; r < job.rows; r++) begin
        row    = job.acc_base + r;
        a_word = a_image[job.a_bank][job.a_base + pass * job.rows + r];
        a_ok   = a_known[job.a_bank][job.a_base + pass * job.rows + r];
        for (int p = 0; p < PARTITIONS; p++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            column = p * COLUMNS + c;
            b_word = b_image[p][job.b_bank][job.b_base + pass * COLUMNS + c];
            b_ok   = b_known[p][job.b_bank][job.b_base + pass * COLUMNS + c];
            if (a_ok && b_ok && (first_pass || acc_known[row][column])) begin
              acc_image[row][column] = mxu_tb_reference::column(acc_image[row][column], first_pass,
                                                                a_word, b_word, job.a_format, job.b_format);
              acc_known[row][column] = 1'b1;
            end else begin
              acc_known[row][column] = 1'b0;
            end
          end
        end
      end
    end

    effect = '{packet: packet_number, kind: EFFECT_ACC, partition: 0, bank: 0,
               first: job.acc_base, count: job.rows};
    uncommitted.push_back(effect);

    if (!job.drain) begin
      return;
    end
    for (int r = 0; r < job.rows; r++) begin
      row = job.acc_base + r;
      for (int j = 0; j < COLUMNS; j++) begin
        beat = '0;
        for (int lane = 0; lane < 4; lane++) begin
          beat.data[32*lane +: 32] = acc_image[row][4*j + lane];
          beat.known[lane]         = acc_known[row][4*j + lane];
          lanes_expected++;
          if (!acc_known[row][4*j + lane]) begin
            lanes_unknown++;
          end
        end
        beat.last   = (r == job.rows - 1) && (j == COLUMNS - 1);
        beat.packet = packet_number;
        expected.push_back(beat);
      end
    end
  endfunction

  function automatic beat_t status_beat(input logic [3:0] code);
    beat_t beat;

    beat        = '0;
    beat.data   = {112'd0, TILE_REVISION, 4'(COLUMNS), ROWS_CODE, code};
    beat.known  = 4'hF;
    beat.last   = 1'b1;
    beat.status = 1'b1;
    beat.packet = packet_number;
    return beat;
  endfunction

  // A failing span records its code only when none is held, as in release
  // 1.0. The LAUNCH is then refused if any code is held, and its beat takes
  // the place of the job's results.
  function automatic void launch();
    job_t job;

    job = job_from_registers(job_register);
    if (job.acc_base + job.rows > LEVEL_ROWS) begin
      raise_error(ERR_ACC_SPAN);
    end else if (job.a_base + job.rows * job.chunks > BANK_WORDS) begin
      raise_error(ERR_A_SPAN);
    end else if (job.b_base + job.chunks * COLUMNS > BANK_WORDS) begin
      raise_error(ERR_B_SPAN);
    end

    if (error_code != ERR_NONE) begin
      jobs_refused++;
      if (list_jobs) begin
        $display("[cycle %0d] packet %0d refused with code %0d held", cycle, packet_number, error_code);
      end
      expected.push_back(status_beat(CODE_REFUSED));
      return;
    end

    jobs_launched++;
    last_launch_packet = packet_number;
    if (list_jobs) begin
      $display("[cycle %0d] packet %0d launches %s", cycle, packet_number, job_text(job));
    end
    run_job(job);
  endfunction

  function automatic void status();
    expected.push_back(status_beat(error_code));
    status_decoded++;
    last_status_packet = packet_number;
    last_status_code   = error_code;
    error_code         = ERR_NONE;
  endfunction

  function automatic void decode_header(input logic [127:0] beat);
    logic [3:0] opcode;
    int         count;
    int         start;
    effect_t    effect;

    opcode = beat[3:0];
    count  = int'(beat[15:8]);
    start  = int'(beat[31:24]);
    packet_number++;
    decode_state = DECODE_IDLE;

    case (opcode)
      OP_CONFIG, OP_LAUNCH, OP_STATUS: begin
        if (count != 0) begin
          raise_error(ERR_LENGTH);
          decode_state = DECODE_DISCARD;
        end else if (opcode == OP_CONFIG) begin
          write_register(int'(beat[19:16]), beat[63:32]);
        end else if (opcode == OP_LAUNCH) begin
          launch();
        end else begin
          status();
        end
      end
      OP_LOAD_A, OP_LOAD_B: begin
        // A count above 128 also breaks the span, and is taken as LENGTH
        if (count < 1 || count > 128) begin
          raise_error(ERR_LENGTH);
          decode_state = DECODE_DISCARD;
        end else if (start + 2 * count > BANK_WORDS) begin
          raise_error(ERR_LOAD_SPAN);
          decode_state = DECODE_DISCARD;
        end else begin
          decode_state      = DECODE_PAYLOAD;
          payload_opcode    = opcode;
          payload_bank      = int'(beat[16]);
          payload_partition = (opcode == OP_LOAD_B) ? int'(beat[21:20]) : 0;
          payload_address   = start;
          payload_left      = count;
          effect = '{packet: packet_number, kind: (opcode == OP_LOAD_A) ? EFFECT_A : EFFECT_B,
                     partition: payload_partition, bank: payload_bank,
                     first: start, count: 2 * count};
          uncommitted.push_back(effect);
        end
      end
      default: begin
        raise_error(ERR_OPCODE);
        decode_state = DECODE_DISCARD;
      end
    endcase
  endfunction

  function automatic void write_word(input int address, input logic [63:0] word);
    if (payload_opcode == OP_LOAD_A) begin
      a_image[payload_bank][address] = word;
      a_known[payload_bank][address] = 1'b1;
    end else begin
      b_image[payload_partition][payload_bank][address] = word;
      b_known[payload_partition][payload_bank][address] = 1'b1;
    end
  endfunction

  // One beat taken at the ingress, in arrival order
  function automatic void model_beat(input logic first, input logic [127:0] beat);
    if (first) begin
      if (decode_state == DECODE_PAYLOAD) begin
        raise_error(ERR_LENGTH);
      end
      decode_header(beat);
      return;
    end
    case (decode_state)
      DECODE_PAYLOAD: begin
        write_word(payload_address, beat[63:0]);
        write_word(payload_address + 1, beat[127:64]);
        payload_address += 2;
        payload_left--;
        if (payload_left == 0) begin
          decode_state = DECODE_IDLE;
        end
      end
      DECODE_IDLE: begin
        raise_error(ERR_LENGTH);
        decode_state = DECODE_DISCARD;
      end
      default: begin
      end
    endcase
  endfunction

endpackage
