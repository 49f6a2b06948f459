// =============================================================================
// mxu_result_fifo.sv : 64-entry egress FIFO on two macros
// =============================================================================

module mxu_result_fifo
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_last,
  input  logic [127:0] write_data,
  output logic         not_empty,
  input  logic         read_request,
  output logic         read_valid,
  output logic         read_last,
  output logic [127:0] read_data
);

  localparam int POINTER_BITS = $clog2(FIFO_ENTRIES);

  // ===========================================================================
  // Pointers and count
  // ===========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count      <= count + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(read_request);
      read_valid <= read_request;
    end
  end

  // An entry written at one edge can be read from the next
  assign not_empty = count != '0;

  // ===========================================================================
  // Data macros
  // ===========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_half
    mxu_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_request),
      .read_address  (read_pointer),
      .read_data     (read_data[64*h +: 64]),
      .write_enable  (write_valid),
      .write_address (write_pointer),
      .write_data    (write_data[64*h +: 64])
    );
  end

  // ===========================================================================
  // Last flags
  // ===========================================================================

  logic [FIFO_ENTRIES-1:0] last_flag;
  logic                    last_clock;

  mxu_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_flag[write_pointer] <= write_last;
  end

  // Read beside the macros, so the flag is valid with the macro data
  always_ff @(posedge clk) begin
    if (read_request) begin
      read_last <= last_flag[read_pointer];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && count == (POINTER_BITS+1)'(FIFO_ENTRIES)))
        else $error("result FIFO overflow");
      assert (!(read_request && count == '0))
        else $error("result FIFO read while empty");
    end
  end
`endif

endmodule
