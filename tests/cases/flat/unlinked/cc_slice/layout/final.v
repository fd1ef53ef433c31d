module cc_slice_partition (core_clk,
    rst_n,
    ack_credit);
 input core_clk;
 input rst_n;
 output ack_credit;

 DFFHQNx1_ASAP7_75t_L credit_reg (.CLK(core_clk),
    .D(rst_n),
    .QN(ack_credit));
endmodule
