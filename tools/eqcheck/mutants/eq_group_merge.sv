module eq_group_merge
  import lrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic [BONDS-1:0]            bond_in,
  output logic [BONDS-1:0]            bond_q,
  input  logic [BONDS-1:0]            mask,
  input  logic                        fv_on_ctrl,
  input  logic                        fv_ctrl,
  output logic [BONDS-1:0]            check,
  input  logic [7:0]                  checksum,
  input  logic                        rx_enable,
  input  logic                        rx_bond_test,
  input  logic [4:0]                  weight,
  input  logic [3*SCHED_ENTRIES-1:0]  sched_table,
  input  logic [2*GROUPS-1:0]         mode,
  input  logic [3*GROUPS-1:0]         other_count,
  input  logic [FLIT_BITS*GROUPS-1:0] other_head,
  input  logic [FLIT_BITS*GROUPS-1:0] other_second,
  input  logic [GROUPS-1:0]           other_link_down,
  input  logic [GROUPS-1:0]           other_marked,
  input  logic [GROUPS-1:0]           other_trained,
  input  logic [GROUPS-1:0]           other_train_error,
  input  logic [GROUPS-1:0]           other_overflow,
  output logic [2*GROUPS-1:0]         pop,
  output logic [2:0]                  rx_state,
  output logic [1:0]                  flit_valid,
  output logic [2*FLIT_BITS-1:0]      flit_data,
  output logic                        ev_link_down,
  output logic                        ev_checksum,
  output logic                        ev_align,
  output logic                        ev_overflow,
  output logic [CTRL_LANES-1:0]       fv_lanes
);
  localparam int G = 0;
  logic flush;
  logic first_mark;
  logic [2:0] count;
  logic [FLIT_BITS-1:0] head;
  logic [FLIT_BITS-1:0] second;
  logic link_down;
  logic marked;
  logic trained;
  logic train_error;
  logic overflow;

  lrf_rx_group #(.CONTROL(0), .DESKEW_DEPTH(2)) u_group (
    .clk(clk), .rst(rst), .test_mode(test_mode), .bond_in(bond_in), .bond_q(bond_q), .mask(mask),
    .mode(mode[2*G +: 2]), .fv_on_ctrl(fv_on_ctrl), .ctrl_lanes(4'd0), .fv_ctrl(fv_ctrl),
    .fv_lanes(fv_lanes), .check(check), .rx_state(rx_state), .flush(flush), .checksum(checksum),
    .first_mark(first_mark), .count(count), .head(head), .second(second), .pop(pop[2*G +: 2]),
    .link_down(link_down), .marked(marked), .trained(trained), .train_error(train_error),
    .overflow(overflow)
  );

  logic [3*GROUPS-1:0] all_count;
  logic [FLIT_BITS*GROUPS-1:0] all_head;
  logic [FLIT_BITS*GROUPS-1:0] all_second;
  logic [GROUPS-1:0] all_link_down;
  logic [GROUPS-1:0] all_marked;
  logic [GROUPS-1:0] all_trained;
  logic [GROUPS-1:0] all_train_error;
  logic [GROUPS-1:0] all_overflow;

  always_comb begin
    all_count = other_count;
    all_head = other_head;
    all_second = other_second;
    all_link_down = other_link_down;
    all_marked = other_marked;
    all_trained = other_trained;
    all_train_error = other_train_error;
    all_overflow = other_overflow;
    all_count[3*G +: 3] = count;
    all_head[FLIT_BITS*G +: FLIT_BITS] = head;
    all_second[FLIT_BITS*G +: FLIT_BITS] = second;
    all_link_down[G] = link_down;
    all_marked[G] = marked;
    all_trained[G] = trained;
    all_train_error[G] = train_error;
    all_overflow[G] = overflow;
  end

  lrf_rx_merge u_merge (
    .clk(clk), .rst(rst), .rx_enable(rx_enable), .rx_bond_test(rx_bond_test), .weight(weight),
    .sched_table(sched_table), .mode(mode), .count(all_count), .head(all_head), .second(all_second),
    .pop(pop), .link_down(all_link_down), .marked(all_marked), .trained(all_trained),
    .train_error(all_train_error), .overflow(all_overflow), .rx_state(rx_state), .flush(flush),
    .first_mark(first_mark), .flit_valid(flit_valid), .flit_data(flit_data),
    .ev_link_down(ev_link_down), .ev_checksum(ev_checksum), .ev_align(ev_align),
    .ev_overflow(ev_overflow)
  );
endmodule
