// =============================================================================
// mxu_issue.sv : row sequencer, shadow preload and broadcast
// =============================================================================

module mxu_issue
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         head_valid,
  input  logic                         head_status,
  input  logic [3:0]                   head_code,
  input  logic [1:0]                   head_a_format,
  input  logic [1:0]                   head_b_format,
  input  logic [$clog2(ROWS+1)-1:0]    head_last_row,
  input  logic [7:0]                   head_last_pass,
  input  logic [$clog2(ROWS)-1:0]      head_acc_base,
  input  logic                         head_a_bank,
  input  logic [7:0]                   head_a_base,
  input  logic                         head_b_bank,
  input  logic [7:0]                   head_b_base,
  input  logic                         head_clear,
  input  logic                         head_drain,
  input  logic                         wait_valid,
  input  logic                         wait_status,
  input  logic                         wait_b_bank,
  input  logic [7:0]                   wait_b_base,
  output logic                         pop,

  output logic                         a_read_enable,
  output logic                         a_read_bank,
  output logic [7:0]                   a_read_address,
  input  logic [63:0]                  a_read_data,

  output logic [1:0]                   iss_valid,
  output logic [1:0][63:0]             iss_a,
  output logic [1:0]                   iss_swap,
  output logic [1:0]                   iss_clear,
  output logic [1:0]                   iss_drain,
  output logic [1:0][1:0]              iss_a_format,
  output logic [1:0][1:0]              iss_b_format,
  output logic [1:0][$clog2(ROWS)-1:0] iss_acc_row,
  output logic [1:0]                   iss_bload,
  output logic [1:0]                   iss_bbank,
  output logic [1:0][7:0]              iss_baddr,

  input  logic                         credit_return,
  output logic                         row_valid,
  output logic                         row_last,
  output logic                         status_valid,
  output logic [3:0]                   status_code
);

  localparam int ROW_BITS     = $clog2(ROWS);
  localparam int COUNT_BITS   = $clog2(ROWS + 1);
  localparam int HOLD_BITS    = $clog2(B_LOAD_CYCLES);
  localparam int GAP_BITS     = $clog2(COLUMNS);
  localparam int TOKEN_STAGES = 2 + PARTITION_LATENCY;

  typedef logic [ROW_BITS-1:0]   acc_row_t;
  typedef logic [COUNT_BITS-1:0] row_count_t;

  // ---------------------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------------------

  logic                 started_q;
  row_count_t           row_q;
  logic [7:0]           pass_q;
  logic [7:0]           a_address_q;
  acc_row_t             acc_row_q;
  logic [7:0]           b_next_q;
  logic                 head_loaded_q;
  logic                 wait_loaded_q;
  logic [HOLD_BITS-1:0] hold_q;
  logic [GAP_BITS-1:0]  gap_q;
  logic [6:0]           credits_q;
  logic [ACC_LOOP-1:0]  recent_valid_q;
  acc_row_t             recent_row_q [ACC_LOOP];

  // ---------------------------------------------------------------------------
  // Candidate row
  // ---------------------------------------------------------------------------

  // A job's first row takes its bases straight from the queue head
  acc_row_t   row_acc_row;
  logic [7:0] row_a_address;
  logic [7:0] pass_b_base;
  logic       first_row;
  logic       last_row;
  logic       first_pass;
  logic       last_pass;
  logic       head_job;
  logic       wait_job;
  logic       drain_row;

  assign row_acc_row   = started_q ? acc_row_q : head_acc_base;
  assign row_a_address = started_q ? a_address_q : head_a_base;
  assign pass_b_base   = started_q ? b_next_q : head_b_base + 8'(COLUMNS);
  assign first_row     = row_q == '0;
  assign last_row      = row_q == head_last_row;
  assign first_pass    = pass_q == 8'd0;
  assign last_pass     = pass_q == head_last_pass;
  assign head_job      = head_valid && !head_status;
  assign wait_job      = wait_valid && !wait_status;
  assign drain_row     = head_drain && last_pass;

  // ---------------------------------------------------------------------------
  // Issue conditions
  // ---------------------------------------------------------------------------

  logic [ACC_LOOP-1:0] started_match;
  logic [ACC_LOOP-1:0] fresh_match;
  logic                interlock;
  logic                hold_done;
  logic                gap_done;
  logic                swap_ready;
  logic                credit_ready;
  logic                row_fire;
  logic                status_fire;

  // A row waits while its accumulator row is still inside the read-to-write
  // loop. Both candidates are compared so that the choice comes last, off the
  // path from the history registers.
  always_comb begin
    for (int i = 0; i < ACC_LOOP; i++) begin
      started_match[i] = recent_valid_q[i] && recent_row_q[i] == acc_row_q;
      fresh_match[i]   = recent_valid_q[i] && recent_row_q[i] == head_acc_base;
    end
  end

  assign interlock    = started_q ? |started_match : |fresh_match;
  assign hold_done    = hold_q == '0;
  assign gap_done     = gap_q == '0;
  assign swap_ready   = !first_row || (head_loaded_q && hold_done);
  assign credit_ready = !drain_row || (gap_done && credits_q >= 7'(COLUMNS));
  assign row_fire     = head_job && swap_ready && credit_ready && !interlock;
  assign status_fire  = head_valid && head_status && gap_done && credits_q != 7'd0;
  assign pop          = (row_fire && last_row && last_pass) || status_fire;

  // ---------------------------------------------------------------------------
  // Shadow preload
  // ---------------------------------------------------------------------------

  // The first row of each pass carries the preload of the next pass in issue
  // order. A job that entered the queue too late for that, or found the tile
  // idle, is preloaded alone once the shadows are free.
  logic       bload_pass;
  logic       bload_wait_with_row;
  logic       bload_wait_alone;
  logic       bload_head_alone;
  logic       bload_wait;
  logic       bload;
  logic       bload_bank;
  logic [7:0] bload_base;

  assign bload_pass          = row_fire && first_row && !last_pass;
  assign bload_wait_with_row = row_fire && first_row && last_pass && wait_job && !wait_loaded_q;
  assign bload_wait_alone    = wait_job && !wait_loaded_q
                            && (head_status || (head_job && last_pass && !first_row));
  assign bload_head_alone    = head_job && !started_q && !head_loaded_q;
  assign bload_wait          = bload_wait_with_row || bload_wait_alone;
  assign bload               = bload_pass || bload_wait || bload_head_alone;
  assign bload_bank          = bload_wait ? wait_b_bank : head_b_bank;

  always_comb begin
    if (bload_wait) begin
      bload_base = wait_b_base;
    end else if (bload_pass) begin
      bload_base = pass_b_base;
    end else begin
      bload_base = head_b_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      row_q     <= '0;
      pass_q    <= 8'd0;
    end else if (pop) begin
      started_q <= 1'b0;
      row_q     <= '0;
      pass_q    <= 8'd0;
    end else if (row_fire) begin
      started_q <= 1'b1;
      if (last_row) begin
        row_q  <= '0;
        pass_q <= pass_q + 8'd1;
      end else begin
        row_q <= row_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_fire) begin
      a_address_q <= row_a_address + 8'd1;
      if (last_row) begin
        acc_row_q <= head_acc_base;
      end else begin
        acc_row_q <= row_acc_row + 1'b1;
      end
      if (first_row) begin
        b_next_q <= pass_b_base + 8'(COLUMNS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded_q <= 1'b0;
      wait_loaded_q <= 1'b0;
    end else if (pop) begin
      head_loaded_q <= wait_job && (wait_loaded_q || bload_wait);
      wait_loaded_q <= 1'b0;
    end else begin
      head_loaded_q <= head_loaded_q || bload_head_alone;
      wait_loaded_q <= wait_loaded_q || bload_wait;
    end
  end

  // Swap rows wait out the shadow load time after every preload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (bload) begin
      hold_q <= HOLD_BITS'(B_LOAD_CYCLES - 1);
    end else if (!hold_done) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator interlock history
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid_q <= '0;
    end else begin
      recent_valid_q <= {recent_valid_q[ACC_LOOP-2:0], row_fire};
    end
  end

  always_ff @(posedge clk) begin
    recent_row_q[0] <= row_acc_row;
    for (int i = 1; i < ACC_LOOP; i++) begin
      recent_row_q[i] <= recent_row_q[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Egress spacing and credits
  // ---------------------------------------------------------------------------

  logic [7:0] credits_taken;
  logic [7:0] credits_next;

  assign credits_taken = (row_fire && drain_row) ? 8'(COLUMNS) : {7'd0, status_fire};
  assign credits_next  = {1'b0, credits_q} - credits_taken + {7'd0, credit_return};

  // A drained row occupies the egress write port for COLUMNS cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= '0;
    end else if (row_fire && drain_row) begin
      gap_q <= GAP_BITS'(COLUMNS - 1);
    end else if (!gap_done) begin
      gap_q <= gap_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 7'(FIFO_ENTRIES);
    end else begin
      credits_q <= credits_next[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // I0: A bank read and control bundle
  // ---------------------------------------------------------------------------

  assign a_read_enable  = row_fire;
  assign a_read_bank    = head_a_bank;
  assign a_read_address = row_a_address;

  logic       i0_valid_q;
  logic       i0_swap_q;
  logic       i0_clear_q;
  logic       i0_bload_q;
  logic [1:0] i0_a_format_q;
  logic [1:0] i0_b_format_q;
  acc_row_t   i0_acc_row_q;
  logic       i0_bbank_q;
  logic [7:0] i0_baddr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid_q <= 1'b0;
      i0_swap_q  <= 1'b0;
      i0_clear_q <= 1'b0;
      i0_bload_q <= 1'b0;
    end else begin
      i0_valid_q <= row_fire;
      i0_swap_q  <= row_fire && first_row;
      i0_clear_q <= row_fire && head_clear && first_pass;
      i0_bload_q <= bload;
    end
  end

  // The row payload only changes with the head or an issued row, so it is
  // loaded every cycle to keep row_fire off these enables.
  always_ff @(posedge clk) begin
    i0_a_format_q <= head_a_format;
    i0_b_format_q <= head_b_format;
    i0_acc_row_q  <= row_acc_row;
  end

  // Preload address
  logic preload_clock;

  mxu_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (bload),
    .test_enable (scan_en),
    .gated_clk   (preload_clock)
  );

  always_ff @(posedge preload_clock) begin
    i0_bbank_q <= bload_bank;
    i0_baddr_q <= bload_base;
  end

  // ---------------------------------------------------------------------------
  // Result token delay line
  // ---------------------------------------------------------------------------

  // Stage 0 is the I0 register; the last stage meets the partitions' res_valid
  logic [TOKEN_STAGES-1:0] token_drain_q;
  logic [TOKEN_STAGES-1:0] token_last_q;
  logic [TOKEN_STAGES-1:0] token_status_q;
  logic [3:0]              token_code_q [TOKEN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_drain_q  <= '0;
      token_last_q   <= '0;
      token_status_q <= '0;
    end else begin
      token_drain_q  <= {token_drain_q[TOKEN_STAGES-2:0], row_fire && drain_row};
      token_last_q   <= {token_last_q[TOKEN_STAGES-2:0], row_fire && drain_row && last_row};
      token_status_q <= {token_status_q[TOKEN_STAGES-2:0], status_fire};
    end
  end

  // Codes are read only beside a status token, so the line stops while none
  // is in it, and a code keeps its place beside its token.
  logic code_clock;

  mxu_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (status_fire || (|token_status_q[TOKEN_STAGES-2:0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  always_ff @(posedge code_clock) begin
    if (!rst_n) begin
      for (int i = 0; i < TOKEN_STAGES; i++) begin
        token_code_q[i] <= 4'd0;
      end
    end else begin
      token_code_q[0] <= status_fire ? head_code : 4'd0;
      for (int i = 1; i < TOKEN_STAGES; i++) begin
        token_code_q[i] <= token_code_q[i-1];
      end
    end
  end

  assign row_valid    = token_drain_q[TOKEN_STAGES-1];
  assign row_last     = token_last_q[TOKEN_STAGES-1];
  assign status_valid = token_status_q[TOKEN_STAGES-1];
  assign status_code  = token_code_q[TOKEN_STAGES-1];

  // ---------------------------------------------------------------------------
  // I1: broadcast registers, one copy for each pair of partitions
  // ---------------------------------------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic        row_clock;
    logic        bload_clock;
    logic        copy_valid_q;
    logic        copy_swap_q;
    logic        copy_clear_q;
    logic        copy_drain_q;
    logic        copy_bload_q;
    logic [63:0] copy_a_q;
    logic [1:0]  copy_a_format_q;
    logic [1:0]  copy_b_format_q;
    acc_row_t    copy_acc_row_q;
    logic        copy_bbank_q;
    logic [7:0]  copy_baddr_q;

    // Row payload is clocked only when a row moves on
    mxu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (i0_valid_q || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid_q <= 1'b0;
        copy_swap_q  <= 1'b0;
        copy_clear_q <= 1'b0;
        copy_drain_q <= 1'b0;
        copy_bload_q <= 1'b0;
      end else begin
        copy_valid_q <= i0_valid_q;
        copy_swap_q  <= i0_swap_q;
        copy_clear_q <= i0_clear_q;
        copy_drain_q <= token_drain_q[0];
        copy_bload_q <= i0_bload_q;
      end
    end

    always_ff @(posedge row_clock) begin
      copy_a_q        <= a_read_data;
      copy_a_format_q <= i0_a_format_q;
      copy_b_format_q <= i0_b_format_q;
      copy_acc_row_q  <= i0_acc_row_q;
    end

    mxu_clock_gate u_bload_gate (
      .clk         (clk),
      .enable      (i0_bload_q),
      .test_enable (scan_en),
      .gated_clk   (bload_clock)
    );

    always_ff @(posedge bload_clock) begin
      copy_bbank_q <= i0_bbank_q;
      copy_baddr_q <= i0_baddr_q;
    end

    assign iss_valid[pair]    = copy_valid_q;
    assign iss_a[pair]        = copy_a_q;
    assign iss_swap[pair]     = copy_swap_q;
    assign iss_clear[pair]    = copy_clear_q;
    assign iss_drain[pair]    = copy_drain_q;
    assign iss_a_format[pair] = copy_a_format_q;
    assign iss_b_format[pair] = copy_b_format_q;
    assign iss_acc_row[pair]  = copy_acc_row_q;
    assign iss_bload[pair]    = copy_bload_q;
    assign iss_bbank[pair]    = copy_bbank_q;
    assign iss_baddr[pair]    = copy_baddr_q;
  end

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
      assert (credits_next <= 8'(FIFO_ENTRIES))
        else $error("egress credits out of range: %0d", $signed(credits_next));
    end
  end
`endif

endmodule
