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
  // Pointers
  // ===========================================================================

  // Pointers carry a wrap bit, so the fill level needs no counter on the late
  // read_request path.
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_valid <= read_request;
    end
  end

  assign not_empty = write_pointer != read_pointer;

  // ===========================================================================
  // Data macros
  // ===========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_half
    mxu_regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_request),
      .read_address  (read_pointer[POINTER_BITS-1:0]),
      .read_data     (read_data[64*h +: 64]),
      .write_enable  (write_valid),
      .write_address (write_pointer[POINTER_BITS-1:0]),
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
    last_flag[write_pointer[POINTER_BITS-1:0]] <= write_last;
  end

  // Read beside the macros, so the flag is valid with the macro data
  always_ff @(posedge clk) begin
    if (read_request) begin
      read_last <= last_flag[read_pointer[POINTER_BITS-1:0]];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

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

  logic [POINTER_BITS:0] fill;

  assign fill = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write_valid && fill == (POINTER_BITS+1)'(FIFO_ENTRIES)))
        else $error("result FIFO overflow");
      assert (!(read_request && !not_empty))
        else $error("result FIFO read while empty");
    end
  end
`endif

endmodule
