// =============================================================================
// mxu_a_staging.sv : A staging banks and write gearbox
// =============================================================================

module mxu_a_staging (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_bank,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data
);

  // ---------------------------------------------------------------------------
  // Write gearbox
  // ---------------------------------------------------------------------------

  // The beat is held upstream for two cycles: low word first, then high word.
  // The half flag is kept twice, one copy for the word select and one for the
  // handshake, so that the decoder does not wait on the select's fanout.
  logic        upper_q;
  logic        upper_select_q;
  logic [63:0] write_word;
  logic [7:0]  write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q        <= 1'b0;
      upper_select_q <= 1'b0;
    end else if (load_valid) begin
      upper_q        <= !upper_q;
      upper_select_q <= !upper_select_q;
    end
  end

  assign load_ready    = upper_q;
  assign write_word    = upper_select_q ? load_data[127:64] : load_data[63:0];
  assign write_address = load_address + {7'd0, upper_select_q};

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [63:0] bank_data [2];
  logic        read_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] bank_address;

    assign bank_write[b]  = load_valid && load_bank == b[0];
    assign bank_enable[b] = bank_write[b] || (read_enable && read_bank == b[0]);
    assign bank_address   = bank_write[b] ? write_address : read_address;

    mxu_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address),
      .write_data (write_word),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = read_bank_q ? bank_data[1] : bank_data[0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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
      assert (!(read_enable && load_valid && read_bank == load_bank))
        else $error("A bank %0d read and written in one cycle", read_bank);
    end
  end
`endif

endmodule
