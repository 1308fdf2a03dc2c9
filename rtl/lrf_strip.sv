module lrf_strip
  import lrf_pkg::*;
#(
  localparam int TILES = 8,
  localparam int DATA_BONDS = GROUPS * BONDS
) (
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  output logic [TILES*DATA_BONDS-1:0]  bond_tx_data,
  output logic [TILES*CTRL_BONDS-1:0]  bond_tx_ctrl,
  input  logic [TILES*DATA_BONDS-1:0]  bond_rx_data,
  input  logic [TILES*CTRL_BONDS-1:0]  bond_rx_ctrl,
  input  logic [TILES*2-1:0]           flit_tx_valid,
  input  logic [TILES*2*FLIT_BITS-1:0] flit_tx_data,
  output logic [TILES*2-1:0]           flit_tx_credit,
  output logic [TILES-1:0]             flit_tx_ready,
  output logic [TILES*2-1:0]           flit_rx_valid,
  output logic [TILES*2*FLIT_BITS-1:0] flit_rx_data,
  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  output logic                         ring_in_ready,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,
  input  logic [9:0]                   scan_in,
  output logic [9:0]                   scan_out,
  input  logic                         scan_en,
  input  logic                         test_mode
);

  // fabric reset synchronizer, register stage and tree
  logic rst_n_sync;
  logic reset_stage;
  logic [1:0] reset_branch;
  logic [TILES-1:0] spine_reset;

  lrf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // The reset stage and tree are the reset itself, so they take none. Branch 0 serves the
  // west half of the spine and branch 1 the east half.
  always_ff @(posedge clk) begin
    reset_stage <= ~rst_n_sync;
    reset_branch <= {2{reset_stage}};
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      spine_reset[t] <= reset_branch[(t < TILES / 2) ? 0 : 1];
    end
  end

  // ring reset synchronizer, register stage and tree
  logic ring_rst_n_sync;
  logic ring_reset_stage;
  logic ring_reset_branch;
  logic root_reset;
  logic seq_reset;

  lrf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= ~ring_rst_n_sync;
    ring_reset_branch <= ring_reset_stage;
    root_reset <= ring_reset_branch;
    seq_reset <= ring_reset_branch;
  end

  // ring root and test sequencer
  logic seq_req;
  logic seq_write;
  logic [3:0] seq_hop;
  logic [8:0] seq_addr;
  logic [15:0] seq_wdata;
  logic seq_done;
  logic [15:0] seq_rdata;
  logic seq_error;
  logic seq_start;
  logic [7:0] seq_mask;
  logic [15:0] seq_dwell;
  logic seq_busy;
  logic seq_finished;
  logic seq_failed;
  logic [TILES:0] ring_valid;
  logic [TILES:0][15:0] ring_data;

  lrf_ring_root u_ring_root (
    .ring_clk(ring_clk),
    .ring_rst(root_reset),
    .host_in_valid(ring_in_valid),
    .host_in_data(ring_in_data),
    .host_in_ready(ring_in_ready),
    .host_out_valid(ring_out_valid),
    .host_out_data(ring_out_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[TILES]),
    .ring_in_data(ring_data[TILES]),
    .seq_req(seq_req),
    .seq_write(seq_write),
    .seq_hop(seq_hop),
    .seq_addr(seq_addr),
    .seq_wdata(seq_wdata),
    .seq_done(seq_done),
    .seq_rdata(seq_rdata),
    .seq_error(seq_error),
    .seq_start(seq_start),
    .seq_mask(seq_mask),
    .seq_dwell(seq_dwell),
    .seq_busy(seq_busy),
    .seq_finished(seq_finished),
    .seq_failed(seq_failed)
  );

  lrf_seq u_seq (
    .ring_clk(ring_clk),
    .ring_rst(seq_reset),
    .seq_req(seq_req),
    .seq_write(seq_write),
    .seq_hop(seq_hop),
    .seq_addr(seq_addr),
    .seq_wdata(seq_wdata),
    .seq_done(seq_done),
    .seq_rdata(seq_rdata),
    .seq_error(seq_error),
    .seq_start(seq_start),
    .seq_mask(seq_mask),
    .seq_dwell(seq_dwell),
    .seq_busy(seq_busy),
    .seq_finished(seq_finished),
    .seq_failed(seq_failed)
  );

  // scan chains run west to east through the tiles
  logic [TILES:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[TILES];

  // Chains 8 and 9 of the strip's own flip-flops are stitched after placement.
  assign scan_out[9:8] = '0;

  // spine registers between the strip's flit ports and each tile
  logic [TILES*2-1:0] tile_tx_valid;
  logic [TILES*2*FLIT_BITS-1:0] tile_tx_data;
  logic [TILES*2-1:0] tile_tx_credit;
  logic [TILES-1:0] tile_tx_ready;
  logic [TILES*2-1:0] tile_rx_valid;
  logic [TILES*2*FLIT_BITS-1:0] tile_rx_data;

  lrf_spine u_spine_0 (
    .clk(clk),
    .rst(spine_reset[0]),
    .mesh_tx_valid(flit_tx_valid[2*0 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*0 +: 2]),
    .mesh_tx_ready(flit_tx_ready[0]),
    .mesh_rx_valid(flit_rx_valid[2*0 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*0 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*0 +: 2]),
    .tile_tx_ready(tile_tx_ready[0]),
    .tile_rx_valid(tile_rx_valid[2*0 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_1 (
    .clk(clk),
    .rst(spine_reset[1]),
    .mesh_tx_valid(flit_tx_valid[2*1 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*1 +: 2]),
    .mesh_tx_ready(flit_tx_ready[1]),
    .mesh_rx_valid(flit_rx_valid[2*1 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*1 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*1 +: 2]),
    .tile_tx_ready(tile_tx_ready[1]),
    .tile_rx_valid(tile_rx_valid[2*1 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_2 (
    .clk(clk),
    .rst(spine_reset[2]),
    .mesh_tx_valid(flit_tx_valid[2*2 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*2 +: 2]),
    .mesh_tx_ready(flit_tx_ready[2]),
    .mesh_rx_valid(flit_rx_valid[2*2 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*2 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*2 +: 2]),
    .tile_tx_ready(tile_tx_ready[2]),
    .tile_rx_valid(tile_rx_valid[2*2 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_3 (
    .clk(clk),
    .rst(spine_reset[3]),
    .mesh_tx_valid(flit_tx_valid[2*3 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*3 +: 2]),
    .mesh_tx_ready(flit_tx_ready[3]),
    .mesh_rx_valid(flit_rx_valid[2*3 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*3 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*3 +: 2]),
    .tile_tx_ready(tile_tx_ready[3]),
    .tile_rx_valid(tile_rx_valid[2*3 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_4 (
    .clk(clk),
    .rst(spine_reset[4]),
    .mesh_tx_valid(flit_tx_valid[2*4 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*4 +: 2]),
    .mesh_tx_ready(flit_tx_ready[4]),
    .mesh_rx_valid(flit_rx_valid[2*4 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*4 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*4 +: 2]),
    .tile_tx_ready(tile_tx_ready[4]),
    .tile_rx_valid(tile_rx_valid[2*4 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_5 (
    .clk(clk),
    .rst(spine_reset[5]),
    .mesh_tx_valid(flit_tx_valid[2*5 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*5 +: 2]),
    .mesh_tx_ready(flit_tx_ready[5]),
    .mesh_rx_valid(flit_rx_valid[2*5 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*5 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*5 +: 2]),
    .tile_tx_ready(tile_tx_ready[5]),
    .tile_rx_valid(tile_rx_valid[2*5 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_6 (
    .clk(clk),
    .rst(spine_reset[6]),
    .mesh_tx_valid(flit_tx_valid[2*6 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*6 +: 2]),
    .mesh_tx_ready(flit_tx_ready[6]),
    .mesh_rx_valid(flit_rx_valid[2*6 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*6 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*6 +: 2]),
    .tile_tx_ready(tile_tx_ready[6]),
    .tile_rx_valid(tile_rx_valid[2*6 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS])
  );

  lrf_spine u_spine_7 (
    .clk(clk),
    .rst(spine_reset[7]),
    .mesh_tx_valid(flit_tx_valid[2*7 +: 2]),
    .mesh_tx_data(flit_tx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS]),
    .mesh_tx_credit(flit_tx_credit[2*7 +: 2]),
    .mesh_tx_ready(flit_tx_ready[7]),
    .mesh_rx_valid(flit_rx_valid[2*7 +: 2]),
    .mesh_rx_data(flit_rx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS]),
    .tile_tx_valid(tile_tx_valid[2*7 +: 2]),
    .tile_tx_data(tile_tx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS]),
    .tile_tx_credit(tile_tx_credit[2*7 +: 2]),
    .tile_tx_ready(tile_tx_ready[7]),
    .tile_rx_valid(tile_rx_valid[2*7 +: 2]),
    .tile_rx_data(tile_rx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS])
  );

  // tiles, root to tile 0 to tile 7 and back on the ring
  lrf_tile u_tile_0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*0 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*0 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*0 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*0 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*0 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*0 +: 2]),
    .flit_tx_ready(tile_tx_ready[0]),
    .flit_rx_valid(tile_rx_valid[2*0 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*0 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*1 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*1 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*1 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*1 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*1 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*1 +: 2]),
    .flit_tx_ready(tile_tx_ready[1]),
    .flit_rx_valid(tile_rx_valid[2*1 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*1 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*2 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*2 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*2 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*2 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*2 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*2 +: 2]),
    .flit_tx_ready(tile_tx_ready[2]),
    .flit_rx_valid(tile_rx_valid[2*2 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*2 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*3 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*3 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*3 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*3 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*3 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*3 +: 2]),
    .flit_tx_ready(tile_tx_ready[3]),
    .flit_rx_valid(tile_rx_valid[2*3 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*3 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*4 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*4 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*4 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*4 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*4 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*4 +: 2]),
    .flit_tx_ready(tile_tx_ready[4]),
    .flit_rx_valid(tile_rx_valid[2*4 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*4 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*5 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*5 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*5 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*5 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*5 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*5 +: 2]),
    .flit_tx_ready(tile_tx_ready[5]),
    .flit_rx_valid(tile_rx_valid[2*5 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*5 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*6 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*6 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*6 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*6 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*6 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*6 +: 2]),
    .flit_tx_ready(tile_tx_ready[6]),
    .flit_rx_valid(tile_rx_valid[2*6 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*6 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  lrf_tile u_tile_7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .bond_tx_data(bond_tx_data[DATA_BONDS*7 +: DATA_BONDS]),
    .bond_tx_ctrl(bond_tx_ctrl[CTRL_BONDS*7 +: CTRL_BONDS]),
    .bond_rx_data(bond_rx_data[DATA_BONDS*7 +: DATA_BONDS]),
    .bond_rx_ctrl(bond_rx_ctrl[CTRL_BONDS*7 +: CTRL_BONDS]),
    .flit_tx_valid(tile_tx_valid[2*7 +: 2]),
    .flit_tx_data(tile_tx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS]),
    .flit_tx_credit(tile_tx_credit[2*7 +: 2]),
    .flit_tx_ready(tile_tx_ready[7]),
    .flit_rx_valid(tile_rx_valid[2*7 +: 2]),
    .flit_rx_data(tile_rx_data[2*FLIT_BITS*7 +: 2*FLIT_BITS]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
