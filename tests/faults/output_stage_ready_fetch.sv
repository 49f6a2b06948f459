// =============================================================================
// output_stage_ready_fetch.sv : faulty stage, fetch follows out_ready
// =============================================================================

module mxu_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fifo_not_empty,
  output logic         fetch,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data
);

  localparam int SLOTS = 3;

  logic [128:0] slot_q [SLOTS];
  int           held_q;
  logic         in_flight_q;
  logic         send;

  assign out_valid = held_q != 0;
  assign out_last  = slot_q[0][128];
  assign out_data  = slot_q[0][127:0];
  assign send      = out_valid && out_ready;
  assign fetch     = fifo_not_empty && (held_q + int'(in_flight_q) < SLOTS || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q      <= 0;
      in_flight_q <= 1'b0;
    end else begin
      held_q      <= held_q - int'(send) + int'(beat_valid);
      in_flight_q <= fetch;
    end
  end

  // Slots move towards the output on a send
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (beat_valid && i == held_q - int'(send)) begin
        slot_q[i] <= {beat_last, beat_data};
      end else if (send && i < SLOTS - 1) begin
        slot_q[i] <= slot_q[i + 1];
      end
    end
  end

endmodule
