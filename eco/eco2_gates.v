// =============================================================================
// eco2_gates.v : ECO 2 mapped onto the spare cluster's cells
// =============================================================================

// eco2_logic.sv by hand on four clusters' worth of cells. Synthesis maps it
// onto 18 NAND2, and a cluster holds two, so its netlist would spread over
// nine clusters.
module eco2_logic (value_n, accept, enable, reset, error_n, open_n, error_next,
                   accept_new, enable_new, error_new);
  input  [15:0] value_n;
  input         accept;
  input         enable;
  input         reset;
  input  [3:0]  error_n;
  input         open_n;
  input  [2:0]  error_next;
  output        accept_new;
  output        enable_new;
  output [2:0]  error_new;

  wire [6:0] group_or;
  wire [2:0] group_and;
  wire       reserved;
  wire       reserved_n;
  wire       accept_n;
  wire       enable_n;
  wire       hold_enable;
  wire [1:0] error_or;
  wire       open;
  wire       error_none;
  wire       set_reserved_n;
  wire       set_reserved;

  // reserved: OR of the value's bits 31 to 16 from their inverted outputs
  NAND3x1_ASAP7_75t_L  reserved_or_0 (.Y(group_or[0]), .A(value_n[0]), .B(value_n[1]), .C(value_n[2]));
  NAND2xp5_ASAP7_75t_L reserved_or_1 (.Y(group_or[1]), .A(value_n[3]), .B(value_n[4]));
  NAND2xp5_ASAP7_75t_L reserved_or_2 (.Y(group_or[2]), .A(value_n[5]), .B(value_n[6]));
  NAND3x1_ASAP7_75t_L  reserved_or_3 (.Y(group_or[3]), .A(value_n[7]), .B(value_n[8]), .C(value_n[9]));
  NAND2xp5_ASAP7_75t_L reserved_or_4 (.Y(group_or[4]), .A(value_n[10]), .B(value_n[11]));
  NAND2xp5_ASAP7_75t_L reserved_or_5 (.Y(group_or[5]), .A(value_n[12]), .B(value_n[13]));
  NAND2xp5_ASAP7_75t_L reserved_or_6 (.Y(group_or[6]), .A(value_n[14]), .B(value_n[15]));
  NOR3x1_ASAP7_75t_L   reserved_and_0 (.Y(group_and[0]), .A(group_or[0]), .B(group_or[1]), .C(group_or[2]));
  NOR3x1_ASAP7_75t_L   reserved_and_1 (.Y(group_and[1]), .A(group_or[3]), .B(group_or[4]), .C(group_or[5]));
  INVxp67_ASAP7_75t_L  reserved_and_2 (.Y(group_and[2]), .A(group_or[6]));
  NAND3x1_ASAP7_75t_L  reserved_any (.Y(reserved), .A(group_and[0]), .B(group_and[1]), .C(group_and[2]));
  INVxp67_ASAP7_75t_L  reserved_none (.Y(reserved_n), .A(reserved));

  // config_written_q and the config clock gate
  INVxp67_ASAP7_75t_L  accept_invert (.Y(accept_n), .A(accept));
  NOR2xp67_ASAP7_75t_L accept_kept (.Y(accept_new), .A(accept_n), .B(reserved));
  INVxp67_ASAP7_75t_L  enable_invert (.Y(enable_n), .A(enable));
  NOR2xp67_ASAP7_75t_L enable_hold (.Y(hold_enable), .A(reserved_n), .B(reset));
  NOR2xp67_ASAP7_75t_L enable_kept (.Y(enable_new), .A(enable_n), .B(hold_enable));

  // error_q: code 13 where no error is held and no load is open
  NAND2xp5_ASAP7_75t_L error_any_0 (.Y(error_or[0]), .A(error_n[0]), .B(error_n[1]));
  NAND2xp5_ASAP7_75t_L error_any_1 (.Y(error_or[1]), .A(error_n[2]), .B(error_n[3]));
  INVxp67_ASAP7_75t_L  open_invert (.Y(open), .A(open_n));
  NOR3x1_ASAP7_75t_L   error_clear (.Y(error_none), .A(error_or[0]), .B(error_or[1]), .C(open));
  NAND3x1_ASAP7_75t_L  code_set_n (.Y(set_reserved_n), .A(accept), .B(reserved), .C(error_none));
  INVxp67_ASAP7_75t_L  code_set (.Y(set_reserved), .A(set_reserved_n));
  XOR2xp5_ASAP7_75t_L  code_bit_0 (.Y(error_new[0]), .A(error_next[0]), .B(set_reserved));
  XOR2xp5_ASAP7_75t_L  code_bit_2 (.Y(error_new[1]), .A(error_next[1]), .B(set_reserved));
  XOR2xp5_ASAP7_75t_L  code_bit_3 (.Y(error_new[2]), .A(error_next[2]), .B(set_reserved));

endmodule
