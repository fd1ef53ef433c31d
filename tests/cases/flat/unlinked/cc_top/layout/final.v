module cc_top (core_clk,
    rst_n,
    credit);
 input core_clk;
 input rst_n;
 output [7:0] credit;

 cc_slice u_slice0 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[0]));
 cc_slice u_slice1 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[1]));
 cc_slice u_slice2 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[2]));
 cc_slice u_slice3 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[3]));
 cc_slice u_slice4 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[4]));
 cc_slice u_slice5 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[5]));
 cc_slice u_slice6 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[6]));
 cc_slice u_slice7 (.core_clk(core_clk),
    .rst_n(rst_n),
    .ack_credit(credit[7]));
endmodule
