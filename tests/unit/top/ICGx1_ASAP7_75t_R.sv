module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  // Only the unit benches use this model. Sign-off takes the cell from the kit's Liberty.
  // The enable is taken at the falling edge, which equals the cell's latch while every enable
  // settles in the first half of the cycle, and keeps the simulator's scheduling simple.
  logic open_gate;

  always_ff @(negedge CLK) begin
    open_gate <= ENA | SE;
  end

  assign GCLK = CLK & open_gate;

endmodule
