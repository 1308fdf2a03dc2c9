`timescale 1ns/1ps
module lrf_strip_xcheck_tb;

  localparam int TILES = 8;
  localparam real CLK_PERIOD_NS = 0.8888;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int CYCLES = 600;
  localparam int SETTLE_EDGES = 4;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [TILES*144-1:0] bond_tx_data;
  logic [TILES*10-1:0] bond_tx_ctrl;
  logic [TILES*2-1:0] flit_tx_credit;
  logic [TILES-1:0] flit_tx_ready;
  logic [TILES*2-1:0] flit_rx_valid;
  logic [TILES*128-1:0] flit_rx_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [9:0] scan_out;
  int clk_edges;
  int ring_edges;
  int errors;

  // The far dies hold their bonds high, as a transmitter in reset or down does, and the mesh
  // and host leave data unknown while valid is low.
  lrf_strip dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data),
    .bond_tx_ctrl(bond_tx_ctrl),
    .bond_rx_data({TILES*144{1'b1}}),
    .bond_rx_ctrl({TILES*10{1'b1}}),
    .flit_tx_valid({TILES*2{1'b0}}),
    .flit_tx_data({TILES*128{1'bx}}),
    .flit_tx_credit(flit_tx_credit),
    .flit_tx_ready(flit_tx_ready),
    .flit_rx_valid(flit_rx_valid),
    .flit_rx_data(flit_rx_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'bx),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(10'b0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets are low from time 0, so every register starts unknown and the outputs must be
  // known from the fourth rising edge of their clock on.
  always @(posedge clk)
    clk_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge clk)
    if (clk_edges >= SETTLE_EDGES) begin
      if ((^flit_tx_credit) === 1'bx)
        report("flit_tx_credit", $sformatf("%b", flit_tx_credit));
      if ((^flit_tx_ready) === 1'bx)
        report("flit_tx_ready", $sformatf("%b", flit_tx_ready));
      if ((^flit_rx_valid) === 1'bx)
        report("flit_rx_valid", $sformatf("%b", flit_rx_valid));
      if ((^bond_tx_ctrl) === 1'bx)
        report("bond_tx_ctrl", $sformatf("%b", bond_tx_ctrl));
    end

  always @(negedge ring_clk)
    if (ring_edges >= SETTLE_EDGES) begin
      if (ring_in_ready === 1'bx || ring_in_ready === 1'bz)
        report("ring_in_ready", $sformatf("%b", ring_in_ready));
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz)
        report("ring_out_valid", $sformatf("%b", ring_out_valid));
    end

  function automatic void report(string name, string value);
    errors++;
    if (errors <= 20)
      $error("%s unknown after %0d clk and %0d ring_clk edges: %s", name, clk_edges, ring_edges, value);
  endfunction

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("FIGURE xcheck_clk_cycles %0d", clk_edges);
    $display("FIGURE xcheck_ring_cycles %0d", ring_edges);
    $display("FIGURE xcheck_unknown_outputs %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
