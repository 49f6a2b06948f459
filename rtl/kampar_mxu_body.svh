// =============================================================================
// kampar_mxu_body.svh : tile logic shared by both row counts
// =============================================================================

  typedef logic [$clog2(ROWS)-1:0]   acc_row_t;
  typedef logic [$clog2(ROWS+1)-1:0] row_count_t;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  // rst_q0 feeds one rst_q1 copy for each pocket, and each partition registers
  // rst_q0 once more at its pins. Every register of the tile thus sees reset
  // at the same depth, and no wide reset net crosses the die. rst_q1_south
  // serves the ingress, decoder, loaders and issue stage, rst_q1_north the
  // egress.
  logic rst_q0;
  logic rst_q1_south;
  logic rst_q1_north;

  always_ff @(posedge clk) begin
    rst_q0 <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_q1_south <= rst_q0;
    rst_q1_north <= rst_q0;
  end

  // in_ready and out_valid drop from their own registers at every edge at
  // which port_open is low. The ports thus close from the first edge that
  // samples reset and stay closed for the edge after a one-cycle reset, at
  // which rst_q1 has not yet acted.
  logic port_open;

  assign port_open = rst_n && rst_q0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic [127:0] beat_data;

  mxu_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_q1_south),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_first (beat_first),
    .beat_data  (beat_data)
  );

  // ---------------------------------------------------------------------------
  // Decoder and job queue
  // ---------------------------------------------------------------------------

  logic       a_load_valid;
  logic       a_load_ready;
  logic       a_load_bank;
  logic [7:0] a_load_address;
  logic       b_load_valid;
  logic       b_load_ready;
  logic [1:0] b_load_partition;
  logic       b_load_bank;
  logic [7:0] b_load_address;

  logic       head_valid;
  logic       head_status;
  logic [3:0] head_code;
  logic [1:0] head_a_format;
  logic [1:0] head_b_format;
  row_count_t head_last_row;
  logic [7:0] head_last_pass;
  acc_row_t   head_acc_base;
  logic       head_a_bank;
  logic [7:0] head_a_base;
  logic       head_b_bank;
  logic [7:0] head_b_base;
  logic       head_clear;
  logic       head_drain;
  logic       wait_valid;
  logic       wait_status;
  logic       wait_b_bank;
  logic [7:0] wait_b_base;
  logic       pop;

  mxu_decoder #(
    .ROWS (ROWS)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_q1_south),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .a_load_valid     (a_load_valid),
    .a_load_bank      (a_load_bank),
    .a_load_address   (a_load_address),
    .a_load_ready     (a_load_ready),
    .b_load_valid     (b_load_valid),
    .b_load_partition (b_load_partition),
    .b_load_bank      (b_load_bank),
    .b_load_address   (b_load_address),
    .b_load_ready     (b_load_ready),
    .head_valid       (head_valid),
    .head_status      (head_status),
    .head_code        (head_code),
    .head_a_format    (head_a_format),
    .head_b_format    (head_b_format),
    .head_last_row    (head_last_row),
    .head_last_pass   (head_last_pass),
    .head_acc_base    (head_acc_base),
    .head_a_bank      (head_a_bank),
    .head_a_base      (head_a_base),
    .head_b_bank      (head_b_bank),
    .head_b_base      (head_b_base),
    .head_clear       (head_clear),
    .head_drain       (head_drain),
    .wait_valid       (wait_valid),
    .wait_status      (wait_status),
    .wait_b_bank      (wait_b_bank),
    .wait_b_base      (wait_b_base),
    .pop              (pop)
  );

  // ---------------------------------------------------------------------------
  // A staging and B loader
  // ---------------------------------------------------------------------------

  logic                  a_read_enable;
  logic                  a_read_bank;
  logic [7:0]            a_read_address;
  logic [63:0]           a_read_data;
  logic [PARTITIONS-1:0] bwr_valid;
  logic                  bwr_bank;
  logic [7:0]            bwr_addr;
  logic [63:0]           bwr_data;

  mxu_a_staging u_a_staging (
    .clk          (clk),
    .rst_n        (rst_q1_south),
    .load_valid   (a_load_valid),
    .load_ready   (a_load_ready),
    .load_bank    (a_load_bank),
    .load_address (a_load_address),
    .load_data    (beat_data),
    .read_enable  (a_read_enable),
    .read_bank    (a_read_bank),
    .read_address (a_read_address),
    .read_data    (a_read_data)
  );

  mxu_b_loader u_b_loader (
    .clk            (clk),
    .rst_n          (rst_q1_south),
    .scan_en        (scan_en),
    .load_valid     (b_load_valid),
    .load_ready     (b_load_ready),
    .load_partition (b_load_partition),
    .load_bank      (b_load_bank),
    .load_address   (b_load_address),
    .load_data      (beat_data),
    .bwr_valid      (bwr_valid),
    .bwr_bank       (bwr_bank),
    .bwr_addr       (bwr_addr),
    .bwr_data       (bwr_data)
  );

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic [1:0]       iss_valid;
  logic [1:0][63:0] iss_a;
  logic [1:0]       iss_swap;
  logic [1:0]       iss_clear;
  logic [1:0]       iss_drain;
  logic [1:0][1:0]  iss_a_format;
  logic [1:0][1:0]  iss_b_format;
  acc_row_t [1:0]   iss_acc_row;
  logic [1:0]       iss_bload;
  logic [1:0]       iss_bbank;
  logic [1:0][7:0]  iss_baddr;
  logic             credit_return;
  logic             row_valid;
  logic             row_last;
  logic             status_valid;
  logic [3:0]       status_code;

  mxu_issue #(
    .ROWS (ROWS)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_q1_south),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_status    (head_status),
    .head_code      (head_code),
    .head_a_format  (head_a_format),
    .head_b_format  (head_b_format),
    .head_last_row  (head_last_row),
    .head_last_pass (head_last_pass),
    .head_acc_base  (head_acc_base),
    .head_a_bank    (head_a_bank),
    .head_a_base    (head_a_base),
    .head_b_bank    (head_b_bank),
    .head_b_base    (head_b_base),
    .head_clear     (head_clear),
    .head_drain     (head_drain),
    .wait_valid     (wait_valid),
    .wait_status    (wait_status),
    .wait_b_bank    (wait_b_bank),
    .wait_b_base    (wait_b_base),
    .pop            (pop),
    .a_read_enable  (a_read_enable),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .a_read_data    (a_read_data),
    .iss_valid      (iss_valid),
    .iss_a          (iss_a),
    .iss_swap       (iss_swap),
    .iss_clear      (iss_clear),
    .iss_drain      (iss_drain),
    .iss_a_format   (iss_a_format),
    .iss_b_format   (iss_b_format),
    .iss_acc_row    (iss_acc_row),
    .iss_bload      (iss_bload),
    .iss_bbank      (iss_bbank),
    .iss_baddr      (iss_baddr),
    .credit_return  (credit_return),
    .row_valid      (row_valid),
    .row_last       (row_last),
    .status_valid   (status_valid),
    .status_code    (status_code)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Broadcast copy 0 feeds the north pair (u_part0, u_part1), copy 1 the south pair.
  // The including file names its product's partition in MXU_PARTITION_MODULE.
  logic [PARTITIONS-1:0]                 res_valid;
  logic [PARTITIONS-1:0][RESULT_BITS-1:0] res_data;

  `MXU_PARTITION_MODULE u_part0 (
    .clk          (clk),
    .rst_n        (rst_q0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .iss_valid    (iss_valid[0]),
    .iss_a        (iss_a[0]),
    .iss_swap     (iss_swap[0]),
    .iss_clear    (iss_clear[0]),
    .iss_drain    (iss_drain[0]),
    .iss_a_format (iss_a_format[0]),
    .iss_b_format (iss_b_format[0]),
    .iss_acc_row  (iss_acc_row[0]),
    .iss_bload    (iss_bload[0]),
    .iss_bbank    (iss_bbank[0]),
    .iss_baddr    (iss_baddr[0]),
    .bwr_valid    (bwr_valid[0]),
    .bwr_bank     (bwr_bank),
    .bwr_addr     (bwr_addr),
    .bwr_data     (bwr_data),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0])
  );

  `MXU_PARTITION_MODULE u_part1 (
    .clk          (clk),
    .rst_n        (rst_q0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .iss_valid    (iss_valid[0]),
    .iss_a        (iss_a[0]),
    .iss_swap     (iss_swap[0]),
    .iss_clear    (iss_clear[0]),
    .iss_drain    (iss_drain[0]),
    .iss_a_format (iss_a_format[0]),
    .iss_b_format (iss_b_format[0]),
    .iss_acc_row  (iss_acc_row[0]),
    .iss_bload    (iss_bload[0]),
    .iss_bbank    (iss_bbank[0]),
    .iss_baddr    (iss_baddr[0]),
    .bwr_valid    (bwr_valid[1]),
    .bwr_bank     (bwr_bank),
    .bwr_addr     (bwr_addr),
    .bwr_data     (bwr_data),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1])
  );

  `MXU_PARTITION_MODULE u_part2 (
    .clk          (clk),
    .rst_n        (rst_q0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .iss_valid    (iss_valid[1]),
    .iss_a        (iss_a[1]),
    .iss_swap     (iss_swap[1]),
    .iss_clear    (iss_clear[1]),
    .iss_drain    (iss_drain[1]),
    .iss_a_format (iss_a_format[1]),
    .iss_b_format (iss_b_format[1]),
    .iss_acc_row  (iss_acc_row[1]),
    .iss_bload    (iss_bload[1]),
    .iss_bbank    (iss_bbank[1]),
    .iss_baddr    (iss_baddr[1]),
    .bwr_valid    (bwr_valid[2]),
    .bwr_bank     (bwr_bank),
    .bwr_addr     (bwr_addr),
    .bwr_data     (bwr_data),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2])
  );

  `MXU_PARTITION_MODULE u_part3 (
    .clk          (clk),
    .rst_n        (rst_q0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .iss_valid    (iss_valid[1]),
    .iss_a        (iss_a[1]),
    .iss_swap     (iss_swap[1]),
    .iss_clear    (iss_clear[1]),
    .iss_drain    (iss_drain[1]),
    .iss_a_format (iss_a_format[1]),
    .iss_b_format (iss_b_format[1]),
    .iss_acc_row  (iss_acc_row[1]),
    .iss_bload    (iss_bload[1]),
    .iss_bbank    (iss_bbank[1]),
    .iss_baddr    (iss_baddr[1]),
    .bwr_valid    (bwr_valid[3]),
    .bwr_bank     (bwr_bank),
    .bwr_addr     (bwr_addr),
    .bwr_data     (bwr_data),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3])
  );

  // The top's own chains are stitched in layout
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic [3:0] revision;

  mxu_revision #(.VALUE(REVISION)) u_revision (
    .revision (revision)
  );

  mxu_egress #(
    .ROWS (ROWS)
  ) u_egress (
    .clk           (clk),
    .rst_n         (rst_q1_north),
    .port_open     (port_open),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_data      (res_data),
    .row_last      (row_last),
    .status_valid  (status_valid),
    .status_code   (status_code),
    .revision      (revision),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_data      (out_data)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for the first reset, because gate-level runs start from
  // random state. They arm on rst_q0, which the partitions and rst_q1_south
  // both register, so that a random low rst_q1_south alone cannot arm them
  // while the partitions have not yet been reset.
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_q0) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q1_south && checks_armed) begin
      assert (res_valid[0] == row_valid)
        else $error("partition result valid %0b against drain token %0b", res_valid[0], row_valid);
    end
  end
`endif
