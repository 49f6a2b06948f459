// =============================================================================
// mxu_partition_body.svh : partition logic shared by both row counts
// =============================================================================

  typedef logic [$clog2(ROWS)-1:0] acc_row_t;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Pin registers (P0)
  // ===========================================================================

  // Local reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Row control
  logic row_valid;
  logic row_swap;
  logic row_clear;
  logic row_drain;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      row_valid <= 1'b0;
      row_swap  <= 1'b0;
      row_clear <= 1'b0;
      row_drain <= 1'b0;
    end else begin
      row_valid <= iss_valid;
      row_swap  <= iss_valid && iss_swap;
      row_clear <= iss_valid && iss_clear;
      row_drain <= iss_valid && iss_drain;
    end
  end

  // Row operands
  logic        row_clock;
  logic [63:0] row_a;
  logic [1:0]  row_a_format;
  logic [1:0]  row_b_format;
  acc_row_t    row_acc_row;

  mxu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (iss_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_a        <= iss_a;
    row_a_format <= iss_a_format;
    row_b_format <= iss_b_format;
    row_acc_row  <= iss_acc_row;
  end

  // Shadow preload request
  logic       bload;
  logic       bload_bank;
  logic [7:0] bload_address;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bload <= 1'b0;
    end else begin
      bload <= iss_bload;
    end
  end

  always_ff @(posedge clk) begin
    bload_bank    <= iss_bbank;
    bload_address <= iss_baddr;
  end

  // B word write
  logic        bwr_clock;
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bwr_valid;
    end
  end

  mxu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bwr_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (bwr_clock)
  );

  always_ff @(posedge bwr_clock) begin
    write_bank    <= bwr_bank;
    write_address <= bwr_addr;
    write_data    <= bwr_data;
  end

  // ===========================================================================
  // B banks and read sequencer
  // ===========================================================================

  logic [1:0]         read_enable;
  logic [7:0]         read_address;
  logic [1:0][63:0]   bank_read_data;
  logic [1:0]         bank_write;
  logic [COLUMNS-1:0] shadow_write;
  logic [63:0]        shadow_data;

  mxu_b_sequencer u_b_sequencer (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .load           (bload),
    .load_bank      (bload_bank),
    .load_address   (bload_address),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .bank_read_data (bank_read_data),
    .shadow_write   (shadow_write),
    .shadow_data    (shadow_data)
  );

  assign bank_write[0] = write_valid && !write_bank;
  assign bank_write[1] = write_valid && write_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mxu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_write[b] || read_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? write_address : read_address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ===========================================================================
  // Columns
  // ===========================================================================

  logic [COLUMNS-1:0]      acc_read;
  acc_row_t [COLUMNS-1:0]  acc_read_row;
  logic [COLUMNS-1:0]      acc_write;
  acc_row_t [COLUMNS-1:0]  acc_write_row;
  logic [RESULT_BITS-1:0]  acc_read_data;
  logic [RESULT_BITS-1:0]  acc_write_data;
  logic [COLUMNS-1:0]      result_valid;
  logic [RESULT_BITS-1:0]  result_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mxu_column #(
      .ROWS (ROWS)
    ) u_column (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .row_valid      (row_valid),
      .row_a          (row_a),
      .row_swap       (row_swap),
      .row_clear      (row_clear),
      .row_drain      (row_drain),
      .row_a_format   (row_a_format),
      .row_b_format   (row_b_format),
      .row_acc_row    (row_acc_row),
      .shadow_write   (shadow_write[c]),
      .shadow_data    (shadow_data),
      .acc_read       (acc_read[c]),
      .acc_read_row   (acc_read_row[c]),
      .acc_read_data  (acc_read_data[32*c +: 32]),
      .acc_write      (acc_write[c]),
      .acc_write_row  (acc_write_row[c]),
      .acc_write_data (acc_write_data[32*c +: 32]),
      .result_valid   (result_valid[c]),
      .result_data    (result_data[32*c +: 32])
    );
  end

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // Columns run in lockstep, so column 0 addresses every macro
  mxu_accumulator_memory #(
    .ROWS (ROWS)
  ) u_accumulators (
    .clk          (clk),
    .read_enable  (acc_read[0]),
    .read_row     (acc_read_row[0]),
    .read_data    (acc_read_data),
    .write_enable (acc_write[0]),
    .write_row    (acc_write_row[0]),
    .write_data   (acc_write_data)
  );

  // ===========================================================================
  // Result register (R0)
  // ===========================================================================

  logic result_clock;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid[0];
    end
  end

  mxu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid[0] || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_data <= result_data;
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
    if (!rst_n_q) begin
      checks_armed <= 1'b1;
    end
  end

  logic [PARTITION_LATENCY-1:0] drain_history;

  // Drain rows seen at the pins, aligned with res_valid
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drain_history <= '0;
    end else begin
      drain_history <= {drain_history[PARTITION_LATENCY-2:0], iss_valid && iss_drain};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_q && checks_armed) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(read_enable[b] && bank_write[b]))
          else $error("B bank %0d read and written in one cycle", b);
      end

      assert (res_valid == drain_history[PARTITION_LATENCY-1])
        else $error("res_valid %0b where the drain row history gives %0b",
                    res_valid, drain_history[PARTITION_LATENCY-1]);

      assert (result_valid == {COLUMNS{result_valid[0]}})
        else $error("columns disagree on result_valid");

      assert (acc_read == {COLUMNS{acc_read[0]}} && acc_write == {COLUMNS{acc_write[0]}})
        else $error("columns disagree on accumulator enables");

      for (int c = 1; c < COLUMNS; c++) begin
        assert (!acc_read[0] || acc_read_row[c] == acc_read_row[0])
          else $error("column %0d reads another accumulator row", c);
        assert (!acc_write[0] || acc_write_row[c] == acc_write_row[0])
          else $error("column %0d writes another accumulator row", c);
      end
    end
  end
`endif
