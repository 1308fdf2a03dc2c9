module scan_case_top (clk,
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
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire between;
 wire [1:0] middle;
 wire [1:0] head;
 wire [1:0] tail;
 wire own_q;

 BUFx2_ASAP7_75t_L input_0 (.A(scan_in[0]),
    .Y(head[0]));
 BUFx2_ASAP7_75t_L input_1 (.A(scan_in[1]),
    .Y(head[1]));
 scan_case u_block_0 (.clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(between),
    .scan_in({head[1],
    head[0]}),
    .scan_out({middle[1],
    middle[0]}));
 scan_case u_block_1 (.clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(between),
    .data_out(data_out),
    .scan_in({middle[1],
    middle[0]}),
    .scan_out({tail[1],
    tail[0]}));
 BUFx2_ASAP7_75t_L output_0 (.A(tail[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output_1 (.A(tail[1]),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \own$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(own_q),
    .SE(scan_en),
    .SI(scan_in[2]));
 DLLx1_ASAP7_75t_L scan_lockup_2_out (.CLK(clk),
    .D(own_q),
    .Q(scan_out[2]));
endmodule
