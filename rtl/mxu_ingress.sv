// =============================================================================
// mxu_ingress.sv : skid buffer on the ingress port
// =============================================================================

module mxu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_first,
  output logic [127:0] beat_data
);

  logic         main_valid_q;
  logic         main_first_q;
  logic [127:0] main_data_q;
  logic         skid_valid_q;
  logic         skid_first_q;
  logic [127:0] skid_data_q;
  logic         ready_q;
  logic         open_q;
  logic         accept;
  logic         main_free;

  assign accept    = in_valid && open_q;
  assign main_free = !main_valid_q || beat_ready;

  // ---------------------------------------------------------------------------
  // Valid bits and ready
  // ---------------------------------------------------------------------------

  // ready_q is kept equal to !skid_valid_q while the port is open, so that
  // in_ready comes from a flop. port_open clears it alone, two edges before
  // rst_n resets the buffer. open_q repeats ready_q for the buffer's own
  // logic, so the port's register drives its pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= skid_valid_q || accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_open) begin
      ready_q <= 1'b0;
      open_q  <= 1'b0;
    end else if (main_free) begin
      ready_q <= 1'b1;
      open_q  <= 1'b1;
    end else if (accept) begin
      ready_q <= 1'b0;
      open_q  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat registers
  // ---------------------------------------------------------------------------

  logic main_clock;
  logic skid_clock;

  mxu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  mxu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (open_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid_q) begin
      main_first_q <= skid_first_q;
      main_data_q  <= skid_data_q;
    end else begin
      main_first_q <= in_first;
      main_data_q  <= in_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_first_q <= in_first;
    skid_data_q  <= in_data;
  end

  assign in_ready   = ready_q;
  assign beat_valid = main_valid_q;
  assign beat_first = main_first_q;
  assign beat_data  = main_data_q;

endmodule
