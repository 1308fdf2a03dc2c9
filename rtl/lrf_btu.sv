module lrf_btu
  import lrf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  output logic [MAP_BITS-1:0]   prbs,
  input  logic [MAP_BITS-1:0]   bond_q,
  input  logic [MAP_BITS-1:0]   check,
  output logic [MAP_BITS-1:0]   flags,
  input  logic [MAP_BITS-1:0]   flag_clear,
  output logic [16*(GROUPS+1)-1:0] counts,
  input  logic [GROUPS:0]       count_clear
);

  for (genvar g = 0; g <= GROUPS; g++) begin : group
    localparam int WIDTH = (g < GROUPS) ? BONDS : CTRL_BONDS;
    localparam int BASE = BONDS * g;

    // transmit pattern generator
    logic [6:0] state;

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= 7'(g + 1);
      end else begin
        state <= {state[5:0], state[6] ^ state[5]};
      end
    end

    // Bond b takes the parity of the state bits selected by b + 1. Every nonzero selection is
    // a different phase of the same sequence, so neighbouring bonds never carry equal data.
    for (genvar b = 0; b < WIDTH; b++) begin : pattern
      assign prbs[BASE + b] = ^(state & 7'(b + 1));
    end

    // receive clock gate
    logic active;
    logic gate_enable;
    logic gclk;

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
      end else begin
        active <= |check[BASE +: WIDTH];
      end
    end

    // Keep the clock for one cycle after the last check falls, so that every history and
    // hold-off counter of the group is cleared before the gate closes.
    assign gate_enable = rst | active | (|check[BASE +: WIDTH]) | (|flag_clear[BASE +: WIDTH]) |
                         count_clear[g];

    lrf_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    // receive checkers
    logic [WIDTH-1:0] error;

    for (genvar b = 0; b < WIDTH; b++) begin : monitor
      logic       clear;
      logic [7:1] history;
      logic [3:0] hold_off;
      logic       broken;
      logic       zero_run;
      logic       flag;

      assign clear = rst | ~check[BASE + b];

      always_ff @(posedge gclk) begin
        if (clear) begin
          history <= '0;
          hold_off <= '0;
        end else begin
          history <= {history[6:1], bond_q[BASE + b]};
          if (!hold_off[3]) begin
            hold_off <= hold_off + 4'd1;
          end
        end
      end

      assign broken = bond_q[BASE + b] ^ history[6] ^ history[7];
      assign zero_run = ~(bond_q[BASE + b] | (|history[6:1]));
      assign error[b] = check[BASE + b] & hold_off[3] & (broken | zero_run);

      // sticky flag
      always_ff @(posedge gclk) begin
        if (rst) begin
          flag <= 1'b0;
        end else begin
          flag <= (flag & ~flag_clear[BASE + b]) | error[b];
        end
      end

      assign flags[BASE + b] = flag;
    end

    // group error count
    logic [15:0] count;

    always_ff @(posedge gclk) begin
      if (rst || count_clear[g]) begin
        count <= '0;
      end else if ((|error) && !(&count)) begin
        count <= count + 16'd1;
      end
    end

    assign counts[16*g +: 16] = count;
  end

endmodule
