// =============================================================================
// mxu_b_sequencer.sv : B bank reads into the column shadows
// =============================================================================

module mxu_b_sequencer
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic                  load_bank,
  input  logic [7:0]            load_address,
  output logic [1:0]            read_enable,
  output logic [7:0]            read_address,
  input  logic [1:0][63:0]      bank_read_data,
  output logic [COLUMNS-1:0]    shadow_write,
  output logic [63:0]           shadow_data
);

  // The last shadow write lands COLUMNS + 3 edges after the load is at the
  // partition pins, and the swap row samples the shadows one edge later.
  if (COLUMNS + 3 > B_LOAD_CYCLES) begin : g_load_too_short
    $error("B_LOAD_CYCLES is too short for COLUMNS reads");
  end

  // ===========================================================================
  // Read sequence
  // ===========================================================================

  logic [COLUMNS-1:0] read_column;
  logic               read_bank;
  logic               reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_column <= '0;
    end else if (load) begin
      read_column <= COLUMNS'(1);
    end else begin
      read_column <= read_column << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_bank    <= load_bank;
      read_address <= load_address;
    end else if (reading) begin
      read_address <= read_address + 8'd1;
    end
  end

  assign reading        = |read_column;
  assign read_enable[0] = reading && !read_bank;
  assign read_enable[1] = reading && read_bank;

  // ===========================================================================
  // Read data to the shadows
  // ===========================================================================

  logic [COLUMNS-1:0] data_column;
  logic               data_bank;
  logic               data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_column  <= '0;
      shadow_write <= '0;
    end else begin
      data_column  <= read_column;
      shadow_write <= data_column;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
  end

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|data_column || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // Macro data arrives late in the cycle, so it goes straight into a register
  always_ff @(posedge data_clock) begin
    shadow_data <= bank_read_data[data_bank];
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(load && reading))
        else $error("B preload started while the previous one still reads");
    end
  end
`endif

endmodule
