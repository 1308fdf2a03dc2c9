module case_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire middle;

 case_block u_tile_0 (.clk(clk),
    .d(d),
    .q(middle));
 case_block u_tile_1 (.clk(clk),
    .d(middle),
    .q(q));
endmodule
