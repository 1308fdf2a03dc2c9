module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  // The make targets simulate the clock gate with this model; sign-off takes the kit's own cell.
  // Sampling the enable at the falling edge equals the cell's latch for enables that settle in
  // the first half of the cycle.
  logic open_gate;

  always_ff @(negedge CLK)
    open_gate <= ENA | SE;

  assign GCLK = CLK & open_gate;

endmodule
