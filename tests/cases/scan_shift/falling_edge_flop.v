module scan_case (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire head_0;
 wire head_1;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_1_0;
 wire q_1_1;
 wire latched_0;
 wire latched_1;
 wire inverted;
 wire falling_clk;

 TIEHIx1_ASAP7_75t_L tie (.H(enable));
 ICGx1_ASAP7_75t_L gate (.ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(head_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(head_1));
 SDFHx1_ASAP7_75t_L \chain_0.first$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(q_0_0),
    .SE(scan_en),
    .SI(head_0));
 INVx1_ASAP7_75t_L clock_inverter (.A(clk),
    .Y(falling_clk));
 SDFHx1_ASAP7_75t_L \chain_0.second$_DFF_P_  (.CLK(falling_clk),
    .D(q_0_0),
    .QN(q_0_1),
    .SE(scan_en),
    .SI(q_0_0));
 SDFHx1_ASAP7_75t_SL \chain_0.third$_DFF_P_  (.CLK(clk),
    .D(q_0_1),
    .QN(q_0_2),
    .SE(scan_en),
    .SI(q_0_1));
 DLLx1_ASAP7_75t_L scan_lockup_0_out (.CLK(clk),
    .D(q_0_2),
    .Q(latched_0));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(latched_0),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain_1.first$_DFF_P_  (.CLK(ring_clk),
    .D(q_0_2),
    .QN(q_1_0),
    .SE(scan_en),
    .SI(head_1));
 INVx1_ASAP7_75t_L inverter (.A(q_1_0),
    .Y(inverted));
 SDFHx1_ASAP7_75t_L \chain_1.second$_DFF_P_  (.CLK(gated_clk),
    .D(q_1_0),
    .QN(q_1_1),
    .SE(scan_en),
    .SI(inverted));
 DLLx1_ASAP7_75t_L scan_lockup_1_out (.CLK(gated_clk),
    .D(q_1_1),
    .Q(latched_1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(latched_1),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L data_gate (.A(q_0_2),
    .B(q_1_1),
    .Y(data_out));
endmodule
