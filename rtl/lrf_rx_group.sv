module lrf_rx_group
  import lrf_pkg::*;
#(
  parameter int CONTROL = 0,
  parameter int DESKEW_DEPTH = 2
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_mode,
  input  logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0]  bond_in,
  output logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0]  bond_q,
  input  logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0]  mask,
  input  logic [1:0]                                 mode,
  input  logic                                       fv_on_ctrl,
  input  logic [3:0]                                 ctrl_lanes,
  input  logic                                       fv_ctrl,
  output logic [CTRL_LANES-1:0]                      fv_lanes,
  output logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0]  check,
  input  logic [2:0]                                 rx_state,
  input  logic                                       flush,
  input  logic [7:0]                                 checksum,
  input  logic                                       first_mark,
  output logic [2:0]                                 count,
  output logic [FLIT_BITS-1:0]                       head,
  output logic [FLIT_BITS-1:0]                       second,
  input  logic [1:0]                                 pop,
  output logic                                       link_down,
  output logic                                       marked,
  output logic                                       trained,
  output logic                                       train_error,
  output logic                                       overflow
);

  localparam int WIDTH = (CONTROL != 0) ? CTRL_BONDS : BONDS;
  localparam int SKEW = 4 * DESKEW_DEPTH - 6;

  // bond input register, the die's wrapper cells
  always_ff @(posedge clk) begin
    if (rst) begin
      bond_q <= '0;
    end else begin
      bond_q <= test_mode ? '0 : bond_in;
    end
  end

  logic bond_test;
  logic running;
  logic searching;
  logic [WIDTH-1:0] spare;

  assign bond_test = rx_state == RX_BOND_TEST;
  assign running = rx_state == RX_RUN;
  assign searching = rx_state == RX_WAIT_MARK;

  // Spare bonds are checked from the first marker of any group, because the
  // far transmitter holds them high until it trains.
  assign check = bond_test ? '1 : (running | (searching & first_mark)) ? spare : '0;

  if (CONTROL != 0) begin : control

    // frame-valid lanes of the data groups
    lrf_rx_steer #(
      .BOND_COUNT(CTRL_BONDS),
      .LANE_COUNT(CTRL_LANES),
      .WIDE_LANES(CTRL_LANES),
      .WIDE_SHIFT(CTRL_BONDS),
      .NARROW_SHIFT(0)
    ) u_steer (
      .clk(clk),
      .rst(rst),
      .mask(mask),
      .lanes_used({1'b0, ctrl_lanes}),
      .bond_q(bond_q),
      .lanes(fv_lanes),
      .spare(spare)
    );

    assign count = '0;
    assign head = '0;
    assign second = '0;
    assign link_down = 1'b0;
    assign marked = 1'b0;
    assign trained = 1'b0;
    assign train_error = 1'b0;
    assign overflow = 1'b0;

    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = ^{mode, fv_on_ctrl, fv_ctrl, flush, checksum, pop};
    // verilator lint_on UNUSEDSIGNAL

  end else begin : data

    logic active;
    logic healthy;
    logic clear;
    logic [4:0] lanes_used;
    logic [LANES-1:0] lanes;
    logic fv;

    assign active = mode != MODE_DOWN;
    assign healthy = mode == MODE_HEALTHY;
    assign clear = flush | ~active;

    always_comb begin
      case (mode)
        MODE_HEALTHY: lanes_used = 5'd16;
        MODE_FALLBACK: lanes_used = fv_on_ctrl ? 5'd8 : 5'd9;
        default: lanes_used = 5'd0;
      endcase
    end

    // steering
    lrf_rx_steer #(
      .BOND_COUNT(BONDS),
      .LANE_COUNT(LANES),
      .WIDE_LANES(9),
      .WIDE_SHIFT(10),
      .NARROW_SHIFT(2)
    ) u_steer (
      .clk(clk),
      .rst(rst),
      .mask(mask),
      .lanes_used(lanes_used),
      .bond_q(bond_q),
      .lanes(lanes),
      .spare(spare)
    );

    assign fv = fv_on_ctrl ? fv_ctrl : lanes[8];

    assign fv_lanes = '0;

    // training and alignment
    logic [LANES-1:0] aligned_lanes;
    logic aligned_fv;

    lrf_rx_train #(
      .SKEW(SKEW)
    ) u_train (
      .clk(clk),
      .rst(rst),
      .active(active),
      .healthy(healthy),
      .clear(clear),
      .searching(searching),
      .first_mark(first_mark),
      .checksum(checksum),
      .lanes(lanes),
      .fv(fv),
      .aligned_lanes(aligned_lanes),
      .aligned_fv(aligned_fv),
      .link_down(link_down),
      .marked(marked),
      .trained(trained),
      .train_error(train_error)
    );

    // deserializer
    logic [FLIT_BITS-1:0] flit;
    logic flit_done;

    lrf_rx_deser u_deser (
      .clk(clk),
      .rst(rst),
      .enable(trained & ~clear),
      .healthy(healthy),
      .lanes(aligned_lanes),
      .fv(aligned_fv),
      .flit(flit),
      .flit_done(flit_done)
    );

    // deskew FIFO
    lrf_rx_fifo #(
      .DEPTH(DESKEW_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .clear(clear),
      .write_valid(flit_done),
      .write_data(flit),
      .pop(pop),
      .count(count),
      .head(head),
      .second(second),
      .overflow(overflow)
    );

    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = ^{ctrl_lanes};
    // verilator lint_on UNUSEDSIGNAL

  end

endmodule
