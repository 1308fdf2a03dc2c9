module case_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire root;
 wire middle;

 BUFx4_ASAP7_75t_L clock_root (.A(clk),
    .Y(root));
 case_block u_tile_0 (.clk(root),
    .d(d),
    .q(middle));
 case_block u_tile_1 (.clk(root),
    .d(middle),
    .q(q));
endmodule
