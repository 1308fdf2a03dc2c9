module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  // Only the unit benches use this model. Sign-off takes the cell from the kit's Liberty.
  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
