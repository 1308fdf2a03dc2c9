module rx_train_miter
  import lrf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_in,
  input  logic             active,
  input  logic             healthy,
  input  logic             flush,
  input  logic             searching,
  input  logic             first_mark,
  input  logic [7:0]       checksum,
  input  logic [LANES-1:0] lanes,
  input  logic             fv
);
  // the group clears its training whenever it is down, as lrf_rx_group does
  logic clear;
  assign clear = flush | ~active;

  logic started = 1'b0;
  logic rst;
  assign rst = rst_in | ~started;
  always_ff @(posedge clk) started <= 1'b1;

  logic [LANES-1:0] lanes_a, lanes_b;
  logic fv_a, fv_b, down_a, down_b, marked_a, marked_b, trained_a, trained_b, error_a, error_b;

  lrf_rx_train #(.SKEW(2)) u_a (.clk, .rst, .active, .healthy, .clear, .searching, .first_mark, .checksum,
    .lanes, .fv, .aligned_lanes(lanes_a), .aligned_fv(fv_a), .link_down(down_a), .marked(marked_a),
    .trained(trained_a), .train_error(error_a));
  lrf_rx_train_mutant #(.SKEW(2)) u_b (.clk, .rst, .active, .healthy, .clear, .searching, .first_mark, .checksum,
    .lanes, .fv, .aligned_lanes(lanes_b), .aligned_fv(fv_b), .link_down(down_b), .marked(marked_b),
    .trained(trained_b), .train_error(error_b));

  always_comb begin
    if (started) begin
      assert ({fv_a, down_a, marked_a, trained_a, error_a} == {fv_b, down_b, marked_b, trained_b, error_b});
      assert (!(trained_a && !clear) || lanes_a == lanes_b);
    end
  end
endmodule
