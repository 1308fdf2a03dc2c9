// Bound into every ring node of the strip testbench. The ring side loads the read data and error
// flag while its synchronized acknowledge is high, so neither may change then.
module lrf_ring_node_hold (
  input logic        ack_seen,
  input logic [15:0] ack_rdata,
  input logic        ack_error
);

  always @(ack_rdata or ack_error)
    if (ack_seen === 1'b1)
      lrf_strip_tb.fail($sformatf("%m: read data %04x and error flag %0d changed under the synchronized acknowledge",
                                  ack_rdata, ack_error));

endmodule

bind lrf_ring_node lrf_ring_node_hold u_hold (
  .ack_seen,
  .ack_rdata,
  .ack_error
);
