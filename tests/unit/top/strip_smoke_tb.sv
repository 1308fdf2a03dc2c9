module strip_smoke_tb;
  import lrf_pkg::*;

  localparam int TILES = 8;
  localparam int DATA_BONDS = GROUPS * BONDS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [TILES*DATA_BONDS-1:0] bond_tx_data;
  logic [TILES*CTRL_BONDS-1:0] bond_tx_ctrl;
  logic [TILES*2-1:0] flit_tx_valid = '0;
  logic [TILES*2*FLIT_BITS-1:0] flit_tx_data = '0;
  logic [TILES*2-1:0] flit_tx_credit;
  logic [TILES-1:0] flit_tx_ready;
  logic [TILES*2-1:0] flit_rx_valid;
  logic [TILES*2*FLIT_BITS-1:0] flit_rx_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [9:0] scan_out;
  int failures = 0;

  // each tile's transmit bonds looped back to its receive bonds
  lrf_strip dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data),
    .bond_tx_ctrl(bond_tx_ctrl),
    .bond_rx_data(bond_tx_data),
    .bond_rx_ctrl(bond_tx_ctrl),
    .flit_tx_valid(flit_tx_valid),
    .flit_tx_data(flit_tx_data),
    .flit_tx_credit(flit_tx_credit),
    .flit_tx_ready(flit_tx_ready),
    .flit_rx_valid(flit_rx_valid),
    .flit_rx_data(flit_rx_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  always #0.4444 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string what);
    $display("BENCH FAIL %s", what);
    failures++;
  endtask

  // One host access, header then data, and its response frame. The bench drives and samples
  // at the falling edge, where every ring output is stable.
  task automatic access(input logic [1:0] kind, input logic [3:0] hop, input logic [8:0] address,
                        input logic [15:0] wdata, output logic [15:0] header,
                        output logic [15:0] rdata);
    logic [15:0] words [2];
    logic accepted;
    words[0] = {kind, hop, 1'b0, address};
    words[1] = wdata;
    @(negedge ring_clk);
    for (int i = 0; i < 2; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= words[i];
      do begin
        accepted = ring_in_ready;
        @(negedge ring_clk);
      end while (!accepted);
    end
    ring_in_valid <= 1'b0;
    while (!ring_out_valid) begin
      @(negedge ring_clk);
    end
    header = ring_out_data;
    @(negedge ring_clk);
    if (!ring_out_valid) begin
      fail("response data word missing");
    end
    rdata = ring_out_data;
  endtask

  task automatic read_expect(input logic [3:0] hop, input logic [8:0] address,
                             input logic [15:0] expected);
    logic [15:0] header;
    logic [15:0] rdata;
    access(RING_READ, hop, address, '0, header, rdata);
    if (header[15:14] != RING_RESPONSE || header[8:0] != address) begin
      fail($sformatf("hop %0d address %h: header %h", hop, address, header));
    end else if (rdata != expected) begin
      fail($sformatf("hop %0d address %h: read %h, expected %h", hop, address, rdata, expected));
    end
  endtask

  initial begin
    logic [15:0] header;
    logic [15:0] rdata;

    // both resets at their minimum and more
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // fabric outputs after the reset pipeline
    repeat (20) @(posedge clk);
    if (bond_tx_data !== '1 || bond_tx_ctrl !== '1) begin
      fail("transmit bonds not all high while down");
    end
    if (flit_tx_ready !== '0 || flit_tx_credit !== '0 || flit_rx_valid !== '0) begin
      fail("flit ports not idle after reset");
    end
    if (scan_out !== '0) begin
      fail("scan outputs not low");
    end

    // ring ready only after the start-up hold
    if (ring_in_ready !== 1'b0) begin
      fail("ring_in_ready high within the start-up hold");
    end
    repeat (40) @(posedge ring_clk);
    if (ring_in_ready !== 1'b1) begin
      fail("ring_in_ready low after the start-up hold");
    end

    // register reads and a map write over the ring
    read_expect(4'd0, REG_STATUS, 16'h4200);
    read_expect(4'd7, REG_CTRL, 16'h0000);
    read_expect(RING_HOP_ROOT, REG_SEQ_DWELL, 16'd256);
    access(RING_WRITE, 4'd5, REG_TX_MAP + 9'd6, 16'h0005, header, rdata);
    if (header[15:14] != RING_RESPONSE) begin
      fail($sformatf("map write answered %h", header));
    end
    read_expect(4'd5, REG_TX_MAP + 9'd6, 16'h0005);
    read_expect(4'd4, REG_TX_MAP + 9'd6, 16'h0000);
    access(RING_READ, 4'd3, 9'h1ff, '0, header, rdata);
    if (header[15:14] != RING_ERROR) begin
      fail($sformatf("unlisted address answered %h", header));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
