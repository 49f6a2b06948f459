// =============================================================================
// mxu_accumulator_memory.sv : accumulator macros of one partition
// =============================================================================

module mxu_accumulator_memory
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [$clog2(ROWS)-1:0] read_row,
  output logic [RESULT_BITS-1:0]  read_data,
  input  logic                    write_enable,
  input  logic [$clog2(ROWS)-1:0] write_row,
  input  logic [RESULT_BITS-1:0]  write_data
);

  // Two columns a macro, column 2m in the low half
  localparam int MACROS = (COLUMNS + 1) / 2;

  // One pair of macros for every 128 rows, chosen by the row's upper bits
  localparam int ROW_BITS       = $clog2(ROWS);
  localparam int MACRO_ROWS     = 128;
  localparam int MACRO_ROW_BITS = $clog2(MACRO_ROWS);
  localparam int PAIRS          = ROWS / MACRO_ROWS;

  logic [MACROS*64-1:0]       write_word;
  logic [PAIRS*MACROS*64-1:0] read_word;
  logic [PAIRS-1:0]           pair_read;
  logic [PAIRS-1:0]           pair_write;

  // With an odd COLUMNS the last macro's high half is written with zeros
  assign write_word = (MACROS*64)'(write_data);

  // Enables reach the addressed pair alone, so the other pair stays idle
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_read[p]  = read_enable && (read_row >> MACRO_ROW_BITS) == ROW_BITS'(p);
      pair_write[p] = write_enable && (write_row >> MACRO_ROW_BITS) == ROW_BITS'(p);
    end
  end

  for (genvar m = 0; m < PAIRS * MACROS; m++) begin : g_macro
    mxu_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (pair_read[m / MACROS]),
      .read_address  (read_row[MACRO_ROW_BITS-1:0]),
      .read_data     (read_word[64*m +: 64]),
      .write_enable  (pair_write[m / MACROS]),
      .write_address (write_row[MACRO_ROW_BITS-1:0]),
      .write_data    (write_word[64*(m % MACROS) +: 64])
    );
  end

  // Read pair select
  if (PAIRS > 1) begin : g_pair_select
    logic [ROW_BITS-MACRO_ROW_BITS-1:0] read_pair;

    // Sampled on the edge that starts the read, so it arrives with the
    // macros' data
    always_ff @(posedge clk) begin
      read_pair <= read_row[ROW_BITS-1:MACRO_ROW_BITS];
    end

    assign read_data = read_word[MACROS*64*read_pair +: RESULT_BITS];
  end else begin : g_one_pair
    assign read_data = read_word[RESULT_BITS-1:0];
  end

endmodule
