module lrf_spine
  import lrf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             mesh_tx_valid,
  input  logic [2*FLIT_BITS-1:0] mesh_tx_data,
  output logic [1:0]             mesh_tx_credit,
  output logic                   mesh_tx_ready,
  output logic [1:0]             mesh_rx_valid,
  output logic [2*FLIT_BITS-1:0] mesh_rx_data,
  output logic [1:0]             tile_tx_valid,
  output logic [2*FLIT_BITS-1:0] tile_tx_data,
  input  logic [1:0]             tile_tx_credit,
  input  logic                   tile_tx_ready,
  input  logic [1:0]             tile_rx_valid,
  input  logic [2*FLIT_BITS-1:0] tile_rx_data
);

  // transmit toward the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_tx_valid <= '0;
      tile_tx_data <= '0;
    end else begin
      tile_tx_valid <= mesh_tx_valid;
      tile_tx_data <= mesh_tx_data;
    end
  end

  // credits and ready toward the mesh stop
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_tx_credit <= '0;
      mesh_tx_ready <= 1'b0;
    end else begin
      mesh_tx_credit <= tile_tx_credit;
      mesh_tx_ready <= tile_tx_ready;
    end
  end

  // receive toward the mesh stop
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_rx_valid <= '0;
      mesh_rx_data <= '0;
    end else begin
      mesh_rx_valid <= tile_rx_valid;
      mesh_rx_data <= tile_rx_data;
    end
  end

endmodule
