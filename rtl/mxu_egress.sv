// =============================================================================
// mxu_egress.sv : result collector, FIFO and output stage
// =============================================================================

module mxu_egress
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_open,
  input  logic                              scan_en,
  input  logic                              row_valid,
  input  logic [PARTITIONS*RESULT_BITS-1:0] row_data,
  input  logic                              row_last,
  input  logic                              status_valid,
  input  logic [3:0]                        status_code,
  input  logic [3:0]                        revision,
  output logic                              credit_return,
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_last,
  output logic [127:0]                      out_data
);

  logic         write_valid;
  logic         write_last;
  logic [127:0] write_data;
  logic         not_empty;
  logic         fetch;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;

  // Collector (R1)
  mxu_result_collector #(
    .ROWS (ROWS)
  ) u_collector (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_last     (row_last),
    .status_valid (status_valid),
    .status_code  (status_code),
    .revision     (revision),
    .beat_valid   (write_valid),
    .beat_last    (write_last),
    .beat_data    (write_data)
  );

  // FIFO
  mxu_result_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_last   (write_last),
    .write_data   (write_data),
    .not_empty    (not_empty),
    .read_request (fetch),
    .read_valid   (beat_valid),
    .read_last    (beat_last),
    .read_data    (beat_data)
  );

  // The credit follows the read edge by one cycle, which the issue stage
  // can only see as a later return, never an early one.
  assign credit_return = beat_valid;

  // Output stage. It also resets at each edge at which port_open is low, so
  // that out_valid drops from its own register at the first edge that
  // samples the tile's reset, two edges ahead of the rest of the egress.
  logic output_rst_n;

  assign output_rst_n = rst_n && port_open;

  mxu_output_stage u_output (
    .clk            (clk),
    .rst_n          (output_rst_n),
    .scan_en        (scan_en),
    .fifo_not_empty (not_empty),
    .fetch          (fetch),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data)
  );

endmodule
