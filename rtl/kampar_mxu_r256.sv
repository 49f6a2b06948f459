// =============================================================================
// kampar_mxu_r256.sv : Kampar-MXU tile top with 256 accumulator rows
// =============================================================================

module kampar_mxu_r256
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS_R256
)(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

`define MXU_PARTITION_MODULE mxu_partition_r256
`include "kampar_mxu_body.svh"
`undef MXU_PARTITION_MODULE

endmodule
