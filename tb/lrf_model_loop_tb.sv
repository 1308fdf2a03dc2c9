`timescale 1ns/1ps
module lrf_model_loop_tb;
  import lrf_bench_pkg::*;

  bit clk;
  bit checking;
  bit final_check;
  int error_count;

  bit [153:0] failed [2];
  bit [153:0] stuck_one [2];
  bit [153:0] random [2];
  bit [26:0] skew [2];
  bit transmit_enable [2];
  bit receive_enable [2];
  int traffic [2];
  bit pause [2];

  bit [153:0] sent_bonds [2];
  bit [153:0] received_bonds [2];
  bit [1:0] push_valid [2];
  bit [127:0] push_data [2];
  int epoch [2];
  int dealt [2];
  int transmit_state [2];
  int receive_state [2];
  bit [1:0] deliver_valid [2];
  bit [127:0] deliver_data [2];
  bit [153:0] flags [2];
  int link_downs [2];
  int align_failures [2];
  int checksum_failures [2];
  int receiver_errors [2];
  int delivered [2];
  int pending [2];
  int lost [2];
  int board_errors [2];
  int unused_int [2][4];

  initial forever #0.5 clk = ~clk;

  // die d transmits to die 1 - d
  for (genvar d = 0; d < 2; d++) begin : die
    lrf_far_transmitter u_transmitter (
      .clk, .map(failed[d]), .enable(transmit_enable[d]), .bond_test(1'b0),
      .traffic(traffic[d]), .offer_percent(70), .pause(pause[d]), .send_one(1'b0),
      .bonds(sent_bonds[d]), .state(transmit_state[d]), .push_valid(push_valid[d]),
      .push_data(push_data[d]), .epoch(epoch[d]), .dealt(dealt[d]));
    lrf_bond_channel u_channel (
      .clk, .bonds_in(sent_bonds[d]), .skew(skew[d]), .failed(failed[d]),
      .stuck_one(stuck_one[d]), .random(random[d]), .bonds_out(received_bonds[d]));
    lrf_far_receiver u_receiver (
      .clk, .tile(d), .bonds(received_bonds[d]), .map(failed[d]), .enable(receive_enable[d]),
      .bond_test(1'b0), .flags_clear(1'b0), .deliver_valid(deliver_valid[d]),
      .deliver_data(deliver_data[d]), .state(receive_state[d]), .flags(flags[d]),
      .link_downs(link_downs[d]), .align_failures(align_failures[d]),
      .checksum_failures(checksum_failures[d]), .errors(receiver_errors[d]));
    lrf_flit_scoreboard u_board (
      .clk, .tile(d), .receive(1'b1), .checking, .push_valid(push_valid[d]),
      .push_data(push_data[d]), .push_epoch(epoch[d]), .pop_valid(deliver_valid[d]),
      .pop_data(deliver_data[d]), .pop_lag(2), .final_check, .pushed(unused_int[d][0]),
      .delivered(delivered[d]), .lost(lost[d]), .pending(pending[d]),
      .latency_min(unused_int[d][1]), .latency_max(unused_int[d][2]), .errors(board_errors[d]));
  end

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL %0t %s", $time, message);
  endtask

  task automatic fail_bonds(int d, int group, int count, int kind);
    for (int b = 0; b < count; b++) begin
      int bit_index = BONDS * group + (group == CONTROL_GROUP ? b : (b * 5) % BONDS);
      failed[d][bit_index] = 1'b1;
      stuck_one[d][bit_index] = kind == 1;
      random[d][bit_index] = kind == 2;
    end
  endtask

  task automatic link_up();
    for (int d = 0; d < 2; d++) begin
      transmit_enable[d] = 1'b0;
      receive_enable[d] = 1'b1;
    end
    repeat (4) @(posedge clk);
    for (int d = 0; d < 2; d++)
      transmit_enable[d] = 1'b1;
    repeat (80) @(posedge clk);
    for (int d = 0; d < 2; d++)
      if (receive_state[d] != RX_RUN)
        fail($sformatf("die %0d receiver in state %0d", d, receive_state[d]));
  endtask

  task automatic measure(int cycles);
    int start [2];
    for (int d = 0; d < 2; d++)
      start[d] = delivered[d];
    repeat (cycles) @(posedge clk);
    for (int d = 0; d < 2; d++) begin
      real rate = real'(delivered[d] - start[d]) / cycles;
      real expected = schedule_weight(failed[d]) / 8.0;
      $display("die %0d flits_per_cycle %0.3f of %0.3f", d, rate, expected);
      if (rate < expected - 0.01 || rate > expected + 0.01)
        fail($sformatf("die %0d rate %0.3f, expected %0.3f", d, rate, expected));
    end
  endtask

  task automatic drain();
    for (int d = 0; d < 2; d++)
      traffic[d] = TRAFFIC_IDLE;
    for (int i = 0; i < 3000 && (pending[0] != 0 || pending[1] != 0); i++)
      @(posedge clk);
    repeat (50) @(posedge clk);
    final_check = 1'b1;
    @(posedge clk);
    final_check = 1'b0;
  endtask

  task automatic scenario(string name);
    $display("scenario %s", name);
    link_up();
    for (int d = 0; d < 2; d++)
      traffic[d] = TRAFFIC_FULL;
    repeat (200) @(posedge clk);
    measure(1024);
    for (int d = 0; d < 2; d++)
      traffic[d] = TRAFFIC_RANDOM;
    repeat (300) @(posedge clk);

    // link-down and retraining in mid-traffic
    transmit_enable[0] = 1'b0;
    repeat (20) @(posedge clk);
    transmit_enable[0] = 1'b1;
    repeat (120) @(posedge clk);
    drain();
    for (int d = 0; d < 2; d++) begin
      failed[d] = '0;
      stuck_one[d] = '0;
      random[d] = '0;
      skew[d] = '0;
      transmit_enable[d] = 1'b0;
      receive_enable[d] = 1'b0;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    checking = 1'b1;

    scenario("healthy");

    fail_bonds(0, 3, 2, 1);
    fail_bonds(0, CONTROL_GROUP, 2, 0);
    fail_bonds(1, 0, 1, 2);
    skew[0] = {3'd2, 3'd0, 3'd1, 3'd2, 3'd0, 3'd1, 3'd2, 3'd0, 3'd1};
    skew[1] = {3'd0, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    scenario("repair and skew");

    for (int g = 1; g < 8; g++)
      fail_bonds(0, g, 3, 0);
    for (int g = 0; g < 8; g++)
      if (g != 5)
        fail_bonds(1, g, 18, 0);
    scenario("fallback and one healthy group");

    fail_bonds(0, CONTROL_GROUP, 10, 1);
    fail_bonds(0, 2, 9, 0);
    fail_bonds(1, CONTROL_GROUP, 3, 0);
    skew[0] = {3'd7, 3'd0, 3'd2, 3'd1, 3'd0, 3'd2, 3'd0, 3'd2, 3'd1};
    scenario("control group lost");

    for (int g = 0; g < 7; g++)
      fail_bonds(0, g, 4, 1);
    for (int g = 0; g < 8; g++)
      if (g != 2)
        fail_bonds(1, g, 11, 0);
    scenario("two entries of one group");

    if (error_count == 0 && receiver_errors[0] == 0 && receiver_errors[1] == 0
        && board_errors[0] == 0 && board_errors[1] == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
