// =============================================================================
// mxu_pkg.sv : Kampar-MXU sizes, codes and fixed latencies
// =============================================================================

package mxu_pkg;

  // Sizes
  localparam int COLUMNS       = 4;
  localparam int PARTITIONS    = 4;
  localparam int TILE_COLUMNS  = PARTITIONS * COLUMNS;
  localparam int ACC_ROWS      = 128;
  localparam int ACC_ROW_BITS  = $clog2(ACC_ROWS);
  localparam int ACC_ROWS_R256 = 256;
  localparam int BANK_WORDS    = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int FIFO_ENTRIES  = 64;
  localparam int RESULT_BITS   = COLUMNS * 32;

  // Accumulator loop: the write of a row is sampled exactly ACC_LOOP edges
  // after its read, so the issue stage holds a row whose accumulator row was
  // issued in any of the previous ACC_LOOP cycles.
  localparam int ACC_LOOP      = 6;

  // Shadow preload: a swap row follows its iss_bload by at least this many cycles
  localparam int B_LOAD_CYCLES = 8;

  // Cycles from the cycle in which a row is at the partition's iss_* pins to
  // the cycle in which its result is at res_*. Set by the column pipeline.
  localparam int COLUMN_LATENCY    = 10;
  localparam int PARTITION_LATENCY = COLUMN_LATENCY + 2;

  // Operand formats
  localparam logic [1:0] FMT_BF16 = 2'd0;
  localparam logic [1:0] FMT_E4M3 = 2'd1;
  localparam logic [1:0] FMT_E5M2 = 2'd2;

  // Packet opcodes
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_LOAD_A = 4'h2;
  localparam logic [3:0] OP_LOAD_B = 4'h3;
  localparam logic [3:0] OP_LAUNCH = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h5;

  // Job registers
  localparam logic [3:0] REG_FORMAT   = 4'd0;
  localparam logic [3:0] REG_ROWS     = 4'd1;
  localparam logic [3:0] REG_CHUNKS   = 4'd2;
  localparam logic [3:0] REG_ACC_BASE = 4'd3;
  localparam logic [3:0] REG_A_SOURCE = 4'd4;
  localparam logic [3:0] REG_B_SOURCE = 4'd5;
  localparam logic [3:0] REG_FLAGS    = 4'd6;

  // Error codes
  localparam logic [3:0] ERR_NONE     = 4'd0;
  localparam logic [3:0] ERR_OPCODE   = 4'd1;
  localparam logic [3:0] ERR_LENGTH   = 4'd2;
  localparam logic [3:0] ERR_REGISTER = 4'd3;
  localparam logic [3:0] ERR_FORMAT   = 4'd4;
  localparam logic [3:0] ERR_ROWS     = 4'd5;
  localparam logic [3:0] ERR_CHUNKS   = 4'd6;
  localparam logic [3:0] ERR_ACC_BASE = 4'd7;
  localparam logic [3:0] ERR_ACC_SPAN = 4'd8;
  localparam logic [3:0] ERR_A_SPAN   = 4'd9;
  localparam logic [3:0] ERR_B_SPAN   = 4'd10;
  localparam logic [3:0] ERR_LOAD_SPAN = 4'd11;

  // Status code of a refused LAUNCH (ECO 1); never held as the error code
  localparam logic [3:0] ERR_REFUSED  = 4'd12;

  // Reserved bits of a CONFIG value set (ECO 2)
  localparam logic [3:0] ERR_RESERVED = 4'd13;

  // Metal revision in bits [15:12] of status and REFUSED beats
  localparam logic [3:0] REVISION     = 4'd1;

endpackage
