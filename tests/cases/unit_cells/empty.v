// ==============================================================================
// empty.v
// cc_slice netlist with its ports and no cell
// ==============================================================================

module cc_slice(core_clk, rst_n, ack_valid, ack_credit);
  input core_clk;
  wire core_clk;
  input rst_n;
  wire rst_n;
  input ack_valid;
  wire ack_valid;
  output ack_credit;
  wire ack_credit;
  assign ack_credit = 1'h0;
endmodule
