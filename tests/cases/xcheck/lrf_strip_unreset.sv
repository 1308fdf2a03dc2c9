module lrf_strip (
  input  logic           clk,
  input  logic           ring_clk,
  input  logic           rst_n,
  input  logic           ring_rst_n,
  output logic [1151:0]  bond_tx_data,
  output logic [79:0]    bond_tx_ctrl,
  input  logic [1151:0]  bond_rx_data,
  input  logic [79:0]    bond_rx_ctrl,
  input  logic [15:0]    flit_tx_valid,
  input  logic [1023:0]  flit_tx_data,
  output logic [15:0]    flit_tx_credit,
  output logic [7:0]     flit_tx_ready,
  output logic [15:0]    flit_rx_valid,
  output logic [1023:0]  flit_rx_data,
  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_in_ready,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out,
  input  logic           scan_en,
  input  logic           test_mode
);

  logic fabric_reset;
  logic ring_reset;
  logic ring_valid;

  always_ff @(posedge clk)
    fabric_reset <= !rst_n;

  always_ff @(posedge ring_clk)
    ring_reset <= !ring_rst_n;

  // the ring output register takes no reset, so it stays unknown
  always_ff @(posedge ring_clk)
    ring_valid <= ring_valid ^ ring_in_valid;

  assign bond_tx_data = {1152{fabric_reset}};
  assign bond_tx_ctrl = {80{fabric_reset}};
  assign flit_tx_credit = '0;
  assign flit_tx_ready = '0;
  assign flit_rx_valid = '0;
  assign flit_rx_data = '0;
  assign ring_in_ready = !ring_reset;
  assign ring_out_valid = ring_valid;
  assign ring_out_data = '0;
  assign scan_out = scan_in;

endmodule
