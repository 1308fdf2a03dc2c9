module lrf_rx_deser
  import lrf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enable,
  input  logic                 healthy,
  input  logic [LANES-1:0]     lanes,
  input  logic                 fv,
  output logic [FLIT_BITS-1:0] flit,
  output logic                 flit_done
);

  // Each beat is written into its slot from the registered beat count alone,
  // so the frame-valid lane only reaches the count and the done flag. A slot 0
  // written while idle is overwritten by the next beat 0.
  logic [2:0] beat;
  logic [2:0] last_beat;

  assign last_beat = healthy ? 3'd3 : 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      flit_done <= 1'b0;
    end else if (!enable) begin
      beat <= '0;
      flit_done <= 1'b0;
    end else begin
      flit_done <= (beat == last_beat) & ~fv;
      if (beat == 3'd0) begin
        beat <= {2'b00, fv};
      end else if (fv | (beat == last_beat)) begin
        beat <= '0;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // slot writes
  for (genvar m = 0; m < FLIT_BITS / 8; m++) begin : slot
    logic load;
    logic [7:0] source;

    if (m % 2 == 0) begin : low
      assign source = lanes[7:0];
    end else begin : high
      assign source = healthy ? lanes[15:8] : lanes[7:0];
    end

    assign load = enable & (healthy ? (beat == 3'(m / 2)) : (beat == 3'(m)));

    always_ff @(posedge clk) begin
      if (rst) begin
        flit[8*m +: 8] <= '0;
      end else if (load) begin
        flit[8*m +: 8] <= source;
      end
    end
  end

endmodule
