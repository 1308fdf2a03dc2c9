module case_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire root;
 wire middle;
 wire trunk_0;
 wire trunk_1;
 wire trunk_2;
 wire trunk_3;
 wire trunk_4;
 wire trunk_5;
 wire trunk_6;
 wire trunk_7;
 wire trunk_8;
 wire trunk_9;
 wire trunk_10;
 wire trunk_11;
 wire trunk_12;
 wire trunk_13;
 wire trunk_14;
 wire trunk_15;
 wire trunk_16;
 wire trunk_17;
 wire trunk_18;
 wire trunk_19;
 wire trunk_20;
 wire trunk_21;
 wire trunk_22;
 wire trunk_23;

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
 BUFx2_ASAP7_75t_L trunk_buffer_8 (.A(trunk_7),
    .Y(trunk_8));
 BUFx2_ASAP7_75t_L trunk_buffer_9 (.A(trunk_8),
    .Y(trunk_9));
 BUFx2_ASAP7_75t_L trunk_buffer_10 (.A(trunk_9),
    .Y(trunk_10));
 BUFx2_ASAP7_75t_L trunk_buffer_11 (.A(trunk_10),
    .Y(trunk_11));
 BUFx2_ASAP7_75t_L trunk_buffer_12 (.A(trunk_11),
    .Y(trunk_12));
 BUFx2_ASAP7_75t_L trunk_buffer_13 (.A(trunk_12),
    .Y(trunk_13));
 BUFx2_ASAP7_75t_L trunk_buffer_14 (.A(trunk_13),
    .Y(trunk_14));
 BUFx2_ASAP7_75t_L trunk_buffer_15 (.A(trunk_14),
    .Y(trunk_15));
 BUFx2_ASAP7_75t_L trunk_buffer_16 (.A(trunk_15),
    .Y(trunk_16));
 BUFx2_ASAP7_75t_L trunk_buffer_17 (.A(trunk_16),
    .Y(trunk_17));
 BUFx2_ASAP7_75t_L trunk_buffer_18 (.A(trunk_17),
    .Y(trunk_18));
 BUFx2_ASAP7_75t_L trunk_buffer_19 (.A(trunk_18),
    .Y(trunk_19));
 BUFx2_ASAP7_75t_L trunk_buffer_20 (.A(trunk_19),
    .Y(trunk_20));
 BUFx2_ASAP7_75t_L trunk_buffer_21 (.A(trunk_20),
    .Y(trunk_21));
 BUFx2_ASAP7_75t_L trunk_buffer_22 (.A(trunk_21),
    .Y(trunk_22));
 BUFx2_ASAP7_75t_L trunk_buffer_23 (.A(trunk_22),
    .Y(trunk_23));
 case_block u_tile_0 (.clk(root),
    .d(d),
    .q(middle));
 case_block u_tile_1 (.clk(trunk_23),
    .d(middle),
    .q(q));
endmodule
