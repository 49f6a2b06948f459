// =============================================================================
// mxu_decoder.sv : packet decoder, job registers and job queue
// =============================================================================

module mxu_decoder
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic                      beat_first,
  input  logic [127:0]              beat_data,

  output logic                      a_load_valid,
  output logic                      a_load_bank,
  output logic [7:0]                a_load_address,
  input  logic                      a_load_ready,

  output logic                      b_load_valid,
  output logic [1:0]                b_load_partition,
  output logic                      b_load_bank,
  output logic [7:0]                b_load_address,
  input  logic                      b_load_ready,

  output logic                      head_valid,
  output logic                      head_status,
  output logic [3:0]                head_code,
  output logic [1:0]                head_a_format,
  output logic [1:0]                head_b_format,
  output logic [$clog2(ROWS+1)-1:0] head_last_row,
  output logic [7:0]                head_last_pass,
  output logic [$clog2(ROWS)-1:0]   head_acc_base,
  output logic                      head_a_bank,
  output logic [7:0]                head_a_base,
  output logic                      head_b_bank,
  output logic [7:0]                head_b_base,
  output logic                      head_clear,
  output logic                      head_drain,
  output logic                      wait_valid,
  output logic                      wait_status,
  output logic                      wait_b_bank,
  output logic [7:0]                wait_b_base,
  input  logic                      pop
);

  // A row index, and a row count up to ROWS
  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ROWS + 1);

  typedef logic [ROW_BITS-1:0]   acc_row_t;
  typedef logic [COUNT_BITS-1:0] row_count_t;

  typedef struct packed {
    logic       status;
    logic [3:0] code;
    logic [1:0] a_format;
    logic [1:0] b_format;
    row_count_t last_row;
    logic [7:0] last_pass;
    acc_row_t   acc_base;
    logic       a_bank;
    logic [7:0] a_base;
    logic       b_bank;
    logic [7:0] b_base;
    logic       clear;
    logic       drain;
  } queue_entry_t;

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic [7:0]  length;
  logic [3:0]  index;
  logic        bank;
  logic [1:0]  partition;
  logic [7:0]  start;
  logic [31:0] value;

  assign opcode    = beat_data[3:0];
  assign length    = beat_data[15:8];
  assign index     = beat_data[19:16];
  assign bank      = beat_data[16];
  assign partition = beat_data[21:20];
  assign start     = beat_data[31:24];
  assign value     = beat_data[63:32];

  logic       is_config;
  logic       is_load_a;
  logic       is_load_b;
  logic       is_launch;
  logic       is_status;
  logic       is_load;
  logic       opcode_known;
  logic       length_ok;
  logic [9:0] load_end;
  logic       load_span_ok;

  assign is_config    = opcode == OP_CONFIG;
  assign is_load_a    = opcode == OP_LOAD_A;
  assign is_load_b    = opcode == OP_LOAD_B;
  assign is_launch    = opcode == OP_LAUNCH;
  assign is_status    = opcode == OP_STATUS;
  assign is_load      = is_load_a || is_load_b;
  assign opcode_known = is_config || is_load || is_launch || is_status;
  assign length_ok    = is_load ? (length != 8'd0 && length <= 8'd128) : (length == 8'd0);
  assign load_end     = {2'b00, start} + {1'b0, length, 1'b0};
  assign load_span_ok = load_end <= 10'd256;

  // ---------------------------------------------------------------------------
  // Job registers
  // ---------------------------------------------------------------------------

  logic [1:0] a_format_q;
  logic [1:0] b_format_q;
  row_count_t rows_q;
  logic [7:0] chunks_q;
  acc_row_t   acc_base_q;
  logic       a_bank_q;
  logic [7:0] a_base_q;
  logic       b_bank_q;
  logic [7:0] b_base_q;
  logic       clear_q;
  logic       drain_q;

  // CONFIG value checks
  logic [1:0] value_a_format;
  logic [1:0] value_b_format;
  logic       format_ok;
  logic       rows_ok;
  logic       acc_base_ok;
  logic [3:0] config_code;

  assign value_a_format = value[1:0];
  assign value_b_format = value[3:2];
  assign format_ok      = value_a_format != 2'd3
                       && value_b_format != 2'd3
                       && ((value_a_format == FMT_BF16) == (value_b_format == FMT_BF16));
  assign rows_ok        = value[COUNT_BITS-1:0] >= COUNT_BITS'(8)
                       && value[COUNT_BITS-1:0] <= COUNT_BITS'(ROWS);

  // ACC_BASE is [7:0] at any row count, so with 256 rows every value is legal
  assign acc_base_ok    = (value[7:0] >> ROW_BITS) == 8'd0;

  // Bits [31:16] are reserved in every job register (ECO 2). They are
  // checked after the index and the fields.
  logic reserved_set;

  assign reserved_set = value[31:16] != 16'd0;

  always_comb begin
    config_code = ERR_NONE;
    case (index)
      REG_FORMAT:   config_code = format_ok ? ERR_NONE : ERR_FORMAT;
      REG_ROWS:     config_code = rows_ok ? ERR_NONE : ERR_ROWS;
      REG_CHUNKS:   config_code = (value[7:0] != 8'd0) ? ERR_NONE : ERR_CHUNKS;
      REG_ACC_BASE: config_code = acc_base_ok ? ERR_NONE : ERR_ACC_BASE;
      REG_A_SOURCE: config_code = ERR_NONE;
      REG_B_SOURCE: config_code = ERR_NONE;
      REG_FLAGS:    config_code = ERR_NONE;
      default:      config_code = ERR_REGISTER;
    endcase
    if (config_code == ERR_NONE && reserved_set) begin
      config_code = ERR_RESERVED;
    end
  end

  // LAUNCH span checks, in the order of their error codes. The result is
  // registered to keep the multiplier off the queue write, so a LAUNCH waits
  // one cycle after a CONFIG write for the check to catch up.
  logic [COUNT_BITS:0] acc_end;
  logic [15:0]         a_words;
  logic [16:0]         a_end;
  logic [11:0]         b_end;
  logic [3:0]          launch_code_q;
  logic                config_written_q;

  assign acc_end = {{(COUNT_BITS + 1 - ROW_BITS){1'b0}}, acc_base_q} + {1'b0, rows_q};
  assign a_words = rows_q * chunks_q;
  assign a_end   = {9'd0, a_base_q} + {1'b0, a_words};
  assign b_end   = {4'd0, b_base_q} + 12'(chunks_q * COLUMNS);

  always_ff @(posedge clk) begin
    if (acc_end > (COUNT_BITS + 1)'(ROWS)) begin
      launch_code_q <= ERR_ACC_SPAN;
    end else if (a_end > 17'd256) begin
      launch_code_q <= ERR_A_SPAN;
    end else if (b_end > 12'd256) begin
      launch_code_q <= ERR_B_SPAN;
    end else begin
      launch_code_q <= ERR_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Header error
  // ---------------------------------------------------------------------------

  logic [3:0] header_code;

  always_comb begin
    if (!opcode_known) begin
      header_code = ERR_OPCODE;
    end else if (!length_ok) begin
      header_code = ERR_LENGTH;
    end else if (is_config) begin
      header_code = config_code;
    end else if (is_load && !load_span_ok) begin
      header_code = ERR_LOAD_SPAN;
    end else if (is_launch) begin
      header_code = launch_code_q;
    end else begin
      header_code = ERR_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue state and bank use
  // ---------------------------------------------------------------------------

  queue_entry_t head_q;
  queue_entry_t wait_q;
  queue_entry_t new_entry;
  logic         head_valid_q;
  logic         wait_valid_q;
  logic         queue_full;
  logic         head_job;
  logic         wait_job;
  logic [1:0]   a_bank_busy;
  logic [1:0]   b_bank_busy;

  assign queue_full = head_valid_q && wait_valid_q;
  assign head_job   = head_valid_q && !head_q.status;
  assign wait_job   = wait_valid_q && !wait_q.status;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      a_bank_busy[b] = (head_job && head_q.a_bank == b[0]) || (wait_job && wait_q.a_bank == b[0]);
      b_bank_busy[b] = (head_job && head_q.b_bank == b[0]) || (wait_job && wait_q.b_bank == b[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat handshake
  // ---------------------------------------------------------------------------

  logic       packet_open_q;
  logic       discard_q;
  logic [7:0] remaining_q;
  logic [7:0] address_q;
  logic       load_to_b_q;
  logic       load_bank_q;
  logic [1:0] load_partition_q;
  logic       header_stall;
  logic       payload_ready;

  // Loads wait for their bank, LAUNCH and STATUS for a queue entry. An entry
  // freed by this cycle's pop is refilled on the same edge, so that the next
  // job is already waiting when the new head's first row carries its preload.
  assign header_stall  = (is_load_a && a_bank_busy[bank])
                      || (is_load_b && b_bank_busy[bank])
                      || (is_launch && config_written_q)
                      || ((is_launch || is_status) && queue_full && !pop);
  assign payload_ready = load_to_b_q ? b_load_ready : a_load_ready;

  always_comb begin
    if (beat_first) begin
      beat_ready = !header_stall;
    end else if (packet_open_q) begin
      beat_ready = payload_ready;
    end else begin
      beat_ready = 1'b1;
    end
  end

  logic beat_fire;
  logic header_fire;
  logic payload_beat;
  logic stray_beat;

  assign beat_fire    = beat_valid && beat_ready;
  assign header_fire  = beat_fire && beat_first;
  assign payload_beat = beat_valid && !beat_first && packet_open_q;
  assign stray_beat   = !beat_first && !packet_open_q && !discard_q;

  assign a_load_valid     = payload_beat && !load_to_b_q;
  assign a_load_bank      = load_bank_q;
  assign a_load_address   = address_q;
  assign b_load_valid     = payload_beat && load_to_b_q;
  assign b_load_partition = load_partition_q;
  assign b_load_bank      = load_bank_q;
  assign b_load_address   = address_q;

  logic [3:0] error_q;
  logic [3:0] pending_code;
  logic [3:0] beat_code;

  // ---------------------------------------------------------------------------
  // Accepted packets
  // ---------------------------------------------------------------------------

  logic config_accept;
  logic load_accept;
  logic launch_accept;
  logic launch_refused;
  logic status_accept;
  logic push;

  // A LAUNCH is refused while an error is pending, or when its own span
  // check fails (ECO 1). It enters the queue as a status entry with code
  // REFUSED, so that a beat leaves where the job's results would have.
  assign config_accept  = header_fire && is_config && length_ok && config_code == ERR_NONE;
  assign load_accept    = header_fire && is_load && length_ok && load_span_ok;
  assign launch_accept  = header_fire && is_launch && length_ok && launch_code_q == ERR_NONE
                       && pending_code == ERR_NONE;
  assign launch_refused = header_fire && is_launch && length_ok && !launch_accept;
  assign status_accept  = header_fire && is_status && length_ok;
  assign push           = launch_accept || launch_refused || status_accept;

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------

  // Reset leaves the decoder discarding, so beats up to the next header are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open_q <= 1'b0;
      discard_q     <= 1'b1;
    end else if (header_fire) begin
      packet_open_q <= load_accept;
      discard_q     <= !opcode_known || !length_ok || (is_load && !load_span_ok);
    end else if (beat_fire) begin
      if (packet_open_q) begin
        packet_open_q <= remaining_q != 8'd1;
      end else begin
        discard_q <= 1'b1;
      end
    end
  end

  // Packet address and count
  logic frame_clock;

  mxu_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (header_fire || (beat_fire && packet_open_q)),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (header_fire) begin
      remaining_q      <= length;
      address_q        <= start;
      load_to_b_q      <= is_load_b;
      load_bank_q      <= bank;
      load_partition_q <= partition;
    end else begin
      remaining_q <= remaining_q - 8'd1;
      address_q   <= address_q + 8'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Error code
  // ---------------------------------------------------------------------------

  // A header that cuts its predecessor short records LENGTH before it is
  // decoded itself, so a STATUS arriving that way reports the truncation.
  always_comb begin
    if (error_q != ERR_NONE) begin
      pending_code = error_q;
    end else if (beat_first && packet_open_q) begin
      pending_code = ERR_LENGTH;
    end else begin
      pending_code = ERR_NONE;
    end
  end

  always_comb begin
    if (beat_first) begin
      beat_code = header_code;
    end else if (stray_beat) begin
      beat_code = ERR_LENGTH;
    end else begin
      beat_code = ERR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= ERR_NONE;
    end else if (beat_fire) begin
      if (status_accept) begin
        error_q <= ERR_NONE;
      end else if (pending_code != ERR_NONE) begin
        error_q <= pending_code;
      end else begin
        error_q <= beat_code;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job register writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_written_q <= 1'b0;
    end else begin
      config_written_q <= config_accept;
    end
  end

  logic config_clock;

  mxu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      a_format_q <= FMT_BF16;
      b_format_q <= FMT_BF16;
      rows_q     <= COUNT_BITS'(8);
      chunks_q   <= 8'd1;
      acc_base_q <= '0;
      a_bank_q   <= 1'b0;
      a_base_q   <= 8'd0;
      b_bank_q   <= 1'b0;
      b_base_q   <= 8'd0;
      clear_q    <= 1'b0;
      drain_q    <= 1'b0;
    end else begin
      case (index)
        REG_FORMAT: begin
          a_format_q <= value_a_format;
          b_format_q <= value_b_format;
        end
        REG_ROWS: begin
          rows_q <= value[COUNT_BITS-1:0];
        end
        REG_CHUNKS: begin
          chunks_q <= value[7:0];
        end
        REG_ACC_BASE: begin
          acc_base_q <= value[ROW_BITS-1:0];
        end
        REG_A_SOURCE: begin
          a_bank_q <= value[0];
          a_base_q <= value[15:8];
        end
        REG_B_SOURCE: begin
          b_bank_q <= value[0];
          b_base_q <= value[15:8];
        end
        REG_FLAGS: begin
          clear_q <= value[0];
          drain_q <= value[1];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  always_comb begin
    new_entry.status   = status_accept || launch_refused;
    new_entry.code     = launch_refused ? ERR_REFUSED : pending_code;
    new_entry.a_format = a_format_q;
    new_entry.b_format = b_format_q;
    new_entry.last_row  = rows_q - COUNT_BITS'(1);
    new_entry.last_pass = chunks_q - 8'd1;
    new_entry.acc_base = acc_base_q;
    new_entry.a_bank   = a_bank_q;
    new_entry.a_base   = a_base_q;
    new_entry.b_bank   = b_bank_q;
    new_entry.b_base   = b_base_q;
    new_entry.clear    = clear_q;
    new_entry.drain    = drain_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      wait_valid_q <= 1'b0;
    end else if (pop) begin
      head_valid_q <= wait_valid_q || push;
      wait_valid_q <= wait_valid_q && push;
    end else if (push) begin
      head_valid_q <= 1'b1;
      wait_valid_q <= head_valid_q;
    end
  end

  // Entry registers
  logic head_clock;
  logic wait_clock;

  mxu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || (push && !head_valid_q)),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  mxu_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (pop || (push && head_valid_q)),
    .test_enable (scan_en),
    .gated_clk   (wait_clock)
  );

  always_ff @(posedge head_clock) begin
    if (pop && wait_valid_q) begin
      head_q <= wait_q;
    end else begin
      head_q <= new_entry;
    end
  end

  always_ff @(posedge wait_clock) begin
    wait_q <= new_entry;
  end

  assign head_valid    = head_valid_q;
  assign head_status   = head_q.status;
  assign head_code     = head_q.code;
  assign head_a_format = head_q.a_format;
  assign head_b_format = head_q.b_format;
  assign head_last_row  = head_q.last_row;
  assign head_last_pass = head_q.last_pass;
  assign head_acc_base = head_q.acc_base;
  assign head_a_bank   = head_q.a_bank;
  assign head_a_base   = head_q.a_base;
  assign head_b_bank   = head_q.b_bank;
  assign head_b_base   = head_q.b_base;
  assign head_clear    = head_q.clear;
  assign head_drain    = head_q.drain;
  assign wait_valid    = wait_valid_q;
  assign wait_status   = wait_q.status;
  assign wait_b_bank   = wait_q.b_bank;
  assign wait_b_base   = wait_q.b_base;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for the first reset, because gate-level runs start from
  // random state
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && queue_full && !pop))
        else $error("job queue written while full");
      assert (!(pop && !head_valid_q))
        else $error("job queue popped while empty");
    end
  end
`endif

endmodule
