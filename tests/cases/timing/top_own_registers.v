module case_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire root;
 wire early;
 wire late;
 wire first_tile;
 wire second_tile;
 wire trunk_0;
 wire trunk_1;
 wire trunk_2;
 wire trunk_3;
 wire trunk_4;
 wire trunk_5;
 wire trunk_6;
 wire trunk_7;

 BUFx4_ASAP7_75t_L clock_root (.A(clk),
    .Y(root));
 BUFx2_ASAP7_75t_L trunk_buffer_0 (.A(root),
    .Y(trunk_0));
 BUFx2_ASAP7_75t_L trunk_buffer_1 (.A(trunk_0),
    .Y(trunk_1));
 BUFx2_ASAP7_75t_L trunk_buffer_2 (.A(trunk_1),
    .Y(trunk_2));
 BUFx2_ASAP7_75t_L trunk_buffer_3 (.A(trunk_2),
    .Y(trunk_3));
 BUFx2_ASAP7_75t_L trunk_buffer_4 (.A(trunk_3),
    .Y(trunk_4));
 BUFx2_ASAP7_75t_L trunk_buffer_5 (.A(trunk_4),
    .Y(trunk_5));
 BUFx2_ASAP7_75t_L trunk_buffer_6 (.A(trunk_5),
    .Y(trunk_6));
 BUFx2_ASAP7_75t_L trunk_buffer_7 (.A(trunk_6),
    .Y(trunk_7));
 DFFHQNx1_ASAP7_75t_L own_early (.CLK(root),
    .D(early),
    .QN(early));
 DFFHQNx1_ASAP7_75t_L own_middle (.CLK(trunk_3),
    .D(d),
    .QN(q));
 DFFHQNx1_ASAP7_75t_L own_late (.CLK(trunk_7),
    .D(late),
    .QN(late));
 case_block u_tile_0 (.clk(trunk_7),
    .d(second_tile),
    .q(first_tile));
 case_block u_tile_1 (.clk(trunk_7),
    .d(first_tile),
    .q(second_tile));
endmodule
