// =============================================================================
// mxu_partition_r256.sv : hardened partition with 256 accumulator rows
// =============================================================================

module mxu_partition_r256
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS_R256
)(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    iss_valid,
  input  logic [63:0]             iss_a,
  input  logic                    iss_swap,
  input  logic                    iss_clear,
  input  logic                    iss_drain,
  input  logic [1:0]              iss_a_format,
  input  logic [1:0]              iss_b_format,
  input  logic [$clog2(ROWS)-1:0] iss_acc_row,
  input  logic                    iss_bload,
  input  logic                    iss_bbank,
  input  logic [7:0]              iss_baddr,
  input  logic                    bwr_valid,
  input  logic                    bwr_bank,
  input  logic [7:0]              bwr_addr,
  input  logic [63:0]             bwr_data,
  output logic                    res_valid,
  output logic [RESULT_BITS-1:0]  res_data
);

`include "mxu_partition_body.svh"

endmodule
