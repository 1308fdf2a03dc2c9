module lrf_tile
  import lrf_pkg::*;
#(
  parameter int DESKEW_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  output logic [GROUPS*BONDS-1:0] bond_tx_data,
  output logic [CTRL_BONDS-1:0]  bond_tx_ctrl,
  input  logic [GROUPS*BONDS-1:0] bond_rx_data,
  input  logic [CTRL_BONDS-1:0]  bond_rx_ctrl,
  input  logic [1:0]             flit_tx_valid,
  input  logic [2*FLIT_BITS-1:0] flit_tx_data,
  output logic [1:0]             flit_tx_credit,
  output logic                   flit_tx_ready,
  output logic [1:0]             flit_rx_valid,
  output logic [2*FLIT_BITS-1:0] flit_rx_data,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int DATA_BONDS = GROUPS * BONDS;

  // Scan chains are inserted and stitched after placement.
  assign scan_out = '0;

  // fabric reset synchronizer, register stage and tree
  logic rst_n_sync;
  logic reset_stage;
  logic [2:0] reset_branch;
  logic [GROUPS-1:0] tx_group_reset;
  logic [GROUPS-1:0] rx_group_reset;
  logic tx_ctrl_reset;
  logic rx_ctrl_reset;
  logic tx_dist_reset;
  logic rx_merge_reset;
  logic tx_sched_reset;
  logic rx_sched_reset;
  logic btu_reset;
  logic regs_reset;
  logic node_reset;
  logic gate_reset;

  lrf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // The reset stage and tree are the reset itself, so they take none. Branch 0 serves the
  // west groups, branch 1 the middle of the tile and branch 2 the east groups.
  always_ff @(posedge clk) begin
    reset_stage <= ~rst_n_sync;
    reset_branch <= {3{reset_stage}};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      tx_group_reset[g] <= reset_branch[(g < GROUPS / 2) ? 0 : 2];
      rx_group_reset[g] <= reset_branch[(g < GROUPS / 2) ? 0 : 2];
    end
    tx_ctrl_reset <= reset_branch[1];
    rx_ctrl_reset <= reset_branch[1];
    tx_dist_reset <= reset_branch[1];
    rx_merge_reset <= reset_branch[1];
    tx_sched_reset <= reset_branch[1];
    rx_sched_reset <= reset_branch[1];
    btu_reset <= reset_branch[1];
    regs_reset <= reset_branch[1];
    node_reset <= reset_branch[1];
    gate_reset <= reset_branch[1];
  end

  // ring reset synchronizer, register stage and tree
  logic ring_rst_n_sync;
  logic ring_reset_stage;
  logic ring_reset_branch;
  logic node_ring_reset;

  lrf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= ~ring_rst_n_sync;
    ring_reset_branch <= ring_reset_stage;
    node_ring_reset <= ring_reset_branch;
  end

  // register access from the ring
  logic acc_valid;
  logic acc_write;
  logic [8:0] acc_addr;
  logic [15:0] acc_wdata;
  logic acc_done;
  logic [15:0] acc_rdata;
  logic acc_error;

  lrf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(node_ring_reset),
    .clk(clk),
    .rst(node_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  // register file
  logic tx_enable;
  logic rx_enable;
  logic tx_bond_test;
  logic rx_bond_test;
  logic [MAP_BITS-1:0] tx_map;
  logic [MAP_BITS-1:0] rx_map;
  logic [1:0] tx_state;
  logic [2:0] rx_state;
  logic [2*GROUPS-1:0] tx_mode;
  logic [2*GROUPS-1:0] rx_mode;
  logic [GROUPS-1:0] tx_fv_on_ctrl;
  logic [GROUPS-1:0] rx_fv_on_ctrl;
  logic [3:0] tx_ctrl_lanes;
  logic [3:0] rx_ctrl_lanes;
  logic [4:0] tx_weight;
  logic [4:0] rx_weight;
  logic [3*SCHED_ENTRIES-1:0] tx_sched_table;
  logic [3*SCHED_ENTRIES-1:0] rx_sched_table;
  logic [7:0] tx_checksum;
  logic [7:0] rx_checksum;
  logic ev_link_down;
  logic ev_checksum;
  logic ev_align;
  logic ev_overflow;
  logic tx_drop;
  logic [MAP_BITS-1:0] bt_flags;
  logic [16*(GROUPS+1)-1:0] bt_counts;
  logic [MAP_BITS-1:0] bt_flag_clear;
  logic [GROUPS:0] bt_count_clear;
  logic regs_clk;

  lrf_regs u_regs (
    .clk(regs_clk),
    .rst(regs_reset),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .tx_enable(tx_enable),
    .rx_enable(rx_enable),
    .tx_bond_test(tx_bond_test),
    .rx_bond_test(rx_bond_test),
    .tx_map(tx_map),
    .rx_map(rx_map),
    .tx_state(tx_state),
    .rx_state(rx_state),
    .tx_weight(tx_weight),
    .rx_weight(rx_weight),
    .tx_mode(tx_mode),
    .rx_mode(rx_mode),
    .tx_checksum(tx_checksum),
    .rx_checksum(rx_checksum),
    .ev_link_down(ev_link_down),
    .ev_checksum(ev_checksum),
    .ev_align(ev_align),
    .ev_overflow(ev_overflow),
    .ev_tx_drop(tx_drop),
    .bt_flags(bt_flags),
    .bt_counts(bt_counts),
    .bt_flag_clear(bt_flag_clear),
    .bt_count_clear(bt_count_clear)
  );

  // The register file works only for an access, the cycle of its answer and a sticky event.
  logic regs_enable;

  assign regs_enable = regs_reset | acc_valid | acc_done | ev_link_down | ev_checksum | ev_align |
                       ev_overflow | tx_drop;

  lrf_clock_gate u_regs_gate (
    .clk(clk),
    .enable(regs_enable),
    .test_enable(scan_en),
    .gclk(regs_clk)
  );

  // schedules
  lrf_sched u_tx_sched (
    .clk(clk),
    .rst(tx_sched_reset),
    .map(tx_map),
    .mode(tx_mode),
    .fv_on_ctrl(tx_fv_on_ctrl),
    .ctrl_lanes(tx_ctrl_lanes),
    .weight(tx_weight),
    .sched_table(tx_sched_table),
    .checksum(tx_checksum)
  );

  lrf_sched u_rx_sched (
    .clk(clk),
    .rst(rx_sched_reset),
    .map(rx_map),
    .mode(rx_mode),
    .fv_on_ctrl(rx_fv_on_ctrl),
    .ctrl_lanes(rx_ctrl_lanes),
    .weight(rx_weight),
    .sched_table(rx_sched_table),
    .checksum(rx_checksum)
  );

  // group clock enables
  // A direction keeps its group clocks for a few cycles after it goes idle, so that the groups
  // drive their idle bonds, flush their buffers and settle their outputs before the gates close.
  localparam logic [2:0] LINGER = 3'd7;

  logic [2:0] tx_linger;
  logic [2:0] rx_linger;
  logic tx_busy;
  logic rx_busy;
  logic tx_group_enable;
  logic rx_group_enable;

  assign tx_busy = tx_enable | tx_bond_test | (tx_state != TX_DOWN);
  assign rx_busy = rx_enable | rx_bond_test | (rx_state != RX_DISABLED);

  always_ff @(posedge clk) begin
    if (gate_reset) begin
      tx_linger <= LINGER;
      rx_linger <= LINGER;
    end else begin
      if (tx_busy) begin
        tx_linger <= LINGER;
      end else if (tx_linger != 3'd0) begin
        tx_linger <= tx_linger - 3'd1;
      end
      if (rx_busy) begin
        rx_linger <= LINGER;
      end else if (rx_linger != 3'd0) begin
        rx_linger <= rx_linger - 3'd1;
      end
    end
  end

  assign tx_group_enable = tx_busy | (tx_linger != 3'd0);
  assign rx_group_enable = rx_busy | (rx_linger != 3'd0);

  // transmit distributor
  logic [2*GROUPS-1:0] tx_room;
  logic deal0_valid;
  logic [2:0] deal0_group;
  logic [FLIT_BITS-1:0] deal0_data;
  logic deal1_valid;
  logic [2:0] deal1_group;
  logic [FLIT_BITS-1:0] deal1_data;
  logic [4:0] train_count;

  lrf_tx_dist u_tx_dist (
    .clk(clk),
    .rst(tx_dist_reset),
    .flit_valid(flit_tx_valid),
    .flit_data(flit_tx_data),
    .flit_credit(flit_tx_credit),
    .flit_ready(flit_tx_ready),
    .tx_enable(tx_enable),
    .tx_bond_test(tx_bond_test),
    .weight(tx_weight),
    .sched_table(tx_sched_table),
    .room(tx_room),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .tx_state(tx_state),
    .train_count(train_count),
    .tx_drop(tx_drop)
  );

  // bond test unit
  logic [MAP_BITS-1:0] prbs;
  logic [MAP_BITS-1:0] rx_bond_q;
  logic [MAP_BITS-1:0] bt_check;

  lrf_btu u_btu (
    .clk(clk),
    .rst(btu_reset),
    .test_enable(scan_en),
    .prbs(prbs),
    .bond_q(rx_bond_q),
    .check(bt_check),
    .flags(bt_flags),
    .flag_clear(bt_flag_clear),
    .counts(bt_counts),
    .count_clear(bt_count_clear)
  );

  // group clock gates, the control group last
  logic [GROUPS:0] tx_gclk;
  logic [GROUPS:0] rx_gclk;
  logic [GROUPS:0] tx_gate_reset;
  logic [GROUPS:0] rx_gate_reset;

  assign tx_gate_reset = {tx_ctrl_reset, tx_group_reset};
  assign rx_gate_reset = {rx_ctrl_reset, rx_group_reset};

  for (genvar g = 0; g <= GROUPS; g++) begin : gate
    lrf_clock_gate u_tx_gate (
      .clk(clk),
      .enable(tx_gate_reset[g] | tx_group_enable),
      .test_enable(scan_en),
      .gclk(tx_gclk[g])
    );

    lrf_clock_gate u_rx_gate (
      .clk(clk),
      .enable(rx_gate_reset[g] | rx_group_enable),
      .test_enable(scan_en),
      .gclk(rx_gclk[g])
    );
  end

  // transmit groups
  logic [GROUPS-1:0] tx_fv_next;

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_0 (
    .clk(tx_gclk[0]),
    .rst(tx_group_reset[0]),
    .group(3'd0),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*0 +: BONDS]),
    .mode(tx_mode[2*0 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[0]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*0 +: BONDS]),
    .bond(bond_tx_data[BONDS*0 +: BONDS]),
    .room(tx_room[2*0 +: 2]),
    .fv_next(tx_fv_next[0])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_1 (
    .clk(tx_gclk[1]),
    .rst(tx_group_reset[1]),
    .group(3'd1),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*1 +: BONDS]),
    .mode(tx_mode[2*1 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[1]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*1 +: BONDS]),
    .bond(bond_tx_data[BONDS*1 +: BONDS]),
    .room(tx_room[2*1 +: 2]),
    .fv_next(tx_fv_next[1])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_2 (
    .clk(tx_gclk[2]),
    .rst(tx_group_reset[2]),
    .group(3'd2),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*2 +: BONDS]),
    .mode(tx_mode[2*2 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[2]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*2 +: BONDS]),
    .bond(bond_tx_data[BONDS*2 +: BONDS]),
    .room(tx_room[2*2 +: 2]),
    .fv_next(tx_fv_next[2])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_3 (
    .clk(tx_gclk[3]),
    .rst(tx_group_reset[3]),
    .group(3'd3),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*3 +: BONDS]),
    .mode(tx_mode[2*3 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[3]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*3 +: BONDS]),
    .bond(bond_tx_data[BONDS*3 +: BONDS]),
    .room(tx_room[2*3 +: 2]),
    .fv_next(tx_fv_next[3])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_4 (
    .clk(tx_gclk[4]),
    .rst(tx_group_reset[4]),
    .group(3'd4),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*4 +: BONDS]),
    .mode(tx_mode[2*4 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[4]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*4 +: BONDS]),
    .bond(bond_tx_data[BONDS*4 +: BONDS]),
    .room(tx_room[2*4 +: 2]),
    .fv_next(tx_fv_next[4])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_5 (
    .clk(tx_gclk[5]),
    .rst(tx_group_reset[5]),
    .group(3'd5),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*5 +: BONDS]),
    .mode(tx_mode[2*5 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[5]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*5 +: BONDS]),
    .bond(bond_tx_data[BONDS*5 +: BONDS]),
    .room(tx_room[2*5 +: 2]),
    .fv_next(tx_fv_next[5])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_6 (
    .clk(tx_gclk[6]),
    .rst(tx_group_reset[6]),
    .group(3'd6),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*6 +: BONDS]),
    .mode(tx_mode[2*6 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[6]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*6 +: BONDS]),
    .bond(bond_tx_data[BONDS*6 +: BONDS]),
    .room(tx_room[2*6 +: 2]),
    .fv_next(tx_fv_next[6])
  );

  lrf_tx_group #(
    .CONTROL(0)
  ) u_tx_group_7 (
    .clk(tx_gclk[7]),
    .rst(tx_group_reset[7]),
    .group(3'd7),
    .deal0_valid(deal0_valid),
    .deal0_group(deal0_group),
    .deal0_data(deal0_data),
    .deal1_valid(deal1_valid),
    .deal1_group(deal1_group),
    .deal1_data(deal1_data),
    .mask(tx_map[BONDS*7 +: BONDS]),
    .mode(tx_mode[2*7 +: 2]),
    .fv_on_ctrl(tx_fv_on_ctrl[7]),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in('0),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[BONDS*7 +: BONDS]),
    .bond(bond_tx_data[BONDS*7 +: BONDS]),
    .room(tx_room[2*7 +: 2]),
    .fv_next(tx_fv_next[7])
  );

  lrf_tx_group #(
    .CONTROL(1)
  ) u_tx_ctrl (
    .clk(tx_gclk[GROUPS]),
    .rst(tx_ctrl_reset),
    .group(3'd0),
    .deal0_valid(1'b0),
    .deal0_group(3'd0),
    .deal0_data('0),
    .deal1_valid(1'b0),
    .deal1_group(3'd0),
    .deal1_data('0),
    .mask(tx_map[DATA_BONDS +: CTRL_BONDS]),
    .mode(MODE_DOWN),
    .fv_on_ctrl(1'b0),
    .ctrl_lanes(tx_ctrl_lanes),
    .fv_in(tx_fv_next),
    .tx_state(tx_state),
    .train_count(train_count),
    .checksum(tx_checksum),
    .prbs(prbs[DATA_BONDS +: CTRL_BONDS]),
    .bond(bond_tx_ctrl),
    .room(),
    .fv_next()
  );

  // receive groups
  logic [GROUPS-1:0] rx_fv_lanes;
  logic rx_flush;
  logic first_mark;
  logic [3*GROUPS-1:0] rx_count;
  logic [FLIT_BITS*GROUPS-1:0] rx_head;
  logic [FLIT_BITS*GROUPS-1:0] rx_second;
  logic [2*GROUPS-1:0] rx_pop;
  logic [GROUPS-1:0] link_down;
  logic [GROUPS-1:0] marked;
  logic [GROUPS-1:0] trained;
  logic [GROUPS-1:0] train_error;
  logic [GROUPS-1:0] overflow;

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_0 (
    .clk(rx_gclk[0]),
    .rst(rx_group_reset[0]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*0 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*0 +: BONDS]),
    .mask(rx_map[BONDS*0 +: BONDS]),
    .mode(rx_mode[2*0 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[0]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[0]),
    .fv_lanes(),
    .check(bt_check[BONDS*0 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*0 +: 3]),
    .head(rx_head[FLIT_BITS*0 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*0 +: FLIT_BITS]),
    .pop(rx_pop[2*0 +: 2]),
    .link_down(link_down[0]),
    .marked(marked[0]),
    .trained(trained[0]),
    .train_error(train_error[0]),
    .overflow(overflow[0])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_1 (
    .clk(rx_gclk[1]),
    .rst(rx_group_reset[1]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*1 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*1 +: BONDS]),
    .mask(rx_map[BONDS*1 +: BONDS]),
    .mode(rx_mode[2*1 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[1]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[1]),
    .fv_lanes(),
    .check(bt_check[BONDS*1 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*1 +: 3]),
    .head(rx_head[FLIT_BITS*1 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*1 +: FLIT_BITS]),
    .pop(rx_pop[2*1 +: 2]),
    .link_down(link_down[1]),
    .marked(marked[1]),
    .trained(trained[1]),
    .train_error(train_error[1]),
    .overflow(overflow[1])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_2 (
    .clk(rx_gclk[2]),
    .rst(rx_group_reset[2]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*2 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*2 +: BONDS]),
    .mask(rx_map[BONDS*2 +: BONDS]),
    .mode(rx_mode[2*2 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[2]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[2]),
    .fv_lanes(),
    .check(bt_check[BONDS*2 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*2 +: 3]),
    .head(rx_head[FLIT_BITS*2 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*2 +: FLIT_BITS]),
    .pop(rx_pop[2*2 +: 2]),
    .link_down(link_down[2]),
    .marked(marked[2]),
    .trained(trained[2]),
    .train_error(train_error[2]),
    .overflow(overflow[2])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_3 (
    .clk(rx_gclk[3]),
    .rst(rx_group_reset[3]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*3 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*3 +: BONDS]),
    .mask(rx_map[BONDS*3 +: BONDS]),
    .mode(rx_mode[2*3 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[3]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[3]),
    .fv_lanes(),
    .check(bt_check[BONDS*3 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*3 +: 3]),
    .head(rx_head[FLIT_BITS*3 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*3 +: FLIT_BITS]),
    .pop(rx_pop[2*3 +: 2]),
    .link_down(link_down[3]),
    .marked(marked[3]),
    .trained(trained[3]),
    .train_error(train_error[3]),
    .overflow(overflow[3])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_4 (
    .clk(rx_gclk[4]),
    .rst(rx_group_reset[4]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*4 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*4 +: BONDS]),
    .mask(rx_map[BONDS*4 +: BONDS]),
    .mode(rx_mode[2*4 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[4]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[4]),
    .fv_lanes(),
    .check(bt_check[BONDS*4 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*4 +: 3]),
    .head(rx_head[FLIT_BITS*4 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*4 +: FLIT_BITS]),
    .pop(rx_pop[2*4 +: 2]),
    .link_down(link_down[4]),
    .marked(marked[4]),
    .trained(trained[4]),
    .train_error(train_error[4]),
    .overflow(overflow[4])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_5 (
    .clk(rx_gclk[5]),
    .rst(rx_group_reset[5]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*5 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*5 +: BONDS]),
    .mask(rx_map[BONDS*5 +: BONDS]),
    .mode(rx_mode[2*5 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[5]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[5]),
    .fv_lanes(),
    .check(bt_check[BONDS*5 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*5 +: 3]),
    .head(rx_head[FLIT_BITS*5 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*5 +: FLIT_BITS]),
    .pop(rx_pop[2*5 +: 2]),
    .link_down(link_down[5]),
    .marked(marked[5]),
    .trained(trained[5]),
    .train_error(train_error[5]),
    .overflow(overflow[5])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_6 (
    .clk(rx_gclk[6]),
    .rst(rx_group_reset[6]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*6 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*6 +: BONDS]),
    .mask(rx_map[BONDS*6 +: BONDS]),
    .mode(rx_mode[2*6 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[6]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[6]),
    .fv_lanes(),
    .check(bt_check[BONDS*6 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*6 +: 3]),
    .head(rx_head[FLIT_BITS*6 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*6 +: FLIT_BITS]),
    .pop(rx_pop[2*6 +: 2]),
    .link_down(link_down[6]),
    .marked(marked[6]),
    .trained(trained[6]),
    .train_error(train_error[6]),
    .overflow(overflow[6])
  );

  lrf_rx_group #(
    .CONTROL(0),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_group_7 (
    .clk(rx_gclk[7]),
    .rst(rx_group_reset[7]),
    .test_mode(test_mode),
    .bond_in(bond_rx_data[BONDS*7 +: BONDS]),
    .bond_q(rx_bond_q[BONDS*7 +: BONDS]),
    .mask(rx_map[BONDS*7 +: BONDS]),
    .mode(rx_mode[2*7 +: 2]),
    .fv_on_ctrl(rx_fv_on_ctrl[7]),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(rx_fv_lanes[7]),
    .fv_lanes(),
    .check(bt_check[BONDS*7 +: BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(rx_count[3*7 +: 3]),
    .head(rx_head[FLIT_BITS*7 +: FLIT_BITS]),
    .second(rx_second[FLIT_BITS*7 +: FLIT_BITS]),
    .pop(rx_pop[2*7 +: 2]),
    .link_down(link_down[7]),
    .marked(marked[7]),
    .trained(trained[7]),
    .train_error(train_error[7]),
    .overflow(overflow[7])
  );

  lrf_rx_group #(
    .CONTROL(1),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_rx_ctrl (
    .clk(rx_gclk[GROUPS]),
    .rst(rx_ctrl_reset),
    .test_mode(test_mode),
    .bond_in(bond_rx_ctrl),
    .bond_q(rx_bond_q[DATA_BONDS +: CTRL_BONDS]),
    .mask(rx_map[DATA_BONDS +: CTRL_BONDS]),
    .mode(MODE_DOWN),
    .fv_on_ctrl(1'b0),
    .ctrl_lanes(rx_ctrl_lanes),
    .fv_ctrl(1'b0),
    .fv_lanes(rx_fv_lanes),
    .check(bt_check[DATA_BONDS +: CTRL_BONDS]),
    .rx_state(rx_state),
    .flush(rx_flush),
    .checksum(rx_checksum),
    .first_mark(first_mark),
    .count(),
    .head(),
    .second(),
    .pop(2'd0),
    .link_down(),
    .marked(),
    .trained(),
    .train_error(),
    .overflow()
  );

  // merger and the receive flit port
  lrf_rx_merge u_rx_merge (
    .clk(clk),
    .rst(rx_merge_reset),
    .rx_enable(rx_enable),
    .rx_bond_test(rx_bond_test),
    .weight(rx_weight),
    .sched_table(rx_sched_table),
    .mode(rx_mode),
    .count(rx_count),
    .head(rx_head),
    .second(rx_second),
    .pop(rx_pop),
    .link_down(link_down),
    .marked(marked),
    .trained(trained),
    .train_error(train_error),
    .overflow(overflow),
    .rx_state(rx_state),
    .flush(rx_flush),
    .first_mark(first_mark),
    .flit_valid(flit_rx_valid),
    .flit_data(flit_rx_data),
    .ev_link_down(ev_link_down),
    .ev_checksum(ev_checksum),
    .ev_align(ev_align),
    .ev_overflow(ev_overflow)
  );

endmodule
