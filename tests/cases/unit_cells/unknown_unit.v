// ==============================================================================
// unknown_unit.v
// cc_slice netlist with a cell outside every unit
// ==============================================================================

module cc_slice(core_clk, ack_valid, ack_credit);
  input core_clk;
  wire core_clk;
  input ack_valid;
  wire ack_valid;
  output ack_credit;
  wire ack_credit;
  INVx1_ASAP7_75t_L \u_issue.cell0  (
    .A(ack_valid),
    .Y(ack_credit)
  );
  INVx1_ASAP7_75t_L \u_spare.cell0  (
    .A(ack_valid),
    .Y()
  );
endmodule
