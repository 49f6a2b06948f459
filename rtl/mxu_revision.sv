// =============================================================================
// mxu_revision.sv : metal revision field on tie cell pairs
// =============================================================================

// Each bit has a tie-high and a tie-low cell of its own, and its net is on
// one of the two. A metal change moves the net to the other cell. Synthesis
// and layout keep the eight cells and their nets as they are (dont_touch),
// so no step merges the ties or folds the constants into the beat logic.
module mxu_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  (* keep *) logic [3:0] high;
  (* keep *) logic [3:0] low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_high_0 (.H (high[0]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_0  (.L (low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_high_1 (.H (high[1]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_1  (.L (low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_high_2 (.H (high[2]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_2  (.L (low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_high_3 (.H (high[3]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_3  (.L (low[3]));

  assign revision[0] = VALUE[0] ? high[0] : low[0];
  assign revision[1] = VALUE[1] ? high[1] : low[1];
  assign revision[2] = VALUE[2] ? high[2] : low[2];
  assign revision[3] = VALUE[3] ? high[3] : low[3];

endmodule
