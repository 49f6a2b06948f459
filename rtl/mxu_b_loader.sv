// =============================================================================
// mxu_b_loader.sv : B write gearbox to the partitions
// =============================================================================

module mxu_b_loader
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [1:0]            load_partition,
  input  logic                  load_bank,
  input  logic [7:0]            load_address,
  input  logic [127:0]          load_data,

  output logic [PARTITIONS-1:0] bwr_valid,
  output logic                  bwr_bank,
  output logic [7:0]            bwr_addr,
  output logic [63:0]           bwr_data
);

  // ---------------------------------------------------------------------------
  // Write gearbox
  // ---------------------------------------------------------------------------

  // The beat is held upstream for two cycles: low word first, then high word.
  // The half flag is kept twice, one copy for the word select and one for the
  // handshake, so that the decoder does not wait on the select's fanout.
  logic upper_q;
  logic upper_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q        <= 1'b0;
      upper_select_q <= 1'b0;
    end else if (load_valid) begin
      upper_q        <= !upper_q;
      upper_select_q <= !upper_select_q;
    end
  end

  assign load_ready = upper_q;

  // ---------------------------------------------------------------------------
  // Partition write port
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] valid_q;
  logic                  bank_q;
  logic [7:0]            address_q;
  logic [63:0]           data_q;
  logic                  word_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        valid_q[p] <= load_valid && load_partition == p[1:0];
      end
    end
  end

  // Word registers are clocked only while a load runs
  mxu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    bank_q    <= load_bank;
    address_q <= load_address + {7'd0, upper_select_q};
    data_q    <= upper_select_q ? load_data[127:64] : load_data[63:0];
  end

  assign bwr_valid = valid_q;
  assign bwr_bank  = bank_q;
  assign bwr_addr  = address_q;
  assign bwr_data  = data_q;

endmodule
