module case_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire launch;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk),
    .D(d),
    .QN(launch));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk),
    .D(launch),
    .QN(q));
endmodule
