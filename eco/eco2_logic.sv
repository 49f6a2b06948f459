// =============================================================================
// eco2_logic.sv : ECO 2 at the decoder's registers, for spare cells
// =============================================================================

// The change of eco2.patch restated on the base netlist's signals, which the
// metal stage maps onto spare cells. Registers are read through their
// inverted outputs, as the scan flops have only QN. accept and enable are
// the base's next state of config_written_q and the config clock gate's
// enable, which is also high in reset, and reset is high while the
// decoder's reset lasts. error_next is the base's next state of error_q bits
// 0, 2 and 3, which is NONE whenever set_reserved is high, so an XOR sets
// code 13 where an OR would.
module eco2_logic (
  input  logic [15:0] value_n,
  input  logic        accept,
  input  logic        enable,
  input  logic        reset,
  input  logic [3:0]  error_n,
  input  logic        open_n,
  input  logic [2:0]  error_next,
  output logic        accept_new,
  output logic        enable_new,
  output logic [2:0]  error_new
);

  logic reserved;
  logic set_reserved;

  assign reserved     = !(&value_n);
  assign set_reserved = accept && reserved && (&error_n) && open_n;
  assign accept_new   = accept && !reserved;
  assign enable_new   = enable && !(reserved && !reset);
  assign error_new    = error_next ^ {3{set_reserved}};

endmodule
