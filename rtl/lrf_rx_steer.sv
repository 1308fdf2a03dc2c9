module lrf_rx_steer
  import lrf_pkg::*;
#(
  parameter int BOND_COUNT = BONDS,
  parameter int LANE_COUNT = LANES,
  parameter int WIDE_LANES = 9,
  parameter int WIDE_SHIFT = 10,
  parameter int NARROW_SHIFT = 2,
  parameter int BLOCK = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [BOND_COUNT-1:0] mask,
  input  logic [4:0]            lanes_used,
  input  logic [BOND_COUNT-1:0] bond_q,
  output logic [LANE_COUNT-1:0] lanes,
  output logic [BOND_COUNT-1:0] spare
);

  localparam int BLOCKS = (BOND_COUNT + BLOCK - 1) / BLOCK;

  // The rank of a bond (failed bonds below it) is too deep for one cycle,
  // so the failed count below each block is registered first and the
  // selects follow the map two cycles after it changes.
  for (genvar block = 0; block < BLOCKS; block++) begin : part
    localparam int BELOW = BLOCK * block;

    logic [BELOW:0] base;

    if (block == 0) begin : first
      assign base = 1'b1;
    end else begin : later
      always_ff @(posedge clk) begin
        if (rst) begin
          base <= '0;
        end else begin
          logic [4:0] total;
          total = '0;
          for (int b = 0; b < BELOW; b++) begin
            total = total + 5'(mask[b]);
          end
          base <= (BELOW+1)'(1) << total;
        end
      end
    end
  end

  // failed bonds below each bond within its block, one-hot
  logic [BLOCK-1:0] local_count [BOND_COUNT];

  always_comb begin
    for (int b = 0; b < BOND_COUNT; b++) begin
      logic [2:0] total;
      total = '0;
      for (int k = (b / BLOCK) * BLOCK; k < b; k++) begin
        total = total + 3'(mask[k]);
      end
      local_count[b] = BLOCK'(1) << total;
    end
  end

  // lane i on the i-th surviving bond, within its reach
  logic [BOND_COUNT-1:0] carries [LANE_COUNT];

  for (genvar i = 0; i < LANE_COUNT; i++) begin : lane
    localparam int SHIFT = (i < WIDE_LANES) ? WIDE_SHIFT : NARROW_SHIFT;
    localparam int LAST = (i + SHIFT < BOND_COUNT) ? i + SHIFT : BOND_COUNT - 1;
    localparam int SPAN = LAST - i + 1;

    logic [SPAN-1:0] ranked;
    logic [SPAN-1:0] select;

    for (genvar k = 0; k < SPAN; k++) begin : reach
      localparam int BOND = i + k;
      localparam int BELOW = BLOCK * (BOND / BLOCK);
      localparam int LOW = (k > BELOW) ? k - BELOW : 0;
      localparam int HIGH = (k < BOND - BELOW) ? k : BOND - BELOW;

      always_comb begin
        ranked[k] = 1'b0;
        for (int l = LOW; l <= HIGH; l++) begin
          ranked[k] = ranked[k] | (part[BOND / BLOCK].base[k-l] & local_count[BOND][l]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        select <= ~mask[LAST:i] & ranked & {SPAN{5'(i) < lanes_used}};
      end
    end

    always_comb begin
      carries[i] = '0;
      carries[i][LAST:i] = select;
    end

    assign lanes[i] = |(select & bond_q[LAST:i]);
  end

  // bonds that carry no lane
  always_comb begin
    logic [BOND_COUNT-1:0] used;
    used = '0;
    for (int i = 0; i < LANE_COUNT; i++) begin
      used = used | carries[i];
    end
    spare = ~mask & ~used;
  end

endmodule
