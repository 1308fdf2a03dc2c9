module lrf_rx_fifo
  import lrf_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 write_valid,
  input  logic [FLIT_BITS-1:0] write_data,
  input  logic [1:0]           pop,
  output logic [2:0]           count,
  output logic [FLIT_BITS-1:0] head,
  output logic [FLIT_BITS-1:0] second,
  output logic                 overflow
);

  localparam int INDEX_BITS = (DEPTH > 2) ? 2 : 1;
  localparam logic [2:0] FULL = 3'(DEPTH);

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] position, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(position) + 3'(step);
    return (sum >= FULL) ? INDEX_BITS'(sum - FULL) : INDEX_BITS'(sum);
  endfunction

  // A flit that finds the FIFO full is dropped even if a pop frees a slot in
  // the same cycle, so the write never waits for the merger's decision.
  logic [FLIT_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] second_index;
  logic write;

  assign write = write_valid & (count != FULL);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      second_index <= INDEX_BITS'(1);
      count <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index <= '0;
      second_index <= INDEX_BITS'(1);
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (write) begin
        write_index <= advance(write_index, 2'd1);
      end
      read_index <= advance(read_index, pop);
      second_index <= advance(second_index, pop);
      count <= count + 3'(write) - 3'(pop);
      overflow <= write_valid & (count == FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k] <= '0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write && write_index == INDEX_BITS'(k)) begin
          entry[k] <= write_data;
        end
      end
    end
  end

  always_comb begin
    head = '0;
    second = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (entry[k] & {FLIT_BITS{read_index == INDEX_BITS'(k)}});
      second = second | (entry[k] & {FLIT_BITS{second_index == INDEX_BITS'(k)}});
    end
  end

endmodule
