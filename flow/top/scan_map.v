// ==============================================================================
// scan_map.v
// DFFHQN to SDFH swap for cc_top
// ==============================================================================

module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SI(1'b0), .QN(QN));
endmodule
