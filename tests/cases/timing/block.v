module case_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire leaf;
 wire launch;
 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;
 wire stage_5;
 wire stage_6;
 wire stage_7;
 wire stage_8;
 wire stage_9;
 wire stage_10;
 wire stage_11;

 BUFx4_ASAP7_75t_L clock_leaf (.A(clk),
    .Y(leaf));
 DFFHQNx1_ASAP7_75t_L first (.CLK(leaf),
    .D(d),
    .QN(launch));
 BUFx2_ASAP7_75t_L stage_buffer_0 (.A(launch),
    .Y(stage_0));
 BUFx2_ASAP7_75t_L stage_buffer_1 (.A(stage_0),
    .Y(stage_1));
 BUFx2_ASAP7_75t_L stage_buffer_2 (.A(stage_1),
    .Y(stage_2));
 BUFx2_ASAP7_75t_L stage_buffer_3 (.A(stage_2),
    .Y(stage_3));
 BUFx2_ASAP7_75t_L stage_buffer_4 (.A(stage_3),
    .Y(stage_4));
 BUFx2_ASAP7_75t_L stage_buffer_5 (.A(stage_4),
    .Y(stage_5));
 BUFx2_ASAP7_75t_L stage_buffer_6 (.A(stage_5),
    .Y(stage_6));
 BUFx2_ASAP7_75t_L stage_buffer_7 (.A(stage_6),
    .Y(stage_7));
 BUFx2_ASAP7_75t_L stage_buffer_8 (.A(stage_7),
    .Y(stage_8));
 BUFx2_ASAP7_75t_L stage_buffer_9 (.A(stage_8),
    .Y(stage_9));
 BUFx2_ASAP7_75t_L stage_buffer_10 (.A(stage_9),
    .Y(stage_10));
 BUFx2_ASAP7_75t_L stage_buffer_11 (.A(stage_10),
    .Y(stage_11));
 DFFHQNx1_ASAP7_75t_L second (.CLK(leaf),
    .D(stage_11),
    .QN(q));
endmodule
