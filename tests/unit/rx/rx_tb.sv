`timescale 1ns/1ps

module rx_tb;
  import lrf_pkg::*;

  parameter int DESKEW_DEPTH = 3;
  localparam int SKEW = 4 * DESKEW_DEPTH - 6;
  localparam int HISTORY = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic rx_enable = 1'b0;
  logic rx_bond_test = 1'b0;
  logic [MAP_BITS-1:0] rx_map = '0;
  logic [GROUPS*BONDS-1:0] bond_data = '0;
  logic [CTRL_BONDS-1:0] bond_ctrl = '0;

  always #0.444 clk = ~clk;

  // receive side of a tile
  logic [2*GROUPS-1:0] mode;
  logic [GROUPS-1:0] fv_on_ctrl;
  logic [3:0] ctrl_lanes;
  logic [4:0] weight;
  logic [3*SCHED_ENTRIES-1:0] sched_table;
  logic [7:0] checksum;

  lrf_sched u_sched (
    .clk(clk),
    .rst(rst),
    .map(rx_map),
    .mode(mode),
    .fv_on_ctrl(fv_on_ctrl),
    .ctrl_lanes(ctrl_lanes),
    .weight(weight),
    .sched_table(sched_table),
    .checksum(checksum)
  );

  logic [CTRL_LANES-1:0] fv_lanes;
  logic [GROUPS*BONDS-1:0] bond_q;
  logic [CTRL_BONDS-1:0] ctrl_q;
  logic [GROUPS*BONDS-1:0] check;
  logic [CTRL_BONDS-1:0] ctrl_check;
  logic [2:0] rx_state;
  logic flush;
  logic first_mark;
  logic [3*GROUPS-1:0] count;
  logic [FLIT_BITS*GROUPS-1:0] head;
  logic [FLIT_BITS*GROUPS-1:0] second;
  logic [2*GROUPS-1:0] pop;
  logic [GROUPS-1:0] link_down;
  logic [GROUPS-1:0] marked;
  logic [GROUPS-1:0] trained;
  logic [GROUPS-1:0] train_error;
  logic [GROUPS-1:0] overflow;
  logic [1:0] flit_valid;
  logic [2*FLIT_BITS-1:0] flit_data;
  logic ev_link_down;
  logic ev_checksum;
  logic ev_align;
  logic ev_overflow;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    lrf_rx_group #(
      .CONTROL(0),
      .DESKEW_DEPTH(DESKEW_DEPTH)
    ) u_group (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .bond_in(bond_data[BONDS*g +: BONDS]),
      .bond_q(bond_q[BONDS*g +: BONDS]),
      .mask(rx_map[BONDS*g +: BONDS]),
      .mode(mode[2*g +: 2]),
      .fv_on_ctrl(fv_on_ctrl[g]),
      .ctrl_lanes(ctrl_lanes),
      .fv_ctrl(fv_lanes[g]),
      .fv_lanes(),
      .check(check[BONDS*g +: BONDS]),
      .rx_state(rx_state),
      .flush(flush),
      .checksum(checksum),
      .first_mark(first_mark),
      .count(count[3*g +: 3]),
      .head(head[FLIT_BITS*g +: FLIT_BITS]),
      .second(second[FLIT_BITS*g +: FLIT_BITS]),
      .pop(pop[2*g +: 2]),
      .link_down(link_down[g]),
      .marked(marked[g]),
      .trained(trained[g]),
      .train_error(train_error[g]),
      .overflow(overflow[g])
    );
  end

  lrf_rx_group #(
    .CONTROL(1),
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_control (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .bond_in(bond_ctrl),
    .bond_q(ctrl_q),
    .mask(rx_map[MAP_BITS-1 -: CTRL_BONDS]),
    .mode(2'd0),
    .fv_on_ctrl(1'b0),
    .ctrl_lanes(ctrl_lanes),
    .fv_ctrl(1'b0),
    .fv_lanes(fv_lanes),
    .check(ctrl_check),
    .rx_state(rx_state),
    .flush(flush),
    .checksum(checksum),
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

  lrf_rx_merge u_merge (
    .clk(clk),
    .rst(rst),
    .rx_enable(rx_enable),
    .rx_bond_test(rx_bond_test),
    .weight(weight),
    .sched_table(sched_table),
    .mode(mode),
    .count(count),
    .head(head),
    .second(second),
    .pop(pop),
    .link_down(link_down),
    .marked(marked),
    .trained(trained),
    .train_error(train_error),
    .overflow(overflow),
    .rx_state(rx_state),
    .flush(flush),
    .first_mark(first_mark),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .ev_link_down(ev_link_down),
    .ev_checksum(ev_checksum),
    .ev_align(ev_align),
    .ev_overflow(ev_overflow)
  );

  // reference rules of the bond link, written from the specification
  function automatic int failed_in(logic [MAP_BITS-1:0] map, int g); /*verilator no_inline_task*/
    int total = 0;
    int width = (g == GROUPS) ? CTRL_BONDS : BONDS;
    for (int b = 0; b < width; b++) begin
      total += int'(map[BONDS*g + b]);
    end
    return total;
  endfunction

  function automatic int lanes_of_control(logic [MAP_BITS-1:0] map); /*verilator no_inline_task*/
    int surviving = CTRL_BONDS - failed_in(map, GROUPS);
    return (surviving < CTRL_LANES) ? surviving : CTRL_LANES;
  endfunction

  function automatic int mode_of(logic [MAP_BITS-1:0] map, int g); /*verilator no_inline_task*/
    int n = failed_in(map, g);
    if (g < lanes_of_control(map)) begin
      return (n <= 2) ? 2 : (n <= 10) ? 1 : 0;
    end
    return (n <= 9) ? 1 : 0;
  endfunction

  function automatic int bond_of_lane(logic [MAP_BITS-1:0] map, int g, int lane); /*verilator no_inline_task*/
    int width = (g == GROUPS) ? CTRL_BONDS : BONDS;
    int rank = 0;
    for (int b = 0; b < width; b++) begin
      if (!map[BONDS*g + b]) begin
        if (rank == lane) begin
          return b;
        end
        rank++;
      end
    end
    return -1;
  endfunction

  function automatic logic [7:0] crc_of(logic [MAP_BITS-1:0] map); /*verilator no_inline_task*/
    logic [7:0] crc = '0;
    for (int i = 0; i < MAP_BITS; i++) begin
      logic feedback = crc[7] ^ map[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // far transmitter model
  typedef enum int {TX_OFF, TX_TRAINING, TX_RUNNING} tx_phase_t;

  tx_phase_t tx_phase = TX_OFF;
  int tx_t = 0;
  logic [MAP_BITS-1:0] tx_map = '0;
  logic [7:0] tx_checksum_flip = '0;
  int tx_sched [$];
  int tx_mode [GROUPS];
  int tx_entry = 0;
  int tx_buffer [GROUPS][$];
  int tx_busy [GROUPS];
  int tx_beat [GROUPS];
  int source_percent = 100;
  int source_left = 0;
  int flit_pattern = 0;

  logic [63:0] sent [$];
  int sent_cycle [$];
  int epoch_start = 0;
  int next_expected = 0;

  int delay [MAP_BITS];
  logic [MAP_BITS-1:0] frozen = '0;
  logic [MAP_BITS-1:0] history [HISTORY];

  int cycle = 0;
  bit verbose = 1'b0;
  int errors = 0;
  int delivered = 0;
  int min_latency = 1000;
  int count_link_down = 0;
  int count_checksum = 0;
  int count_align = 0;
  int count_overflow = 0;

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic logic [63:0] new_flit(int index);
    if (flit_pattern == 1) begin
      return index[0] ? '1 : '0;
    end
    return {$urandom, $urandom};
  endfunction

  task automatic tx_start(tx_phase_t phase);
    tx_phase = phase;
    tx_t = 0;
    tx_entry = 0;
    for (int g = 0; g < GROUPS; g++) begin
      tx_buffer[g].delete();
      tx_busy[g] = 0;
      tx_beat[g] = 0;
    end
    tx_sched.delete();
    for (int g = 0; g < GROUPS; g++) begin
      tx_mode[g] = mode_of(tx_map, g);
      if (tx_mode[g] >= 1) begin
        tx_sched.push_back(g);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (tx_mode[g] == 2) begin
        tx_sched.push_back(g);
      end
    end
    if (phase == TX_TRAINING) begin
      epoch_start = sent.size();
      next_expected = epoch_start;
    end
  endtask

  function automatic logic [MAP_BITS-1:0] random_bonds(); /*verilator no_inline_task*/
    logic [MAP_BITS-1:0] value;
    for (int i = 0; i < MAP_BITS; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic tx_deal();
    int dealt = 0;
    while (dealt < 2 && source_left > 0 && tx_sched.size() > 0 && ($urandom % 100) < source_percent) begin
      int g = tx_sched[tx_entry];
      if (tx_buffer[g].size() >= 2) begin
        break;
      end
      tx_buffer[g].push_back(sent.size());
      sent.push_back(new_flit(sent.size()));
      sent_cycle.push_back(-1);
      source_left--;
      tx_entry = (tx_entry + 1) % tx_sched.size();
      dealt++;
    end
  endtask

  task automatic tx_compute(output logic [MAP_BITS-1:0] bonds);
    logic [15:0] lanes [GROUPS];
    logic [GROUPS-1:0] fv;
    int k = lanes_of_control(tx_map);
    bonds = random_bonds();
    if (tx_phase == TX_OFF) begin
      bonds = '1;
      return;
    end

    fv = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lanes[g] = '0;
    end

    if (tx_phase == TX_TRAINING) begin
      logic [7:0] sent_checksum = crc_of(tx_map) ^ tx_checksum_flip;
      for (int g = 0; g < GROUPS; g++) begin
        if (tx_t == TRAIN_MARK) begin
          lanes[g] = (tx_mode[g] == 2) ? 16'hffff : 16'h00ff;
          fv[g] = 1'b1;
        end else if (tx_t >= 10 && tx_t <= 24 && tx_t % 2 == 0) begin
          fv[g] = sent_checksum[(tx_t - 10) / 2];
        end
      end
      tx_t++;
      if (tx_t == TRAIN_CYCLES) begin
        tx_phase = TX_RUNNING;
      end
    end else begin
      tx_deal();
      for (int g = 0; g < GROUPS; g++) begin
        int last = (tx_mode[g] == 2) ? 3 : 7;
        if (tx_mode[g] == 0) begin
          continue;
        end
        if (!tx_busy[g] && tx_buffer[g].size() > 0) begin
          tx_busy[g] = 1;
          tx_beat[g] = 0;
        end
        if (tx_busy[g]) begin
          int index = tx_buffer[g][0];
          if (tx_mode[g] == 2) begin
            lanes[g] = sent[index][16*tx_beat[g] +: 16];
          end else begin
            lanes[g] = {8'h00, sent[index][8*tx_beat[g] +: 8]};
          end
          fv[g] = (tx_beat[g] == 0);
          if (tx_beat[g] == 0) begin
            sent_cycle[index] = cycle;
          end
          if (tx_beat[g] == last) begin
            tx_busy[g] = 0;
            void'(tx_buffer[g].pop_front());
          end else begin
            tx_beat[g]++;
          end
        end
      end
    end

    // steer lanes onto surviving bonds
    for (int g = 0; g < GROUPS; g++) begin
      int used = (tx_mode[g] == 2) ? 16 : (tx_mode[g] == 1) ? 8 : 0;
      for (int i = 0; i < used; i++) begin
        bonds[BONDS*g + bond_of_lane(tx_map, g, i)] = lanes[g][i];
      end
      if (tx_mode[g] == 1 && g >= k) begin
        bonds[BONDS*g + bond_of_lane(tx_map, g, 8)] = fv[g];
      end
    end
    for (int j = 0; j < k; j++) begin
      bonds[BONDS*GROUPS + bond_of_lane(tx_map, GROUPS, j)] = (tx_mode[j] != 0) ? fv[j] : 1'b0;
    end
  endtask

  // output checks
  task automatic take_flit(logic [63:0] data);
    if (next_expected >= sent.size()) begin
      fail($sformatf("flit %016h with nothing sent", data));
      return;
    end
    if (data != sent[next_expected]) begin
      fail($sformatf("flit %0d is %016h, expected %016h", next_expected, data, sent[next_expected]));
    end
    if (sent_cycle[next_expected] >= 0 && cycle - sent_cycle[next_expected] < min_latency) begin
      min_latency = cycle - sent_cycle[next_expected];
    end
    next_expected++;
    delivered++;
  endtask

  task automatic check_outputs();
    if (flit_valid == 2'b10) begin
      fail("flit_valid 10");
    end
    if (flit_valid[0]) begin
      take_flit(flit_data[63:0]);
    end
    if (flit_valid[1]) begin
      take_flit(flit_data[127:64]);
    end
    if (verbose && (ev_link_down || ev_checksum || ev_align || ev_overflow)) begin
      $display("cycle %0d: events %b%b%b%b state %0d counts %06o link_down %b trained %b", cycle,
               ev_link_down, ev_checksum, ev_align, ev_overflow, rx_state, count, link_down, trained);
    end
    count_link_down += int'(ev_link_down);
    count_checksum += int'(ev_checksum);
    count_align += int'(ev_align);
    count_overflow += int'(ev_overflow);
  endtask

  // one cycle of the far die and the output checks, at the falling edge
  always @(negedge clk) begin
    logic [MAP_BITS-1:0] bonds;
    logic [MAP_BITS-1:0] seen;
    if (!rst) begin
      cycle++;
      check_outputs();
      tx_compute(bonds);
      history[cycle % HISTORY] = bonds;
      for (int b = 0; b < MAP_BITS; b++) begin
        seen[b] = frozen[b] ? 1'b0 : history[(cycle - delay[b] + HISTORY) % HISTORY][b];
      end
      bond_data = seen[GROUPS*BONDS-1:0];
      bond_ctrl = seen[MAP_BITS-1 -: CTRL_BONDS];
    end
  end

  task automatic steps(int n);
    repeat (n) @(posedge clk);
    #0.2;
  endtask

  task automatic step();
    steps(1);
  endtask

  task automatic clear_events();
    count_link_down = 0;
    count_checksum = 0;
    count_align = 0;
    count_overflow = 0;
  endtask

  task automatic expect_events(string where, int down, int sum, int align, int over);
    if (count_link_down != down || count_checksum != sum || count_align != align || count_overflow != over) begin
      fail($sformatf("%s: events link_down %0d checksum %0d align %0d overflow %0d, expected %0d %0d %0d %0d",
                     where, count_link_down, count_checksum, count_align, count_overflow, down, sum, align, over));
    end
    clear_events();
  endtask

  task automatic expect_state(string where, logic [2:0] state);
    if (rx_state != state) begin
      fail($sformatf("%s: receive state %0d, expected %0d", where, rx_state, state));
    end
  endtask

  task automatic set_skew(logic [MAP_BITS-1:0] map, int group, int data_delay, int fv_delay);
    for (int b = 0; b < BONDS; b++) begin
      delay[BONDS*group + b] = data_delay;
    end
    if (mode_of(map, group) == 1 && group >= lanes_of_control(map)) begin
      delay[BONDS*group + bond_of_lane(map, group, 8)] = fv_delay;
    end else begin
      delay[BONDS*GROUPS + bond_of_lane(map, GROUPS, group)] = fv_delay;
    end
  endtask

  // receiver disabled and transmitter down long enough to change skew or maps
  task automatic no_skew();
    rx_enable = 1'b0;
    steps(1);
    tx_phase = TX_OFF;
    steps(HISTORY / 4);
    for (int b = 0; b < MAP_BITS; b++) begin
      delay[b] = 0;
    end
    frozen = '0;
  endtask

  // the host's order: far transmitter down, receiver enabled, transmitter trains
  task automatic bring_up(logic [MAP_BITS-1:0] map, int expect_run);
    rx_enable = 1'b0;
    tx_phase = TX_OFF;
    steps(4);
    rx_map = map;
    tx_map = map;
    steps(4);
    rx_enable = 1'b1;
    steps(40);
    expect_state("before training", RX_WAIT_MARK);
    if (check != '0 || ctrl_check != '0) begin
      fail("bonds checked before the first marker");
    end
    tx_start(TX_TRAINING);
    if (weight != 5'(tx_sched.size())) begin
      fail($sformatf("receive W %0d, expected %0d", weight, tx_sched.size()));
    end
    for (int i = 0; i < 80 && rx_state != RX_RUN; i++) begin
      step();
    end
    if (expect_run != 0) begin
      expect_state("after training", RX_RUN);
    end
  endtask

  task automatic drain();
    source_left = 0;
    for (int i = 0; i < 400 && next_expected < sent.size(); i++) begin
      step();
    end
    if (next_expected != sent.size()) begin
      fail($sformatf("%0d flits sent, %0d delivered", sent.size() - epoch_start, next_expected - epoch_start));
    end
  endtask

  function automatic logic [BONDS-1:0] spare_of(logic [MAP_BITS-1:0] map, int g); /*verilator no_inline_task*/
    logic [BONDS-1:0] bits = '0;
    int used;
    int m = mode_of(map, g);
    used = (m == 2) ? 16 : (m == 1) ? ((g < lanes_of_control(map)) ? 8 : 9) : 0;
    for (int b = 0; b < BONDS; b++) begin
      bits[b] = !map[BONDS*g + b];
    end
    for (int i = 0; i < used; i++) begin
      bits[bond_of_lane(map, g, i)] = 1'b0;
    end
    return bits;
  endfunction

  task automatic check_spares(string where);
    logic [CTRL_BONDS-1:0] control_spare = ~rx_map[MAP_BITS-1 -: CTRL_BONDS];
    for (int g = 0; g < GROUPS; g++) begin
      if (check[BONDS*g +: BONDS] != spare_of(rx_map, g)) begin
        fail($sformatf("%s: group %0d checks %05h, expected %05h", where, g, check[BONDS*g +: BONDS], spare_of(rx_map, g)));
      end
    end
    for (int j = 0; j < lanes_of_control(rx_map); j++) begin
      control_spare[bond_of_lane(rx_map, GROUPS, j)] = 1'b0;
    end
    if (ctrl_check != control_spare) begin
      fail($sformatf("%s: control checks %03h, expected %03h", where, ctrl_check, control_spare));
    end
  endtask

  // traffic for a number of cycles, returning flits per cycle over the last part
  task automatic traffic(int cycles, output real rate);
    int start;
    source_left = 1000000;
    steps(cycles / 4);
    start = delivered;
    steps(cycles - cycles / 4);
    rate = real'(delivered - start) / real'(cycles - cycles / 4);
  endtask

  function automatic logic [MAP_BITS-1:0] fail_bonds(logic [MAP_BITS-1:0] map, int g, int bonds []); /*verilator no_inline_task*/
    foreach (bonds[i]) begin
      map[BONDS*g + bonds[i]] = 1'b1;
    end
    return map;
  endfunction

  function automatic logic [MAP_BITS-1:0] fail_first(logic [MAP_BITS-1:0] map, int g, int n); /*verilator no_inline_task*/
    for (int b = 0; b < n; b++) begin
      map[BONDS*g + (b * 7) % BONDS] = 1'b1;
    end
    return map;
  endfunction

  task automatic expect_rate(string where, real rate);
    real target = real'(weight) / 8.0;
    $display("FIGURE rx_unit_%s_flits_per_cycle %0.3f", where, rate);
    if (rate < target - 0.02) begin
      fail($sformatf("%s rate %0.3f, expected %0.3f", where, rate, target));
    end
  endtask

  // tests
  task automatic test_healthy();
    real rate;
    no_skew();
    bring_up('0, 1);
    check_spares("healthy");
    traffic(800, rate);
    expect_rate("healthy", rate);
    $display("FIGURE rx_unit_latency_cycles %0d", min_latency);
    if (min_latency != 7) begin
      fail($sformatf("latency %0d cycles, expected 7", min_latency));
    end
    drain();
    expect_events("healthy", 0, 0, 0, 0);
  endtask

  task automatic test_steer();
    logic [MAP_BITS-1:0] map = '0;
    real rate;
    map = fail_bonds(map, 0, '{3});
    map = fail_bonds(map, 1, '{0, 17});
    map = fail_bonds(map, 2, '{1, 2, 9});
    map = fail_first(map, 3, 10);
    map = fail_bonds(map, 4, '{5, 6});
    map = fail_first(map, 6, 5);
    map = fail_bonds(map, 7, '{16});
    map = fail_bonds(map, GROUPS, '{1, 4});
    no_skew();
    set_skew(map, 0, SKEW, 0);
    set_skew(map, 1, 0, SKEW);
    set_skew(map, 2, SKEW, SKEW);
    set_skew(map, 3, SKEW / 2, 0);
    set_skew(map, 5, SKEW, SKEW / 2);
    set_skew(map, 6, 0, SKEW);
    set_skew(map, 7, SKEW, SKEW);
    bring_up(map, 1);
    check_spares("steer");
    traffic(1200, rate);
    expect_rate("steer", rate);
    source_percent = 60;
    traffic(1200, rate);
    source_percent = 100;
    drain();
    expect_events("steer", 0, 0, 0, 0);
  endtask

  task automatic test_fallback();
    logic [MAP_BITS-1:0] map = '0;
    real rate;
    map = fail_bonds(map, GROUPS, '{0, 5, 9});
    map = fail_bonds(map, 7, '{2, 11});
    map = fail_first(map, 6, 4);
    no_skew();
    set_skew(map, 7, 0, SKEW);
    set_skew(map, 5, SKEW, 0);
    bring_up(map, 1);
    check_spares("fallback three");
    traffic(800, rate);
    expect_rate("fallback_three", rate);
    drain();

    map = '0;
    map = fail_bonds(map, GROUPS, '{0, 1, 2, 3});
    map = fail_first(map, 6, 9);
    no_skew();
    set_skew(map, 6, SKEW, 0);
    set_skew(map, 7, 0, SKEW);
    bring_up(map, 1);
    check_spares("fallback four");
    traffic(800, rate);
    expect_rate("fallback_four", rate);
    drain();
    expect_events("fallback", 0, 0, 0, 0);
  endtask

  task automatic test_checksum();
    real rate;
    no_skew();
    tx_checksum_flip = 8'h10;
    bring_up('0, 0);
    tx_checksum_flip = 8'h00;
    expect_state("wrong checksum", RX_WAIT_DOWN);
    expect_events("wrong checksum", 0, 1, 0, 0);
    traffic(100, rate);
    if (delivered != 0) begin
      fail("flits delivered after a wrong checksum");
    end
    expect_state("wrong checksum traffic", RX_WAIT_DOWN);
    tx_phase = TX_OFF;
    steps(40);
    expect_state("link down after checksum", RX_WAIT_MARK);
    tx_start(TX_TRAINING);
    steps(60);
    expect_state("right checksum", RX_RUN);
    traffic(200, rate);
    drain();
    expect_events("right checksum", 0, 0, 0, 0);
  endtask

  task automatic test_align();
    no_skew();
    set_skew('0, 2, SKEW + 1, 0);
    bring_up('0, 0);
    expect_state("offset beyond the limit", RX_WAIT_DOWN);
    expect_events("offset beyond the limit", 0, 0, 1, 0);

    no_skew();
    set_skew('0, 4, SKEW + 1, SKEW + 1);
    bring_up('0, 0);
    expect_state("group skew beyond the limit", RX_WAIT_DOWN);
    expect_events("group skew beyond the limit", 0, 0, 1, 0);

    no_skew();
    set_skew('0, 3, 0, SKEW);
    set_skew('0, 4, SKEW, SKEW);
    bring_up('0, 1);
    expect_events("skew at the limit", 0, 0, 0, 0);
    drain();
  endtask

  task automatic test_link_down();
    real rate;
    int lost;
    no_skew();
    flit_pattern = 1;
    set_skew('0, 2, SKEW, 0);
    set_skew('0, 5, 0, SKEW);
    bring_up('0, 1);
    traffic(203, rate);
    tx_phase = TX_OFF;
    steps(6);
    expect_events("link lost", 1, 0, 0, 0);
    steps(34);
    expect_state("link lost", RX_WAIT_MARK);
    lost = sent.size() - next_expected;
    tx_start(TX_TRAINING);
    steps(60);
    expect_state("link regained", RX_RUN);
    traffic(400, rate);
    drain();
    $display("link lost with %0d flits in flight", lost);
    expect_events("link regained", 0, 0, 0, 0);

    tx_phase = TX_OFF;
    steps(40);
    expect_events("link lost when idle", 1, 0, 0, 0);
    tx_start(TX_TRAINING);
    steps(20);
    tx_phase = TX_OFF;
    steps(10);
    expect_state("link lost in training", RX_WAIT_MARK);
    expect_events("link lost in training", 0, 0, 0, 0);
    steps(40);
    tx_start(TX_TRAINING);
    steps(60);
    expect_state("training again", RX_RUN);
    traffic(200, rate);
    drain();
    flit_pattern = 0;
    expect_events("link down", 0, 0, 0, 0);
  endtask

  task automatic test_overflow();
    real rate;
    no_skew();
    bring_up('0, 1);
    traffic(100, rate);
    for (int b = 0; b < BONDS; b++) begin
      frozen[BONDS*3 + b] = 1'b1;
    end
    frozen[BONDS*GROUPS + 3] = 1'b1;
    steps(40);
    expect_state("overflow", RX_WAIT_DOWN);
    expect_events("overflow", 0, 0, 0, 1);
    if (count != '0) begin
      fail("FIFOs not empty after overflow");
    end
    frozen = '0;
  endtask

  task automatic test_schedules();
    logic [MAP_BITS-1:0] maps [4];
    int widths [4] = '{9, 1, 2, 9};
    real rate;
    maps[0] = '0;
    for (int g = 1; g < GROUPS; g++) begin
      maps[0] = fail_first(maps[0], g, 3);
    end
    maps[1] = '0;
    for (int g = 0; g < GROUPS; g++) begin
      maps[1] = fail_first(maps[1], g, (g == 3) ? 3 : 11);
    end
    maps[2] = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (g != 5) begin
        maps[2] = fail_first(maps[2], g, 12);
      end
    end
    maps[3] = '0;
    for (int g = 0; g < 7; g++) begin
      maps[3] = fail_first(maps[3], g, 3);
    end
    for (int i = 0; i < 4; i++) begin
      no_skew();
      set_skew(maps[i], 0, SKEW, 0);
      bring_up(maps[i], 1);
      if (weight != 5'(widths[i])) begin
        fail($sformatf("schedule %0d has W %0d, expected %0d", i, weight, widths[i]));
      end
      check_spares("schedule");
      traffic(800, rate);
      expect_rate($sformatf("schedule_%0d", i), rate);
      source_percent = 70;
      traffic(400, rate);
      source_percent = 100;
      drain();
    end
    expect_events("schedules", 0, 0, 0, 0);
  endtask

  task automatic test_modes();
    real rate;
    no_skew();
    test_mode = 1'b1;
    steps(3);
    if (bond_q != '0 || ctrl_q != '0) begin
      fail("bond registers not 0 in test_mode");
    end
    test_mode = 1'b0;
    steps(3);
    if (bond_q == '0) begin
      fail("bond registers 0 out of test_mode");
    end

    rx_enable = 1'b0;
    rx_bond_test = 1'b1;
    steps(3);
    expect_state("bond test", RX_BOND_TEST);
    if (check != '1 || ctrl_check != '1) begin
      fail("bond test does not check every bond");
    end
    rx_bond_test = 1'b0;
    steps(2);
    expect_state("bond test left", RX_DISABLED);
    if (check != '0 || ctrl_check != '0) begin
      fail("bonds checked while disabled");
    end

    bring_up('0, 1);
    traffic(150, rate);
    rx_enable = 1'b0;
    steps(3);
    expect_state("disabled in traffic", RX_DISABLED);
    if (count != '0) begin
      fail("FIFOs not empty after disable");
    end
    expect_events("modes", 0, 0, 0, 0);
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string name;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", name)) begin
      name = "healthy";
    end
    no_skew();
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = '1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      tx_busy[g] = 0;
      tx_beat[g] = 0;
      tx_mode[g] = 0;
    end
    repeat (6) @(posedge clk);
    #0.1;
    rst = 1'b0;
    steps(4);
    case (name)
      "healthy": test_healthy();
      "steer": test_steer();
      "fallback": test_fallback();
      "checksum": test_checksum();
      "align": test_align();
      "link_down": test_link_down();
      "overflow": test_overflow();
      "schedules": test_schedules();
      "modes": test_modes();
      default: fail({"no test ", name});
    endcase
    $display("%s: %0d flits delivered, %0d errors", name, delivered, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
