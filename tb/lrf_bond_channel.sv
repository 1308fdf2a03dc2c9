module lrf_bond_channel
  import lrf_bench_pkg::*;
(
  input  logic       clk,
  input  bit [153:0] bonds_in,
  input  bit [26:0]  skew,
  input  bit [153:0] failed,
  input  bit [153:0] stuck_one,
  input  bit [153:0] random,
  output bit [153:0] bonds_out
);

  localparam int DEPTH = 8;

  bit [153:0] history [1:DEPTH-1];
  bit [153:0] noise;
  bit [153:0] delay_mask [DEPTH];
  bit [26:0] decoded_skew;
  bit decoded;
  bit [153:0] delayed;

  always @(posedge clk) begin
    history[1] <= bonds_in;
    for (int d = 2; d < DEPTH; d++)
      history[d] <= history[d - 1];
    if (random != '0)
      noise <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // groups by delay, redone only when the skew changes
  always @(posedge clk)
    if (!decoded || skew != decoded_skew) begin
      decoded = 1'b1;
      decoded_skew = skew;
      for (int d = 0; d < DEPTH; d++)
        delay_mask[d] = '0;
      for (int g = 0; g <= CONTROL_GROUP; g++)
        for (int b = 0; b < group_width(g); b++)
          delay_mask[skew[3 * g +: 3]][BONDS * g + b] = 1'b1;
    end

  always_comb begin
    delayed = bonds_in & delay_mask[0];
    for (int d = 1; d < DEPTH; d++)
      delayed = delayed | (history[d] & delay_mask[d]);
    bonds_out = (delayed & ~failed) | (failed & stuck_one) | (failed & random & noise);
  end

endmodule
