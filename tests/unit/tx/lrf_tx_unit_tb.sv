`timescale 1ns / 1ps

module lrf_tx_unit_tb;
  import lrf_pkg::*;

  localparam int TOTAL_BONDS = GROUPS * BONDS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4444 clk = ~clk;

  // design under test
  logic [MAP_BITS-1:0] map = '0;
  logic tx_enable = 1'b0;
  logic tx_bond_test = 1'b0;
  logic [2*GROUPS-1:0] mode;
  logic [GROUPS-1:0] fv_on_ctrl;
  logic [3:0] ctrl_lanes;
  logic [4:0] weight;
  logic [3*SCHED_ENTRIES-1:0] sched_table;
  logic [7:0] checksum;

  logic [1:0] port_valid = '0;
  logic [2*FLIT_BITS-1:0] port_data = '0;
  logic [1:0] flit_credit;
  logic flit_ready;
  logic [2*GROUPS-1:0] room;
  logic deal0_valid;
  logic [2:0] deal0_group;
  logic [FLIT_BITS-1:0] deal0_data;
  logic deal1_valid;
  logic [2:0] deal1_group;
  logic [FLIT_BITS-1:0] deal1_data;
  logic [1:0] tx_state;
  logic [4:0] train_count;
  logic tx_drop;
  logic [GROUPS-1:0] fv_next;
  logic [MAP_BITS-1:0] prbs = '0;
  logic [TOTAL_BONDS-1:0] bond_data;
  logic [CTRL_BONDS-1:0] bond_ctrl;

  // group clock gate, as the tile keeps it: open while the direction is
  // enabled, in bond test or not down, and for seven cycles after
  logic gate_open;
  logic gate_latch = 1'b1;
  logic group_clk;
  int linger = 0;

  always @(posedge clk) begin
    if (rst || tx_enable || tx_bond_test || tx_state != TX_DOWN) begin
      linger <= 7;
    end else if (linger != 0) begin
      linger <= linger - 1;
    end
  end

  assign gate_open = rst || tx_enable || tx_bond_test || tx_state != TX_DOWN || linger != 0;

  always @(negedge clk) begin
    gate_latch <= gate_open;
  end

  assign group_clk = clk && gate_latch;

  lrf_sched u_sched (
    .clk, .rst, .map, .mode, .fv_on_ctrl, .ctrl_lanes, .weight, .sched_table, .checksum
  );

  lrf_tx_dist u_dist (
    .clk, .rst,
    .flit_valid(port_valid), .flit_data(port_data), .flit_credit, .flit_ready,
    .tx_enable, .tx_bond_test, .weight, .sched_table, .room,
    .deal0_valid, .deal0_group, .deal0_data, .deal1_valid, .deal1_group, .deal1_data,
    .tx_state, .train_count, .tx_drop
  );

  for (genvar g = 0; g < GROUPS; g++) begin : data_group
    lrf_tx_group #(.CONTROL(0)) u_group (
      .clk(group_clk), .rst, .group(3'(g)),
      .deal0_valid, .deal0_group, .deal0_data, .deal1_valid, .deal1_group, .deal1_data,
      .mask(map[BONDS*g +: BONDS]), .mode(mode[2*g +: 2]), .fv_on_ctrl(fv_on_ctrl[g]),
      .ctrl_lanes, .fv_in('0), .tx_state, .train_count, .checksum,
      .prbs(prbs[BONDS*g +: BONDS]), .bond(bond_data[BONDS*g +: BONDS]),
      .room(room[2*g +: 2]), .fv_next(fv_next[g])
    );
  end

  lrf_tx_group #(.CONTROL(1)) u_control (
    .clk(group_clk), .rst, .group(3'd0),
    .deal0_valid(1'b0), .deal0_group(3'd0), .deal0_data('0),
    .deal1_valid(1'b0), .deal1_group(3'd0), .deal1_data('0),
    .mask(map[MAP_BITS-1:TOTAL_BONDS]), .mode(2'd0), .fv_on_ctrl(1'b0),
    .ctrl_lanes, .fv_in(fv_next), .tx_state, .train_count, .checksum,
    .prbs(prbs[MAP_BITS-1:TOTAL_BONDS]), .bond(bond_ctrl), .room(), .fv_next()
  );

  // failures
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    prbs <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // expected plan from the specification's tables
  int plan_mode [GROUPS];
  bit plan_on_ctrl [GROUPS];
  int plan_weight;
  int plan_entry [SCHED_ENTRIES];
  int lane_of [GROUPS+1][BONDS];
  int bond_of [GROUPS+1][LANES+1];
  int lanes_used [GROUPS+1];

  function automatic int group_width(input int g);
    return (g < GROUPS) ? BONDS : CTRL_BONDS;
  endfunction

  function automatic bit failed_bond(input int g, input int b);
    return map[BONDS*g + b];
  endfunction

  task automatic make_plan();
    int failed_ctrl;
    int control_lanes;
    int failed_count;
    int position;
    failed_ctrl = 0;
    for (int b = 0; b < CTRL_BONDS; b++) begin
      failed_ctrl += int'(failed_bond(GROUPS, b));
    end
    control_lanes = (10 - failed_ctrl < 8) ? 10 - failed_ctrl : 8;
    for (int g = 0; g < GROUPS; g++) begin
      failed_count = 0;
      for (int b = 0; b < BONDS; b++) begin
        failed_count += int'(failed_bond(g, b));
      end
      plan_on_ctrl[g] = g < control_lanes;
      if (g < control_lanes) begin
        plan_mode[g] = (failed_count <= 2) ? 2 : (failed_count <= 10) ? 1 : 0;
      end else begin
        plan_mode[g] = (failed_count <= 9) ? 1 : 0;
      end
      lanes_used[g] = (plan_mode[g] == 2) ? 16 : (plan_mode[g] == 1) ? (plan_on_ctrl[g] ? 8 : 9) : 0;
    end
    lanes_used[GROUPS] = control_lanes;
    for (int g = 0; g <= GROUPS; g++) begin
      position = 0;
      for (int b = 0; b < BONDS; b++) begin
        lane_of[g][b] = -1;
      end
      for (int b = 0; b < group_width(g); b++) begin
        if (!failed_bond(g, b)) begin
          if (position < lanes_used[g]) begin
            lane_of[g][b] = position;
            bond_of[g][position] = b;
          end
          position++;
        end
      end
    end
    plan_weight = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (plan_mode[g] != 0) begin
        plan_entry[plan_weight] = g;
        plan_weight++;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (plan_mode[g] == 2) begin
        plan_entry[plan_weight] = g;
        plan_weight++;
      end
    end
  endtask

  function automatic logic [7:0] map_crc();
    logic [7:0] crc;
    crc = '0;
    for (int i = 0; i < MAP_BITS; i++) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ map[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic train_data(input int t);
    return t == TRAIN_MARK;
  endfunction

  function automatic logic train_frame(input int t, input logic [7:0] crc);
    if (t == TRAIN_MARK) begin
      return 1'b1;
    end
    if (t >= TRAIN_MARK + 2 && t <= TRAIN_MARK + 16 && t % 2 == 0) begin
      return crc[(t - TRAIN_MARK - 2) / 2];
    end
    return 1'b0;
  endfunction

  function automatic logic bond_value(input int g, input int b);
    return (g < GROUPS) ? bond_data[BONDS*g + b] : bond_ctrl[b];
  endfunction

  // mesh stop behind the spine register
  localparam int SEND_IDLE = 0;
  localparam int SEND_FULL = 1;
  localparam int SEND_RANDOM = 2;
  localparam int SEND_ROGUE = 3;

  int send_style = SEND_IDLE;
  int send_percent = 100;
  int stop_credits = 0;
  int credits_granted = 0;
  int sent = 0;
  int delivered = 0;
  int rogue_sent = 0;
  int epoch = 0;
  logic ready_seen = 1'b0;
  logic [1:0] credit_seen = '0;
  logic [63:0] expected [$];
  int sent_cycle [logic [63:0]];

  function automatic logic [63:0] new_flit();
    sent++;
    return {8'(epoch), 24'($urandom), 32'(sent)};
  endfunction

  always @(posedge clk) begin
    int room_now;
    int count;
    logic [1:0] valid;
    logic [63:0] lanes [2];
    ready_seen <= flit_ready;
    credit_seen <= flit_credit;
    room_now = stop_credits;
    if (!ready_seen) begin
      room_now = 0;
    end else begin
      room_now += int'(credit_seen[0]) + int'(credit_seen[1]);
    end
    if (room_now > QUEUE_DEPTH) begin
      fail($sformatf("stop holds %0d credits", room_now));
    end
    count = 0;
    case (send_style)
      SEND_FULL: count = (room_now < 2) ? room_now : 2;
      SEND_RANDOM: begin
        for (int i = 0; i < 2; i++) begin
          if (count < room_now && int'($urandom % 100) < send_percent) begin
            count++;
          end
        end
      end
      SEND_ROGUE: count = 1 + int'($urandom % 2);
      default: count = 0;
    endcase
    if (send_style == SEND_ROGUE && ready_seen) begin
      count = 0;
    end
    valid = 2'b00;
    lanes[0] = '0;
    lanes[1] = '0;
    for (int i = 0; i < count; i++) begin
      lanes[i] = new_flit();
      if (send_style == SEND_ROGUE) begin
        rogue_sent++;
      end else begin
        expected.push_back(lanes[i]);
        sent_cycle[lanes[i]] = cycle;
      end
    end
    if (count == 2) begin
      valid = 2'b11;
    end else if (count == 1) begin
      if (send_style == SEND_RANDOM && $urandom % 4 == 0) begin
        valid = 2'b10;
        lanes[1] = lanes[0];
        lanes[0] = 64'($urandom);
      end else begin
        valid = 2'b01;
      end
    end
    if (send_style != SEND_ROGUE) begin
      room_now -= count;
    end
    stop_credits <= rst ? 0 : room_now;
    port_valid <= rst ? 2'b00 : valid;
    port_data <= {lanes[1], lanes[0]};
  end

  // flit port rules
  logic ready_before = 1'b0;
  logic [1:0] port_valid_before = '0;
  int ready_low = 100;
  int grant_cycle = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (flit_ready != (tx_state == TX_RUN)) begin
        fail("flit_ready differs from the run state");
      end
      if (!flit_ready && flit_credit != 2'b00) begin
        fail("credit while not ready");
      end
      if (flit_credit == 2'b10) begin
        fail("single credit on bit 1");
      end
      if (flit_ready && !ready_before) begin
        if (ready_low < READY_LOW_MIN) begin
          fail($sformatf("ready low for only %0d cycles", ready_low));
        end
        grant_cycle = 0;
        epoch++;
        expected.delete();
      end
      if (flit_ready && grant_cycle < QUEUE_DEPTH / 2 && flit_credit != 2'b11) begin
        fail("initial credits not two a cycle");
      end
      grant_cycle++;
      credits_granted += int'(flit_credit[0]) + int'(flit_credit[1]);
      ready_low = flit_ready ? 0 : ready_low + 1;
      if (tx_drop != (port_valid_before != 2'b00 && !flit_ready)) begin
        fail("tx_drop does not match a flit arriving while not ready");
      end
    end
    ready_before <= flit_ready && !rst;
    port_valid_before <= port_valid;
  end

  // training length and numbering, time spent down
  int training = 0;
  int trainings = 0;
  int down_time = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (tx_state == TX_DOWN) begin
        down_time++;
      end else begin
        if (down_time != 0 && down_time < 16) begin
          fail($sformatf("down for only %0d cycles", down_time));
        end
        down_time = 0;
      end
      if (tx_state == TX_TRAIN) begin
        if (int'(train_count) != training) begin
          fail($sformatf("train_count %0d in training cycle %0d", train_count, training));
        end
        training++;
      end else begin
        if (tx_state == TX_RUN && training != 0) begin
          trainings++;
          if (training != TRAIN_CYCLES) begin
            fail($sformatf("training lasted %0d cycles", training));
          end
        end
        training = 0;
      end
    end
  end

  // schedule order and room at the deal
  int deal_entry = 0;
  int same_group_pairs = 0;
  int deals = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (deal1_valid && !deal0_valid) begin
        fail("deal1 without deal0");
      end
      if (tx_state != TX_RUN) begin
        deal_entry = 0;
        if (deal0_valid) begin
          fail("deal outside run");
        end
      end else if (plan_weight > 0) begin
        if (deal0_valid) begin
          if (int'(deal0_group) != plan_entry[deal_entry]) begin
            fail($sformatf("deal0 to group %0d, schedule entry %0d names %0d", deal0_group, deal_entry,
              plan_entry[deal_entry]));
          end
          if (room[2*deal0_group +: 2] == 2'd0) begin
            fail("deal0 into a full group");
          end
          deal_entry = (deal_entry + 1) % plan_weight;
          deals++;
        end
        if (deal1_valid) begin
          if (int'(deal1_group) != plan_entry[deal_entry]) begin
            fail($sformatf("deal1 to group %0d, schedule entry %0d names %0d", deal1_group, deal_entry,
              plan_entry[deal_entry]));
          end
          if (deal1_group == deal0_group) begin
            same_group_pairs++;
            if (room[2*deal0_group +: 2] != 2'd2) begin
              fail("two deals into a group without room for two");
            end
          end else if (room[2*deal1_group +: 2] == 2'd0) begin
            fail("deal1 into a full group");
          end
          deal_entry = (deal_entry + 1) % plan_weight;
          deals++;
        end
      end
    end
  end

  // far die: bond rules, deserializers and merger
  logic [1:0] state_seen = TX_DOWN;
  int count_seen = 0;
  logic [MAP_BITS-1:0] prbs_seen = '0;
  bit busy [GROUPS];
  int beat [GROUPS];
  logic [63:0] building [GROUPS];
  logic [63:0] fifo [GROUPS][$];
  int merge_entry = 0;
  int latency_min = 1000;
  int latency_max = 0;
  bit checking = 1'b0;

  task automatic check_bonds();
    logic [7:0] crc;
    logic fv;
    logic value;
    logic [15:0] lanes;
    int width;
    int beats;
    crc = map_crc();
    for (int g = 0; g <= GROUPS; g++) begin
      for (int b = 0; b < group_width(g); b++) begin
        value = bond_value(g, b);
        case (state_seen)
          TX_DOWN: if (value !== 1'b1) fail($sformatf("group %0d bond %0d not high in down", g, b));
          TX_BOND_TEST: if (value !== prbs_seen[BONDS*g + b]) fail($sformatf("group %0d bond %0d not PRBS in bond test", g, b));
          default: begin
            if (lane_of[g][b] < 0 && value !== prbs_seen[BONDS*g + b]) begin
              fail($sformatf("group %0d bond %0d carries no lane but not PRBS", g, b));
            end
            if (lane_of[g][b] >= 0 && state_seen == TX_TRAIN) begin
              if (g == GROUPS) begin
                if (value !== (plan_mode[lane_of[g][b]] != 0 && train_frame(count_seen, crc))) begin
                  fail($sformatf("control lane %0d frame-valid pattern wrong at t=%0d", lane_of[g][b], count_seen));
                end
              end else if (lane_of[g][b] == 8 && plan_mode[g] == 1) begin
                if (value !== train_frame(count_seen, crc)) begin
                  fail($sformatf("group %0d lane %0d frame-valid pattern wrong at t=%0d", g, lane_of[g][b], count_seen));
                end
              end else if (value !== train_data(count_seen)) begin
                fail($sformatf("group %0d lane %0d training data wrong at t=%0d", g, lane_of[g][b], count_seen));
              end
            end
          end
        endcase
      end
    end
    if (state_seen != TX_RUN) begin
      for (int g = 0; g < GROUPS; g++) begin
        busy[g] = 1'b0;
        fifo[g].delete();
      end
      merge_entry = 0;
      return;
    end
    for (int j = 0; j < lanes_used[GROUPS]; j++) begin
      if (plan_mode[j] == 0 && bond_value(GROUPS, bond_of[GROUPS][j]) !== 1'b0) begin
        fail($sformatf("control lane %0d of a down group is high", j));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (plan_mode[g] == 0) begin
        continue;
      end
      width = (plan_mode[g] == 2) ? 16 : 8;
      beats = (plan_mode[g] == 2) ? 4 : 8;
      fv = plan_on_ctrl[g] ? bond_value(GROUPS, bond_of[GROUPS][g]) : bond_value(g, bond_of[g][8]);
      lanes = '0;
      for (int i = 0; i < width; i++) begin
        lanes[i] = bond_value(g, bond_of[g][i]);
      end
      if (fv) begin
        if (busy[g]) begin
          fail($sformatf("group %0d frame-valid at beat %0d", g, beat[g]));
        end
        busy[g] = 1'b1;
        beat[g] = 0;
      end
      if (busy[g]) begin
        for (int i = 0; i < width; i++) begin
          building[g][width*beat[g] + i] = lanes[i];
        end
        beat[g]++;
        if (beat[g] == beats) begin
          fifo[g].push_back(building[g]);
          busy[g] = 1'b0;
        end
      end else if (lanes != '0) begin
        fail($sformatf("group %0d data lanes not low while idle", g));
      end
    end
    while (fifo[plan_entry[merge_entry]].size() > 0) begin
      logic [63:0] flit;
      flit = fifo[plan_entry[merge_entry]].pop_front();
      if (expected.size() == 0) begin
        fail($sformatf("unexpected flit %h from group %0d", flit, plan_entry[merge_entry]));
      end else if (flit !== expected[0]) begin
        fail($sformatf("flit %h from group %0d, expected %h", flit, plan_entry[merge_entry], expected[0]));
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
        delivered++;
        if (sent_cycle.exists(flit)) begin
          if (cycle - sent_cycle[flit] < latency_min) latency_min = cycle - sent_cycle[flit];
          if (cycle - sent_cycle[flit] > latency_max) latency_max = cycle - sent_cycle[flit];
          sent_cycle.delete(flit);
        end
      end
      merge_entry = (merge_entry + 1) % plan_weight;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_bonds();
    end
    state_seen <= rst ? TX_DOWN : tx_state;
    count_seen <= int'(train_count);
    prbs_seen <= prbs;
  end

  // scenarios
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_map(input logic [MAP_BITS-1:0] value);
    @(negedge clk);
    map <= value;
    wait_cycles(6);
    make_plan();
    if (checksum != map_crc()) begin
      fail("map checksum differs from the CRC-8 of the map");
    end
    if (int'(weight) != plan_weight) begin
      fail($sformatf("schedule weight %0d, expected %0d", weight, plan_weight));
    end
  endtask

  task automatic bring_up();
    @(negedge clk);
    tx_enable <= 1'b1;
    wait_cycles(2);
    while (tx_state != TX_RUN) begin
      @(posedge clk);
    end
  endtask

  task automatic take_down();
    @(negedge clk);
    tx_enable <= 1'b0;
    wait_cycles(12);
    if (tx_state != TX_DOWN) begin
      fail("direction not down after tx_enable fell");
    end
  endtask

  task automatic drain();
    send_style = SEND_IDLE;
    wait_cycles(20);
    for (int i = 0; i < 400 && expected.size() != 0; i++) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d flits not delivered", expected.size()));
    end
    if (stop_credits != QUEUE_DEPTH) begin
      fail($sformatf("stop holds %0d credits after draining", stop_credits));
    end
  endtask

  task automatic measure_rate(input string name);
    int start_count;
    real rate;
    real target;
    wait_cycles(100);
    start_count = delivered;
    wait_cycles(400);
    rate = real'(delivered - start_count) / 400.0;
    target = real'(plan_weight) / 8.0;
    $display("rate %s: %.3f flits per cycle, W/8 = %.3f", name, rate, target);
    if (rate < target - 0.02 || rate > target + 0.02) begin
      fail($sformatf("rate %.3f against W/8 = %.3f", rate, target));
    end
  endtask

  // pairs of flits onto an idle link, so that both can go to one empty group
  task automatic burst();
    for (int i = 0; i < 8; i++) begin
      send_style = SEND_FULL;
      @(posedge clk);
      send_style = SEND_IDLE;
      wait_cycles(24);
    end
    drain();
  endtask

  task automatic traffic(input string name, input logic [MAP_BITS-1:0] value);
    set_map(value);
    bring_up();
    send_style = SEND_FULL;
    measure_rate(name);
    send_style = SEND_RANDOM;
    send_percent = 60;
    wait_cycles(200);
    drain();
    burst();
    take_down();
  endtask

  function automatic logic [MAP_BITS-1:0] fail_bonds(input logic [MAP_BITS-1:0] base, input int g, input int count,
                                                     input int first);
    logic [MAP_BITS-1:0] value;
    value = base;
    for (int i = 0; i < count; i++) begin
      value[BONDS*g + (first + 7 * i) % group_width(g)] = 1'b1;
    end
    return value;
  endfunction

  initial begin
    logic [MAP_BITS-1:0] value;
    make_plan();
    wait_cycles(4);
    @(negedge clk);
    rst <= 1'b0;
    wait_cycles(2);
    checking = 1'b1;
    wait_cycles(10);

    // all healthy, latency on an idle link
    set_map('0);
    bring_up();
    wait_cycles(10);
    send_style = SEND_FULL;
    @(posedge clk);
    send_style = SEND_IDLE;
    wait_cycles(20);
    $display("latency: %0d to %0d cycles, strip port to last beat", latency_min, latency_max);
    if (latency_min != 7 || latency_max != 7) begin
      fail("transmit latency is not 7 cycles");
    end
    send_style = SEND_FULL;
    measure_rate("healthy");
    send_style = SEND_RANDOM;
    send_percent = 40;
    wait_cycles(300);
    drain();
    take_down();

    // shift steering with one and two failed bonds, spares failed
    value = '0;
    value[BONDS*2 + 5] = 1'b1;
    value[BONDS*5 + 0] = 1'b1;
    value[BONDS*5 + 17] = 1'b1;
    value[BONDS*0 + 16] = 1'b1;
    value[BONDS*0 + 17] = 1'b1;
    value[BONDS*7 + 8] = 1'b1;
    value[BONDS*7 + 9] = 1'b1;
    value[TOTAL_BONDS + 3] = 1'b1;
    traffic("shift", value);

    // gearbox with 3 and 10 failed bonds
    value = fail_bonds('0, 3, 3, 1);
    value = fail_bonds(value, 6, 10, 0);
    value[BONDS*1 + 4] = 1'b1;
    traffic("fallback", value);

    // three and four failed control bonds
    value = '0;
    value[TOTAL_BONDS + 0] = 1'b1;
    value[TOTAL_BONDS + 4] = 1'b1;
    value[TOTAL_BONDS + 9] = 1'b1;
    value = fail_bonds(value, 7, 2, 2);
    traffic("control 3", value);
    value[TOTAL_BONDS + 6] = 1'b1;
    value = fail_bonds(value, 6, 9, 1);
    traffic("control 4", value);

    // neighbouring entries on one group
    value = '0;
    for (int g = 1; g < GROUPS; g++) begin
      value = fail_bonds(value, g, 3, g);
    end
    traffic("entries 0..7, 0", value);
    value = '0;
    for (int g = 0; g < GROUPS - 1; g++) begin
      value = fail_bonds(value, g, 4, g);
    end
    traffic("entries 0..7, 7", value);
    value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (g != 4) begin
        value = fail_bonds(value, g, 11, 0);
      end
    end
    traffic("entries 4, 4", value);
    value = fail_bonds(value, 4, 5, 0);
    traffic("one entry", value);
    $display("deals into one group in one cycle: %0d", same_group_pairs);
    if (same_group_pairs == 0) begin
      fail("no cycle dealt two flits into one group");
    end

    // all groups down keeps the direction down
    value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      value = fail_bonds(value, g, 12, 0);
    end
    set_map(value);
    @(negedge clk);
    tx_enable <= 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (tx_state != TX_DOWN) begin
        fail("direction left down with W = 0");
      end
    end
    @(negedge clk);
    tx_enable <= 1'b0;

    // bond test, then down
    set_map('0);
    bring_up();
    take_down();
    @(negedge clk);
    tx_bond_test <= 1'b1;
    wait_cycles(30);
    if (tx_state != TX_BOND_TEST) begin
      fail("bond test not entered");
    end
    @(negedge clk);
    tx_bond_test <= 1'b0;
    wait_cycles(3);
    if (tx_state != TX_DOWN) begin
      fail("bond test did not return to down");
    end

    // disable in mid-traffic, flits arriving while not ready, then traffic again
    value = fail_bonds('0, 2, 4, 0);
    set_map(value);
    bring_up();
    send_style = SEND_FULL;
    wait_cycles(57);
    @(negedge clk);
    tx_enable <= 1'b0;
    wait_cycles(2);
    send_style = SEND_ROGUE;
    wait_cycles(6);
    send_style = SEND_IDLE;
    if (stop_credits != 0) begin
      fail("stop kept credits while ready was low");
    end
    bring_up();
    send_style = SEND_RANDOM;
    send_percent = 80;
    wait_cycles(300);
    drain();

    // fabric reset in mid-traffic
    send_style = SEND_FULL;
    wait_cycles(41);
    @(negedge clk);
    rst <= 1'b1;
    wait_cycles(5);
    @(negedge clk);
    rst <= 1'b0;
    tx_enable <= 1'b0;
    send_style = SEND_IDLE;
    wait_cycles(10);
    if (tx_state != TX_DOWN) begin
      fail("direction not down after reset");
    end
    set_map(value);
    bring_up();
    send_style = SEND_FULL;
    measure_rate("after reset");
    drain();
    take_down();

    $display("flits sent %0d, delivered %0d, rogue %0d, deals %0d, trainings %0d, cycles %0d", sent, delivered,
      rogue_sent, deals, trainings, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
