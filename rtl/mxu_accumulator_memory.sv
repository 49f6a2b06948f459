// =============================================================================
// mxu_accumulator_memory.sv : accumulator macros of one partition
// =============================================================================

module mxu_accumulator_memory
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [6:0]             read_row,
  output logic [RESULT_BITS-1:0] read_data,
  input  logic                   write_enable,
  input  logic [6:0]             write_row,
  input  logic [RESULT_BITS-1:0] write_data
);

  // Two columns a macro, column 2m in the low half
  localparam int MACROS = (COLUMNS + 1) / 2;

  logic [MACROS*64-1:0] write_word;
  logic [MACROS*64-1:0] read_word;

  // With an odd COLUMNS the last macro's high half is written with zeros
  assign write_word = (MACROS*64)'(write_data);
  assign read_data  = read_word[RESULT_BITS-1:0];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mxu_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_word[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_word[64*m +: 64])
    );
  end

endmodule
