`timescale 1ns/1ps
module lrf_strip_tb;
  import lrf_bench_pkg::*;

  localparam int TILES = 8;
  localparam bit [7:0] ALL_TILES = 8'hFF;
  localparam int HOP_STRIP = 15;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 30.0;
  localparam real WATCHDOG_NS = 120000.0;

  // tile registers
  localparam int REG_CTRL = 'h000;
  localparam int REG_STATUS = 'h001;
  localparam int REG_STICKY = 'h002;
  localparam int REG_CHECKSUM = 'h003;
  localparam int REG_TX_MODE = 'h004;
  localparam int REG_RX_MODE = 'h005;
  localparam int REG_TX_MAP = 'h020;
  localparam int REG_RX_MAP = 'h040;
  localparam int REG_BT_FLAGS = 'h060;
  localparam int REG_BT_COUNT = 'h080;

  localparam int CTRL_TX_ENABLE = 1;
  localparam int CTRL_RX_ENABLE = 2;
  localparam int CTRL_TX_BOND_TEST = 4;
  localparam int CTRL_RX_BOND_TEST = 8;

  localparam int STICKY_LINK_DOWN = 1;
  localparam int STICKY_CHECKSUM = 2;
  localparam int STICKY_ALIGN = 4;
  localparam int STICKY_OVERFLOW = 8;
  localparam int STICKY_TX_DROP = 16;

  // strip registers
  localparam int REG_SEQ_CTRL = 'h000;
  localparam int REG_SEQ_STATUS = 'h001;
  localparam int REG_SEQ_DWELL = 'h002;

  // ring host outcomes
  localparam int RESPONSE_OK = 2;
  localparam int RESPONSE_ERROR = 3;
  localparam int RESPONSE_DROPPED = -1;
  localparam int RESPONSE_TIMEOUT = -2;

  // injected bond faults
  localparam int STUCK_ZERO = 0;
  localparam int STUCK_ONE = 1;
  localparam int RANDOM = 2;

  // resets of the sweep
  localparam int RESET_RING = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  string test_name;
  real period_ns;
  bit clock_held;
  bit test_mode;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  bit checking;
  bit ring_checking;
  bit final_check;
  int error_count;
  int cycle;
  int ring_cycle;

  // strip ports
  logic [1151:0] bond_tx_data;
  logic [79:0] bond_tx_ctrl;
  logic [1151:0] bond_rx_data;
  logic [79:0] bond_rx_ctrl;
  logic [15:0] flit_tx_valid;
  logic [1023:0] flit_tx_data;
  logic [15:0] flit_tx_credit;
  logic [7:0] flit_tx_ready;
  logic [15:0] flit_rx_valid;
  logic [1023:0] flit_rx_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [9:0] scan_out;

  lrf_strip dut (
    .clk,
    .ring_clk,
    .rst_n,
    .ring_rst_n,
    .bond_tx_data,
    .bond_tx_ctrl,
    .bond_rx_data,
    .bond_rx_ctrl,
    .flit_tx_valid,
    .flit_tx_data,
    .flit_tx_credit,
    .flit_tx_ready,
    .flit_rx_valid,
    .flit_rx_data,
    .ring_in_valid,
    .ring_in_data,
    .ring_in_ready,
    .ring_out_valid,
    .ring_out_data,
    .scan_in(10'b0),
    .scan_out,
    .scan_en(1'b0),
    .test_mode(test_mode)
  );

  // bond faults and skew between each tile and its far die
  bit [153:0] tx_failed [TILES];
  bit [153:0] tx_stuck_one [TILES];
  bit [153:0] tx_random [TILES];
  bit [26:0] tx_skew [TILES];
  bit [153:0] rx_failed [TILES];
  bit [153:0] rx_stuck_one [TILES];
  bit [153:0] rx_random [TILES];
  bit [26:0] rx_skew [TILES];

  // maps both dies agree on, and the tile's map registers as last written
  map_t link_tx_map [TILES];
  map_t link_rx_map [TILES];
  map_t tile_tx_map [TILES];
  map_t tile_rx_map [TILES];

  // far die control
  map_t far_tx_map [TILES];
  map_t far_rx_map [TILES];
  bit far_tx_enable [TILES];
  bit far_tx_bond_test [TILES];
  bit far_rx_enable [TILES];
  bit far_rx_bond_test [TILES];
  bit far_rx_flags_clear [TILES];
  int far_traffic [TILES];
  int far_percent [TILES];
  bit far_pause [TILES];
  bit far_send_one [TILES];
  bit far_pause_random;

  // mesh stop control
  int stop_traffic [TILES];
  int stop_percent [TILES];
  bit stop_lone_upper [TILES];
  bit stop_withhold [TILES];
  int stop_junk [TILES];
  bit stop_send_one [TILES];

  // model outputs
  bit [153:0] far_tx_bonds [TILES];
  int far_tx_state [TILES];
  int far_tx_epoch [TILES];
  int far_tx_dealt [TILES];
  bit [1:0] far_push_valid [TILES];
  bit [127:0] far_push_data [TILES];
  bit [1:0] deliver_valid [TILES];
  bit [127:0] deliver_data [TILES];
  int far_rx_state [TILES];
  bit [153:0] far_rx_flags [TILES];
  int far_rx_link_downs [TILES];
  int far_rx_align_failures [TILES];
  int far_rx_checksum_failures [TILES];
  int far_rx_errors [TILES];
  bit [1:0] stop_push_valid [TILES];
  bit [127:0] stop_push_data [TILES];
  int stop_epoch [TILES];
  int stop_credits [TILES];
  bit stop_ready [TILES];
  int stop_junk_sent [TILES];
  int stop_ready_falls [TILES];
  int stop_errors [TILES];
  int tx_pushed [TILES];
  int tx_delivered [TILES];
  int tx_lost [TILES];
  int tx_pending [TILES];
  int tx_latency_min [TILES];
  int tx_latency_max [TILES];
  int tx_board_errors [TILES];
  int rx_pushed [TILES];
  int rx_delivered [TILES];
  int rx_lost [TILES];
  int rx_pending [TILES];
  int rx_latency_min [TILES];
  int rx_latency_max [TILES];
  int rx_board_errors [TILES];
  int host_errors;

  for (genvar t = 0; t < TILES; t++) begin : tile
    bit [153:0] transmit_bonds;
    bit [153:0] far_bonds;
    bit [153:0] receive_bonds;
    bit [1:0] stop_valid;
    bit [127:0] stop_data;

    assign transmit_bonds = {bond_tx_ctrl[10 * t +: 10], bond_tx_data[144 * t +: 144]};
    assign bond_rx_data[144 * t +: 144] = receive_bonds[143:0];
    assign bond_rx_ctrl[10 * t +: 10] = receive_bonds[153:144];
    assign flit_tx_valid[2 * t +: 2] = stop_valid;
    assign flit_tx_data[128 * t +: 128] = stop_data;

    lrf_bond_channel u_transmit_channel (
      .clk,
      .bonds_in(transmit_bonds),
      .skew(tx_skew[t]),
      .failed(tx_failed[t]),
      .stuck_one(tx_stuck_one[t]),
      .random(tx_random[t]),
      .bonds_out(far_bonds)
    );

    lrf_far_receiver u_far_receiver (
      .clk,
      .tile(t),
      .bonds(far_bonds),
      .map(far_rx_map[t]),
      .enable(far_rx_enable[t]),
      .bond_test(far_rx_bond_test[t]),
      .flags_clear(far_rx_flags_clear[t]),
      .deliver_valid(deliver_valid[t]),
      .deliver_data(deliver_data[t]),
      .state(far_rx_state[t]),
      .flags(far_rx_flags[t]),
      .link_downs(far_rx_link_downs[t]),
      .align_failures(far_rx_align_failures[t]),
      .checksum_failures(far_rx_checksum_failures[t]),
      .errors(far_rx_errors[t])
    );

    lrf_far_transmitter u_far_transmitter (
      .clk,
      .map(far_tx_map[t]),
      .enable(far_tx_enable[t]),
      .bond_test(far_tx_bond_test[t]),
      .traffic(far_traffic[t]),
      .offer_percent(far_percent[t]),
      .pause(far_pause[t]),
      .send_one(far_send_one[t]),
      .bonds(far_tx_bonds[t]),
      .state(far_tx_state[t]),
      .push_valid(far_push_valid[t]),
      .push_data(far_push_data[t]),
      .epoch(far_tx_epoch[t]),
      .dealt(far_tx_dealt[t])
    );

    lrf_bond_channel u_receive_channel (
      .clk,
      .bonds_in(far_tx_bonds[t]),
      .skew(rx_skew[t]),
      .failed(rx_failed[t]),
      .stuck_one(rx_stuck_one[t]),
      .random(rx_random[t]),
      .bonds_out(receive_bonds)
    );

    lrf_mesh_stop u_stop (
      .clk,
      .tile(t),
      .checking,
      .ready(flit_tx_ready[t]),
      .credit(flit_tx_credit[2 * t +: 2]),
      .flit_valid(stop_valid),
      .flit_data(stop_data),
      .rx_valid(flit_rx_valid[2 * t +: 2]),
      .traffic(stop_traffic[t]),
      .offer_percent(stop_percent[t]),
      .lone_upper(stop_lone_upper[t]),
      .withhold(stop_withhold[t]),
      .junk(stop_junk[t]),
      .send_one(stop_send_one[t]),
      .push_valid(stop_push_valid[t]),
      .push_data(stop_push_data[t]),
      .epoch(stop_epoch[t]),
      .credits(stop_credits[t]),
      .ready_seen(stop_ready[t]),
      .junk_sent(stop_junk_sent[t]),
      .ready_falls(stop_ready_falls[t]),
      .errors(stop_errors[t])
    );

    lrf_flit_scoreboard u_transmit_board (
      .clk,
      .tile(t),
      .receive(1'b0),
      .checking,
      .push_valid(stop_push_valid[t]),
      .push_data(stop_push_data[t]),
      .push_epoch(stop_epoch[t]),
      .pop_valid(deliver_valid[t]),
      .pop_data(deliver_data[t]),
      .pop_lag(2),
      .final_check,
      .pushed(tx_pushed[t]),
      .delivered(tx_delivered[t]),
      .lost(tx_lost[t]),
      .pending(tx_pending[t]),
      .latency_min(tx_latency_min[t]),
      .latency_max(tx_latency_max[t]),
      .errors(tx_board_errors[t])
    );

    lrf_flit_scoreboard u_receive_board (
      .clk,
      .tile(t),
      .receive(1'b1),
      .checking,
      .push_valid(far_push_valid[t]),
      .push_data(far_push_data[t]),
      .push_epoch(far_tx_epoch[t]),
      .pop_valid(flit_rx_valid[2 * t +: 2]),
      .pop_data(flit_rx_data[128 * t +: 128]),
      .pop_lag(1),
      .final_check,
      .pushed(rx_pushed[t]),
      .delivered(rx_delivered[t]),
      .lost(rx_lost[t]),
      .pending(rx_pending[t]),
      .latency_min(rx_latency_min[t]),
      .latency_max(rx_latency_max[t]),
      .errors(rx_board_errors[t])
    );
  end

  lrf_ring_host u_host (
    .ring_clk,
    .ring_rst_n,
    .checking(ring_checking),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .in_ready(ring_in_ready),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .errors(host_errors)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk & !clock_held;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(posedge ring_clk)
    ring_cycle++;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // ports while the fabric reset is held, and the virus toggle check
  int fabric_reset_cycles;
  bit toggle_check;
  bit [153:0] toggle_mask [TILES];
  bit [153:0] previous_bonds [TILES];

  always @(posedge clk) begin
    if (!rst_n)
      fabric_reset_cycles++;
    else
      fabric_reset_cycles = 0;
    if (checking && $isunknown({bond_tx_data, bond_tx_ctrl}))
      fail("unknown value on the transmit bonds");
    if (checking && fabric_reset_cycles > 16) begin
      if (flit_tx_ready !== '0 || flit_tx_credit !== '0 || flit_rx_valid !== '0)
        fail("flit port active in fabric reset");
      if (bond_tx_data !== '1 || bond_tx_ctrl !== '1)
        fail("transmit bonds not all high in fabric reset");
    end
    for (int t = 0; t < TILES; t++) begin
      bit [153:0] bonds;
      bonds = {bond_tx_ctrl[10 * t +: 10], bond_tx_data[144 * t +: 144]};
      if (toggle_check && ((bonds ^ previous_bonds[t]) & toggle_mask[t]) != toggle_mask[t])
        fail($sformatf("tile %0d lane bonds %h held a value", t,
                       ~(bonds ^ previous_bonds[t]) & toggle_mask[t]));
      previous_bonds[t] = bonds;
    end
  end

  // transmit bonds that carry no lane, failed ones included, carry the bond test pattern
  bit pattern_check;
  int pattern_checked;
  bit [7:0] pattern_tiles;
  bit [153:0] pattern_mask [TILES];
  bit [153:0] port_history [TILES][7];

  always @(posedge clk) begin
    pattern_checked = pattern_check ? pattern_checked + 1 : 0;
    for (int t = 0; t < TILES; t++) begin
      bit [153:0] bonds;
      bit [153:0] broken;
      bonds = {bond_tx_ctrl[10 * t +: 10], bond_tx_data[144 * t +: 144]};
      broken = (bonds ^ port_history[t][5] ^ port_history[t][6])
             | ~(bonds | port_history[t][0] | port_history[t][1] | port_history[t][2]
                 | port_history[t][3] | port_history[t][4] | port_history[t][5]);
      if (pattern_checked > 7 && pattern_tiles[t] && (broken & pattern_mask[t]) != '0)
        fail($sformatf("tile %0d transmit bonds %h carry no lane and break the bond test pattern",
                       t, broken & pattern_mask[t]));
      for (int h = 6; h > 0; h--)
        port_history[t][h] = port_history[t][h - 1];
      port_history[t][0] = bonds;
    end
  end

  // far die bond test during the strip's sequence
  bit [7:0] sequence_watch;
  map_t far_found [TILES];
  int pattern_cycles [TILES];

  always @(posedge clk)
    for (int t = 0; t < TILES; t++) begin
      bit high;
      high = {bond_tx_ctrl[10 * t +: 10], bond_tx_data[144 * t +: 144]} === {154{1'b1}};
      far_rx_flags_clear[t] <= 1'b0;
      if (!sequence_watch[t])
        pattern_cycles[t] = 0;
      else if (!high) begin
        pattern_cycles[t]++;
        if (pattern_cycles[t] == 10)
          far_rx_flags_clear[t] <= 1'b1;
      end
      else begin
        if (pattern_cycles[t] > 10)
          far_found[t] = far_rx_flags[t];
        pattern_cycles[t] = 0;
      end
    end

  always @(posedge clk)
    for (int t = 0; t < TILES; t++)
      if (!far_pause_random)
        far_pause[t] <= 1'b0;
      else if ($urandom_range(99) < 4)
        far_pause[t] <= ~far_pause[t];

  // ring access

  function automatic string kind_name(int kind);
    case (kind)
      RESPONSE_OK: return "response";
      RESPONSE_ERROR: return "error response";
      RESPONSE_DROPPED: return "no response (ring reset)";
      RESPONSE_TIMEOUT: return "no response (time-out)";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  task automatic access(bit write, int hop, int address, int value, output int kind, output int data);
    u_host.access(write ? 0 : 1, hop, address, value, kind, data);
  endtask

  task automatic write_register(int hop, int address, int value);
    int kind;
    int data;
    access(1'b1, hop, address, value, kind, data);
    if (kind != RESPONSE_OK)
      fail($sformatf("write %0d:%03x = %04x got %s", hop, address, value, kind_name(kind)));
  endtask

  task automatic read_register(int hop, int address, output int value);
    int kind;
    access(1'b0, hop, address, 0, kind, value);
    if (kind != RESPONSE_OK)
      fail($sformatf("read %0d:%03x got %s", hop, address, kind_name(kind)));
  endtask

  task automatic expect_register(int hop, int address, int expected);
    int value;
    read_register(hop, address, value);
    if (value != expected)
      fail($sformatf("read %0d:%03x = %04x, expected %04x", hop, address, value, expected));
  endtask

  task automatic expect_refusal(bit write, int hop, int address, int value);
    int kind;
    int data;
    access(write, hop, address, value, kind, data);
    if (kind != RESPONSE_ERROR)
      fail($sformatf("%s %0d:%03x got %s, expected an error response", write ? "write" : "read",
                     hop, address, kind_name(kind)));
  endtask

  task automatic write_map(int t, bit receive, map_t map);
    for (int g = 0; g <= CONTROL_GROUP; g++)
      for (int high = 0; high < 2; high++) begin
        bit [15:0] word;
        bit [15:0] held;
        if (g == CONTROL_GROUP && high == 1)
          continue;
        word = map_word(map, g, high[0]);
        held = map_word(receive ? tile_rx_map[t] : tile_tx_map[t], g, high[0]);
        if (word != held)
          write_register(t, (receive ? REG_RX_MAP : REG_TX_MAP) + 2 * g + high, int'(word));
      end
    if (receive)
      tile_rx_map[t] = map;
    else
      tile_tx_map[t] = map;
  endtask

  task automatic expect_status(int t, int transmit_state, int receive_state);
    expect_register(t, REG_STATUS, transmit_state | receive_state << 2
                    | schedule_weight(tile_tx_map[t]) << 5 | schedule_weight(tile_rx_map[t]) << 10);
  endtask

  task automatic expect_decoded_maps(int t);
    expect_register(t, REG_CHECKSUM, int'({map_checksum(tile_rx_map[t]), map_checksum(tile_tx_map[t])}));
    expect_register(t, REG_TX_MODE, int'(mode_word(tile_tx_map[t])));
    expect_register(t, REG_RX_MODE, int'(mode_word(tile_rx_map[t])));
  endtask

  // resets

  task automatic forget_fabric_registers();
    for (int t = 0; t < TILES; t++) begin
      tile_tx_map[t] = '0;
      tile_rx_map[t] = '0;
    end
  endtask

  task automatic pulse_reset(int kind, real length_ns);
    if (kind != RESET_RING) begin
      rst_n = 1'b0;
      forget_fabric_registers();
    end
    if (kind != RESET_FABRIC)
      ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // both resets from time 0, from whatever state the design starts in
  task automatic power_on(real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(length_ns - 5.0);
        ring_checking = 1'b1;
      end
      begin
        repeat (20) @(posedge clk);
        checking = 1'b1;
      end
      begin
        #(length_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
  endtask

  // link set-up

  task automatic clear_links();
    for (int t = 0; t < TILES; t++) begin
      tx_failed[t] = '0;
      tx_stuck_one[t] = '0;
      tx_random[t] = '0;
      tx_skew[t] = '0;
      rx_failed[t] = '0;
      rx_stuck_one[t] = '0;
      rx_random[t] = '0;
      rx_skew[t] = '0;
      stop_percent[t] = 75;
      far_percent[t] = 75;
    end
  endtask

  task automatic inject(bit receive, int t, int group, bit [17:0] bonds, int kind);
    for (int b = 0; b < group_width(group); b++)
      if (bonds[b]) begin
        int index;
        index = BONDS * group + b;
        if (receive) begin
          rx_failed[t][index] = 1'b1;
          rx_stuck_one[t][index] = kind == STUCK_ONE;
          rx_random[t][index] = kind == RANDOM;
        end
        else begin
          tx_failed[t][index] = 1'b1;
          tx_stuck_one[t][index] = kind == STUCK_ONE;
          tx_random[t][index] = kind == RANDOM;
        end
      end
  endtask

  function automatic bit [17:0] first_bonds(int count);
    return 18'((1 << count) - 1);
  endfunction

  task automatic agree_maps();
    for (int t = 0; t < TILES; t++) begin
      link_tx_map[t] = tx_failed[t];
      link_rx_map[t] = rx_failed[t];
    end
  endtask

  task automatic set_skew(bit receive, int t, int control, int g0, int g1, int g2, int g3, int g4,
                          int g5, int g6, int g7);
    bit [26:0] skew;
    skew = {3'(control), 3'(g7), 3'(g6), 3'(g5), 3'(g4), 3'(g3), 3'(g2), 3'(g1), 3'(g0)};
    if (receive)
      rx_skew[t] = skew;
    else
      tx_skew[t] = skew;
  endtask

  task automatic wait_links(bit [7:0] tiles);
    bit up;
    up = 1'b0;
    for (int i = 0; i < 600 && !up; i++) begin
      @(posedge clk);
      up = 1'b1;
      for (int t = 0; t < TILES; t++)
        if (tiles[t])
          up &= stop_ready[t] && far_rx_state[t] == RX_RUN && far_tx_state[t] == TX_RUN;
    end
    if (!up)
      for (int t = 0; t < TILES; t++)
        if (tiles[t] && !(stop_ready[t] && far_rx_state[t] == RX_RUN && far_tx_state[t] == TX_RUN))
          fail($sformatf("tile %0d link not up: ready %0d, far receiver state %0d, far transmitter state %0d",
                         t, stop_ready[t], far_rx_state[t], far_tx_state[t]));
    repeat (40) @(posedge clk);
  endtask

  // far transmitter disabled, receiver enabled, far transmitter enabled
  task automatic bring_up(bit [7:0] tiles);
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        far_tx_enable[t] = 1'b0;
        far_tx_bond_test[t] = 1'b0;
        far_rx_enable[t] = 1'b0;
        far_rx_bond_test[t] = 1'b0;
      end
    repeat (2) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        far_tx_map[t] = link_rx_map[t];
        far_rx_map[t] = link_tx_map[t];
        far_rx_enable[t] = 1'b1;
      end
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        write_map(t, 1'b0, link_tx_map[t]);
        write_map(t, 1'b1, link_rx_map[t]);
        write_register(t, REG_CTRL, CTRL_TX_ENABLE | CTRL_RX_ENABLE);
      end
    for (int t = 0; t < TILES; t++)
      if (tiles[t])
        far_tx_enable[t] = 1'b1;
    wait_links(tiles);
  endtask

  task automatic set_traffic(bit [7:0] tiles, int stop_kind, int far_kind);
    for (int t = 0; t < TILES; t++)
      if (tiles[t]) begin
        stop_traffic[t] = stop_kind;
        far_traffic[t] = far_kind;
      end
  endtask

  // rates against W/8 of each direction's map
  real tx_rate [TILES];
  real rx_rate [TILES];

  task automatic measure_rates(bit [7:0] tiles, int cycles, bit exact);
    int tx_start [TILES];
    int rx_start [TILES];
    for (int t = 0; t < TILES; t++) begin
      tx_start[t] = tx_delivered[t];
      rx_start[t] = rx_delivered[t];
      pattern_mask[t] = ~lane_bonds(link_tx_map[t]);
    end
    pattern_tiles = tiles;
    pattern_check = 1'b1;
    repeat (cycles) @(posedge clk);
    pattern_check = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      real tx_expected;
      real rx_expected;
      real tolerance;
      if (!tiles[t])
        continue;
      tx_rate[t] = real'(tx_delivered[t] - tx_start[t]) / cycles;
      rx_rate[t] = real'(rx_delivered[t] - rx_start[t]) / cycles;
      tx_expected = schedule_weight(link_tx_map[t]) / 8.0;
      rx_expected = schedule_weight(link_rx_map[t]) / 8.0;
      tolerance = exact ? 0.0001 : 8.0 / cycles;
      $display("tile %0d transmit flits_per_cycle %0.3f of %0.3f, receive %0.3f of %0.3f",
               t, tx_rate[t], tx_expected, rx_rate[t], rx_expected);
      if (tx_rate[t] < tx_expected - tolerance || tx_rate[t] > tx_expected + tolerance)
        fail($sformatf("tile %0d transmit rate %0.4f, expected %0.3f", t, tx_rate[t], tx_expected));
      if (rx_rate[t] < rx_expected - tolerance || rx_rate[t] > rx_expected + tolerance)
        fail($sformatf("tile %0d receive rate %0.4f, expected %0.3f", t, rx_rate[t], rx_expected));
    end
  endtask

  task automatic drain(bit [7:0] tiles);
    int quiet;
    quiet = 0;
    for (int t = 0; t < TILES; t++) begin
      stop_traffic[t] = TRAFFIC_IDLE;
      far_traffic[t] = TRAFFIC_IDLE;
      stop_withhold[t] = 1'b0;
    end
    far_pause_random = 1'b0;
    for (int i = 0; i < 6000 && quiet < 60; i++) begin
      bit busy;
      @(posedge clk);
      busy = 1'b0;
      for (int t = 0; t < TILES; t++)
        busy |= tx_pending[t] != 0 || rx_pending[t] != 0;
      quiet = busy ? 0 : quiet + 1;
    end
    @(negedge clk);
    final_check = 1'b1;
    @(negedge clk);
    final_check = 1'b0;
    for (int t = 0; t < TILES; t++)
      if (tiles[t] && stop_ready[t] && stop_credits[t] != CREDITS)
        fail($sformatf("tile %0d stop holds %0d credits after draining", t, stop_credits[t]));
  endtask

  task automatic expect_clean_training(bit [7:0] tiles);
    for (int t = 0; t < TILES; t++)
      if (tiles[t] && (far_rx_align_failures[t] != 0 || far_rx_checksum_failures[t] != 0))
        fail($sformatf("tile %0d transmitter failed far training: %0d alignment, %0d checksum",
                       t, far_rx_align_failures[t], far_rx_checksum_failures[t]));
  endtask

  task automatic expect_sticky(bit [7:0] tiles, int expected);
    for (int t = 0; t < TILES; t++)
      if (tiles[t])
        expect_register(t, REG_STICKY, expected);
  endtask

  task automatic finish();
    int total;
    repeat (3) @(posedge clk);
    total = error_count + host_errors;
    for (int t = 0; t < TILES; t++)
      total += far_rx_errors[t] + stop_errors[t] + tx_board_errors[t] + rx_board_errors[t];
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    real lowest;
    power_on(100.0);
    agree_maps();
    bring_up(ALL_TILES);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (600) @(posedge clk);
    set_traffic(ALL_TILES, TRAFFIC_FULL, TRAFFIC_FULL);
    repeat (100) @(posedge clk);
    measure_rates(ALL_TILES, 1200, 1'b1);
    lowest = 2.0;
    for (int t = 0; t < TILES; t++) begin
      if (tx_rate[t] < lowest)
        lowest = tx_rate[t];
      if (rx_rate[t] < lowest)
        lowest = rx_rate[t];
    end
    $display("FIGURE flits_per_cycle %0.3f", lowest);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (600) @(posedge clk);
    drain(ALL_TILES);
    for (int t = 0; t < TILES; t++)
      expect_status(t, TX_RUN, RX_RUN);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);
  endtask

  task automatic run_virus();
    power_on(100.0);
    agree_maps();
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++)
      for (int g = 0; g < GROUPS; g++)
        toggle_mask[t][BONDS * g +: 16] = 16'hFFFF;
    set_traffic(ALL_TILES, TRAFFIC_VIRUS, TRAFFIC_VIRUS);
    repeat (100) @(posedge clk);
    toggle_check = 1'b1;
    $display("FIGURE virus_start_ns %0d", $time);
    measure_rates(ALL_TILES, 1600, 1'b1);
    $display("FIGURE virus_end_ns %0d", $time);
    toggle_check = 1'b0;
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);

    // the spares carried the bond test pattern throughout
    expect_register(0, REG_BT_COUNT, 0);
    expect_register(0, REG_BT_COUNT + CONTROL_GROUP, 0);
  endtask

  task automatic run_latency();
    int tx_worst;
    int rx_worst;
    int tx_best;
    int rx_best;
    power_on(100.0);
    agree_maps();
    bring_up(ALL_TILES);
    set_traffic(ALL_TILES, TRAFFIC_SINGLE, TRAFFIC_IDLE);
    for (int t = 0; t < TILES; t++)
      stop_lone_upper[t] = 1'b1;
    repeat (20) @(posedge clk);
    for (int k = 0; k < 12; k++) begin
      @(negedge clk);
      for (int t = 0; t < TILES; t++) begin
        stop_send_one[t] = 1'b1;
        far_send_one[t] = 1'b1;
      end
      @(negedge clk);
      for (int t = 0; t < TILES; t++) begin
        stop_send_one[t] = 1'b0;
        far_send_one[t] = 1'b0;
      end
      repeat (39 + k % 3) @(posedge clk);
    end
    drain(ALL_TILES);
    tx_worst = 0;
    rx_worst = 0;
    tx_best = 1000;
    rx_best = 1000;
    for (int t = 0; t < TILES; t++) begin
      if (tx_delivered[t] != 12 || rx_delivered[t] != 12)
        fail($sformatf("tile %0d delivered %0d and %0d single flits", t, tx_delivered[t], rx_delivered[t]));
      tx_worst = tx_latency_max[t] > tx_worst ? tx_latency_max[t] : tx_worst;
      rx_worst = rx_latency_max[t] > rx_worst ? rx_latency_max[t] : rx_worst;
      tx_best = tx_latency_min[t] < tx_best ? tx_latency_min[t] : tx_best;
      rx_best = rx_latency_min[t] < rx_best ? rx_latency_min[t] : rx_best;
    end
    $display("transmit latency %0d to %0d cycles, receive latency %0d to %0d cycles",
             tx_best, tx_worst, rx_best, rx_worst);
    $display("FIGURE tx_latency_cycles %0d", tx_worst);
    $display("FIGURE rx_latency_cycles %0d", rx_worst);
    if (tx_worst > 9)
      fail($sformatf("transmit latency %0d cycles, limit 9", tx_worst));
    if (rx_worst > 10)
      fail($sformatf("receive latency %0d cycles, limit 10", rx_worst));

    // without contention every single flit takes the pipeline's cycles, on either lane of the port
    if (tx_best != tx_worst || rx_best != rx_worst)
      fail("single flit latency varies without contention");
    expect_sticky(ALL_TILES, 0);
  endtask

  task automatic run_repair();
    clear_links();
    inject(0, 0, 0, 18'h00001, STUCK_ZERO);
    inject(1, 0, 7, 18'h20000, STUCK_ONE);
    inject(0, 1, 3, 18'h00060, RANDOM);
    inject(1, 1, 2, 18'h00001, STUCK_ONE);
    inject(1, 1, 2, 18'h20000, STUCK_ZERO);
    for (int g = 0; g < GROUPS; g++) begin
      inject(0, 2, g, 18'(3 << (2 * g)), g % 3);
      inject(1, 2, g, 18'(1 << (15 - g)), (g + 1) % 3);
    end
    inject(0, 3, CONTROL_GROUP, 18'h001, STUCK_ONE);
    inject(1, 3, CONTROL_GROUP, 18'h208, RANDOM);
    inject(0, 4, CONTROL_GROUP, 18'h300, STUCK_ZERO);
    inject(0, 4, 4, 18'h30000, STUCK_ONE);
    inject(0, 6, 5, 18'h08000, STUCK_ONE);
    inject(0, 6, 6, 18'h00002, STUCK_ZERO);
    inject(1, 6, 4, 18'h00006, STUCK_ONE);
    inject(1, 6, CONTROL_GROUP, 18'h080, RANDOM);
    for (int g = 0; g < GROUPS; g++) begin
      inject(0, 7, g, 18'h00003, RANDOM);
      inject(1, 7, g, 18'h30000, STUCK_ZERO);
    end
    agree_maps();
    power_on(100.0);
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++)
      expect_status(t, TX_RUN, RX_RUN);
    expect_decoded_maps(3);
    expect_decoded_maps(6);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (400) @(posedge clk);
    set_traffic(ALL_TILES, TRAFFIC_FULL, TRAFFIC_FULL);
    repeat (100) @(posedge clk);
    measure_rates(ALL_TILES, 800, 1'b1);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);

    // no bond test errors on the receive bonds that carry no lane
    expect_register(7, REG_BT_COUNT, 0);
    expect_register(7, REG_BT_COUNT + 5, 0);
    expect_register(7, REG_BT_COUNT + CONTROL_GROUP, 0);
    expect_register(1, REG_BT_FLAGS + 1, 0);
  endtask

  task automatic run_fallback();
    clear_links();

    // tile 0: transmit [0..7, 0], receive W = 1
    for (int g = 1; g < GROUPS; g++)
      inject(0, 0, g, 18'h00007 << g, g % 3);
    for (int g = 0; g < GROUPS; g++)
      inject(1, 0, g, g == 2 ? 18'h00700 : first_bonds(11), g % 3);

    // tile 1: transmit [0..7, 7], receive [5, 5]
    for (int g = 0; g < 7; g++)
      inject(0, 1, g, 18'h0F000, STUCK_ONE);
    inject(0, 1, 7, 18'h00300, RANDOM);
    for (int g = 0; g < GROUPS; g++)
      inject(1, 1, g, g == 5 ? 18'h00010 : first_bonds(11) << (g == 7 ? 4 : 2), STUCK_ZERO);

    // tile 2: transmit [0, 0], receive [0..7, 0]
    for (int g = 1; g < GROUPS; g++)
      inject(0, 2, g, first_bonds(14), RANDOM);
    for (int g = 1; g < GROUPS; g++)
      inject(1, 2, g, 18'h00111, STUCK_ZERO);

    // tile 3: transmit W = 1 with ten failed bonds, receive [0..7, 7]
    for (int g = 0; g < GROUPS; g++)
      inject(0, 3, g, g == 7 ? first_bonds(10) : first_bonds(12), g % 3);
    for (int g = 0; g < 7; g++)
      inject(1, 3, g, 18'h0A800, STUCK_ONE);

    // rates 2 - n/8, and a low and a high failed bond shifted past in group 4
    inject(0, 4, 3, 18'h00007, STUCK_ZERO);
    inject(0, 4, 4, 18'h08010, STUCK_ONE);
    inject(1, 4, 0, 18'h0E000, RANDOM);
    inject(1, 4, 4, 18'h0E000, STUCK_ONE);
    inject(1, 4, 7, 18'h0E000, STUCK_ZERO);
    inject(1, 4, 6, 18'h00380, STUCK_ONE);
    for (int g = 0; g < 5; g++)
      inject(0, 5, g, 18'h01C00, g % 3);
    for (int g = 0; g < GROUPS; g++)
      inject(1, 5, g, 18'h00049, STUCK_ONE);

    // tile 6: two groups down and two in fallback; ten failed bonds still fall back, eleven go down;
    // receive W = 1
    inject(0, 6, 1, first_bonds(11), STUCK_ZERO);
    inject(0, 6, 5, first_bonds(16), RANDOM);
    inject(0, 6, 3, 18'h00070, STUCK_ONE);
    inject(0, 6, 4, 18'h00700, STUCK_ZERO);
    inject(1, 6, 2, first_bonds(10) << 6, STUCK_ZERO);
    inject(1, 6, 5, first_bonds(11) << 3, STUCK_ONE);
    for (int g = 0; g < GROUPS; g++)
      if (g != 2 && g != 5)
        inject(1, 6, g, first_bonds(12) << (g % 6), g % 3);

    // tile 7: three failed bonds fall back, two do not
    inject(0, 7, 1, 18'h00015, STUCK_ZERO);
    inject(0, 7, 2, 18'h00005, STUCK_ONE);
    for (int g = 2; g < 6; g++)
      inject(1, 7, g, 18'h0003F << g, RANDOM);

    agree_maps();
    power_on(100.0);
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++) begin
      expect_decoded_maps(t);
      expect_status(t, TX_RUN, RX_RUN);
    end
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    set_traffic(ALL_TILES, TRAFFIC_FULL, TRAFFIC_FULL);
    repeat (100) @(posedge clk);
    measure_rates(ALL_TILES, 1024, 1'b0);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);

    // every checked receive bond saw a clean pattern throughout
    for (int t = 0; t < TILES; t++)
      for (int g = 0; g < GROUPS; g++)
        expect_register(t, REG_BT_FLAGS + 2 * g, 0);
  endtask

  task automatic run_ctrl_loss();
    clear_links();
    inject(0, 0, CONTROL_GROUP, 18'h112, STUCK_ZERO);
    inject(1, 0, CONTROL_GROUP, 18'h225, STUCK_ONE);
    inject(0, 1, CONTROL_GROUP, 18'h3FC, RANDOM);
    inject(1, 1, CONTROL_GROUP, 18'h380, STUCK_ZERO);
    inject(0, 2, CONTROL_GROUP, 18'h3FF, STUCK_ONE);
    inject(1, 2, CONTROL_GROUP, 18'h3FF, RANDOM);
    inject(1, 2, 3, 18'h00104, STUCK_ZERO);

    // tile 3: a group beyond the control lanes falls back with nine failed bonds, one within with ten
    inject(0, 3, CONTROL_GROUP, 18'h00E, STUCK_ZERO);
    inject(0, 3, 7, first_bonds(9), RANDOM);
    inject(0, 3, 6, first_bonds(10) << 8, STUCK_ONE);
    inject(1, 3, CONTROL_GROUP, 18'h01F, STUCK_ONE);
    inject(1, 3, 6, first_bonds(10), STUCK_ZERO);

    inject(0, 4, CONTROL_GROUP, 18'h201, STUCK_ONE);
    inject(1, 4, CONTROL_GROUP, 18'h0FF, STUCK_ZERO);
    inject(0, 5, CONTROL_GROUP, 18'h1FF, RANDOM);
    inject(1, 5, CONTROL_GROUP, 18'h3FE, STUCK_ONE);
    inject(0, 6, CONTROL_GROUP, 18'h37C, STUCK_ZERO);
    inject(1, 6, CONTROL_GROUP, 18'h3FF, STUCK_ZERO);
    inject(1, 6, 0, first_bonds(5), STUCK_ONE);
    agree_maps();
    power_on(100.0);
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++) begin
      expect_decoded_maps(t);
      expect_status(t, TX_RUN, RX_RUN);
    end
    set_traffic(ALL_TILES, TRAFFIC_FULL, TRAFFIC_FULL);
    repeat (100) @(posedge clk);
    measure_rates(ALL_TILES, 1024, 1'b0);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (200) @(posedge clk);

    // far die reset with every control bond failed: link-down seen on the ninth bonds
    far_tx_enable[2] = 1'b0;
    far_rx_enable[2] = 1'b0;
    repeat (40) @(posedge clk);
    expect_register(2, REG_STICKY, STICKY_LINK_DOWN);
    expect_register(2, REG_STATUS, TX_RUN | RX_WAIT_MARKER << 2
                    | schedule_weight(tile_tx_map[2]) << 5 | schedule_weight(tile_rx_map[2]) << 10);
    far_rx_enable[2] = 1'b1;
    write_register(2, REG_CTRL, CTRL_RX_ENABLE);
    write_register(2, REG_CTRL, CTRL_TX_ENABLE | CTRL_RX_ENABLE);
    far_tx_enable[2] = 1'b1;
    wait_links(8'h04);

    // flits in flight when the disable reached the transmitter may have set tx_drop
    write_register(2, REG_STICKY, STICKY_LINK_DOWN | STICKY_TX_DROP);
    expect_register(2, REG_STICKY, 0);

    // far transmitters going down in every beat of a flit, full and fallback groups alike
    set_traffic(ALL_TILES, TRAFFIC_FULL, TRAFFIC_FULL);
    for (int round = 0; round < 2; round++) begin
      repeat (50) @(posedge clk);
      for (int k = 0; k < TILES; k++) begin
        @(negedge clk);
        far_tx_enable[k] = 1'b0;
        repeat (8) @(negedge clk);
      end
      repeat (30) @(negedge clk);
      for (int t = 0; t < TILES; t++)
        far_tx_enable[t] = 1'b1;
      wait_links(ALL_TILES);
    end
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (200) @(posedge clk);
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, STICKY_LINK_DOWN);
    expect_clean_training(ALL_TILES);

    // tile 5 receives group 0 on its only control lane and the other groups on their ninth bonds.
    // Once those arrive seven cycles later than group 0, full traffic overflows the FIFO of group 0
    // and the direction waits down until the far transmitter trains again.
    set_skew(1, 5, 0, 0, 7, 7, 7, 7, 7, 7, 7);
    repeat (10) @(posedge clk);
    far_traffic[5] = TRAFFIC_FULL;
    repeat (300) @(posedge clk);
    far_traffic[5] = TRAFFIC_IDLE;
    expect_register(5, REG_STICKY, STICKY_LINK_DOWN | STICKY_OVERFLOW);
    expect_status(5, TX_RUN, RX_WAIT_DOWN);
    far_tx_enable[5] = 1'b0;
    set_skew(1, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    repeat (30) @(posedge clk);
    far_tx_enable[5] = 1'b1;
    wait_links(8'h20);
    far_traffic[5] = TRAFFIC_RANDOM;
    repeat (200) @(posedge clk);
    drain(ALL_TILES);
    expect_status(5, TX_RUN, RX_RUN);
  endtask

  task automatic run_skew();
    bit [7:0] passing;
    clear_links();

    // at the limit on the receive side
    set_skew(1, 0, 1, 0, 1, 0, SKEW_LIMIT - 1, SKEW_LIMIT, 0, 1, 2);
    set_skew(1, 1, SKEW_LIMIT, 0, 0, 0, 0, 0, 0, 0, 0);
    set_skew(1, 2, 0, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT);
    inject(1, 6, 2, first_bonds(4), STUCK_ONE);
    set_skew(1, 6, 2, SKEW_LIMIT, 2, 0, 1, SKEW_LIMIT - 1, SKEW_LIMIT, 0, 2);
    inject(1, 7, CONTROL_GROUP, 18'h3FF, STUCK_ZERO);
    set_skew(1, 7, 0, 0, SKEW_LIMIT, 1, SKEW_LIMIT - 1, 2, SKEW_LIMIT, 0, 2);

    // beyond it: a group late, the control group late, a group late with frame-valid on its ninth bond
    set_skew(1, 3, 0, 0, 0, 0, SKEW_LIMIT + 1, 0, 0, 0, 0);
    set_skew(1, 4, SKEW_LIMIT + 1, 0, 0, 0, 0, 0, 0, 0, 0);
    inject(1, 5, CONTROL_GROUP, 18'h3FF, RANDOM);
    set_skew(1, 5, 0, 0, 0, 0, SKEW_LIMIT + 1, 0, 0, 0, 0);

    // at the limit on the transmit side
    set_skew(0, 0, SKEW_LIMIT, 0, 0, 0, 0, 0, 0, 0, 0);
    set_skew(0, 1, 0, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT);
    set_skew(0, 3, 2, 0, SKEW_LIMIT, 1, SKEW_LIMIT - 1, 2, SKEW_LIMIT, 0, 2);
    inject(0, 5, CONTROL_GROUP, 18'h3FF, STUCK_ONE);
    set_skew(0, 5, 7, SKEW_LIMIT, 0, 1, 2, SKEW_LIMIT - 1, SKEW_LIMIT, 0, 1);
    agree_maps();

    passing = 8'b1100_0111;
    power_on(100.0);
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++)
      if (passing[t]) begin
        expect_status(t, TX_RUN, RX_RUN);
        expect_register(t, REG_STICKY, 0);
      end
      else begin
        expect_status(t, TX_RUN, RX_WAIT_DOWN);
        expect_register(t, REG_STICKY, STICKY_ALIGN);
      end
    set_traffic(passing, TRAFFIC_FULL, TRAFFIC_FULL);
    set_traffic(~passing, TRAFFIC_FULL, TRAFFIC_IDLE);
    repeat (100) @(posedge clk);
    measure_rates(passing, 1024, 1'b1);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    set_traffic(~passing, TRAFFIC_RANDOM, TRAFFIC_IDLE);
    repeat (400) @(posedge clk);
    drain(ALL_TILES);
    for (int t = 0; t < TILES; t++)
      if (!passing[t] && rx_delivered[t] != 0)
        fail($sformatf("tile %0d delivered %0d flits without training", t, rx_delivered[t]));
    expect_sticky(passing, 0);
    expect_clean_training(ALL_TILES);
  endtask

  task automatic run_bond_test();
    bit [7:0] tested;
    int status;
    int value;
    bit done;
    clear_links();
    inject(1, 0, 1, 18'h00010, STUCK_ZERO);
    inject(1, 0, CONTROL_GROUP, 18'h200, STUCK_ONE);
    inject(0, 0, 6, 18'h20000, RANDOM);
    inject(1, 6, 2, 18'h01C00, RANDOM);
    inject(0, 6, CONTROL_GROUP, 18'h013, STUCK_ZERO);
    inject(1, 6, 5, first_bonds(12) << 3, STUCK_ONE);
    inject(1, 6, 0, 18'h10000, STUCK_ZERO);
    inject(1, 1, 4, 18'h00100, STUCK_ZERO);
    inject(1, 3, 4, 18'h00100, STUCK_ONE);
    tested = 8'b0100_0001;
    power_on(100.0);

    expect_register(HOP_STRIP, REG_SEQ_CTRL, 'hFF00);
    expect_register(HOP_STRIP, REG_SEQ_STATUS, 0);
    expect_register(HOP_STRIP, REG_SEQ_DWELL, 256);
    write_register(HOP_STRIP, REG_SEQ_DWELL, 64);
    expect_register(HOP_STRIP, REG_SEQ_DWELL, 64);

    // tile 3 has its receiver enabled, so it refuses the bond test and the sequence reports an error
    write_register(3, REG_CTRL, CTRL_RX_ENABLE);

    for (int t = 0; t < TILES; t++)
      if (tested[t]) begin
        far_tx_bond_test[t] = 1'b1;
        far_rx_bond_test[t] = 1'b1;
      end
    sequence_watch = tested;
    write_register(HOP_STRIP, REG_SEQ_CTRL, int'(tested | 8'h08) << 8 | 1);
    read_register(HOP_STRIP, REG_SEQ_STATUS, status);
    if ((status & 1) == 0)
      fail($sformatf("sequencer not busy after start: SEQ_STATUS %04x", status));

    // host accesses while the sequencer runs, a second start among them
    expect_register(7, REG_CHECKSUM, 0);
    write_register(HOP_STRIP, REG_SEQ_CTRL, 'h0201);
    done = 1'b0;
    for (int i = 0; i < 100 && !done; i++) begin
      repeat (100) @(posedge ring_clk);
      read_register(HOP_STRIP, REG_SEQ_STATUS, status);
      done = (status & 3) == 2;
    end
    if (!done)
      fail($sformatf("sequencer did not finish: SEQ_STATUS %04x", status));
    if (status != 6)
      fail($sformatf("SEQ_STATUS %04x after the sequence, expected 0006", status));
    expect_register(HOP_STRIP, REG_SEQ_CTRL, 'h0200);
    expect_register(3, REG_CTRL, CTRL_RX_ENABLE);
    expect_register(3, REG_RX_MAP + 8, 0);
    write_register(3, REG_CTRL, 0);
    sequence_watch = '0;
    for (int t = 0; t < TILES; t++) begin
      far_tx_bond_test[t] = 1'b0;
      far_rx_bond_test[t] = 1'b0;
    end

    // maps found on both dies
    for (int t = 0; t < TILES; t++) begin
      map_t found;
      found = '0;
      if (!tested[t]) begin
        if (t == 1)
          expect_register(t, REG_RX_MAP + 8, 0);
        continue;
      end
      expect_register(t, REG_CTRL, 0);
      if (far_found[t] != tx_failed[t])
        fail($sformatf("tile %0d far die found %h, failed bonds %h", t, far_found[t], tx_failed[t]));
      link_tx_map[t] = far_found[t];

      // one tile's map word by word, the other's by its checksum and modes
      if (t != 0) begin
        tile_rx_map[t] = rx_failed[t];
        link_rx_map[t] = rx_failed[t];
        expect_register(t, REG_CHECKSUM, int'({map_checksum(rx_failed[t]), 8'h00}));
        expect_register(t, REG_RX_MODE, int'(mode_word(rx_failed[t])));
        continue;
      end
      for (int g = 0; g <= CONTROL_GROUP; g++) begin
        read_register(t, REG_RX_MAP + 2 * g, value);
        if (g == CONTROL_GROUP)
          found[BONDS * g +: CONTROL_BONDS] = value[9:0];
        else
          found[BONDS * g +: 16] = value[15:0];
        read_register(t, REG_RX_MAP + 2 * g + 1, value);
        if (g != CONTROL_GROUP)
          found[BONDS * g + 16 +: 2] = value[1:0];
        else if (value != 0)
          fail($sformatf("tile %0d control group receive map high word %04x", t, value));
      end
      tile_rx_map[t] = found;
      if (found != rx_failed[t])
        fail($sformatf("tile %0d receive map found %h, failed bonds %h", t, found, rx_failed[t]));
      link_rx_map[t] = found;
    end

    // the host copies each die's receive map to the other's transmit map
    bring_up(tested);
    for (int t = 0; t < TILES; t++)
      if (tested[t]) begin
        expect_decoded_maps(t);
        expect_status(t, TX_RUN, RX_RUN);
      end
    set_traffic(tested, TRAFFIC_FULL, TRAFFIC_FULL);
    repeat (100) @(posedge clk);
    measure_rates(tested, 512, 1'b0);
    set_traffic(tested, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    drain(tested);
    expect_sticky(tested, 0);
    expect_clean_training(tested);

    // A fabric reset while the sequencer clears the flags of tile 1 answers its accesses with
    // errors. The sequencer leaves the tile and reports the error.
    write_register(HOP_STRIP, REG_SEQ_DWELL, 1);
    write_register(HOP_STRIP, REG_SEQ_CTRL, 'h0201);
    repeat (100) @(posedge ring_clk);
    pulse_reset(RESET_FABRIC, 400.0);
    done = 1'b0;
    for (int i = 0; i < 20 && !done; i++) begin
      repeat (50) @(posedge ring_clk);
      read_register(HOP_STRIP, REG_SEQ_STATUS, status);
      done = (status & 3) == 2;
    end
    if (status != 6)
      fail($sformatf("SEQ_STATUS %04x after a fabric reset in the sequence, expected 0006", status));

    // tile 1 in bond test by the host's own writes, with no flag clear: errors in the first 8
    // checked cycles are ignored, so the flags show the failed bond alone
    far_tx_bond_test[1] = 1'b1;
    repeat (20) @(posedge clk);
    write_register(1, REG_CTRL, CTRL_RX_BOND_TEST);
    repeat (100) @(posedge clk);
    expect_map_words(1, REG_BT_FLAGS, rx_failed[1]);
    write_register(1, REG_CTRL, 0);
    far_tx_bond_test[1] = 1'b0;
  endtask

  task automatic expect_map_words(int t, int base, map_t map);
    for (int g = 0; g <= CONTROL_GROUP; g++) begin
      expect_register(t, base + 2 * g, int'(map_word(map, g, 1'b0)));
      expect_register(t, base + 2 * g + 1, int'(map_word(map, g, 1'b1)));
    end
  endtask

  task automatic random_map_through_ring(int t, bit receive, bit read_back);
    map_t map;
    int base;
    base = receive ? REG_RX_MAP : REG_TX_MAP;
    map = '0;
    for (int g = 0; g <= CONTROL_GROUP; g++) begin
      int failed;
      failed = $urandom_range(group_width(g));
      if ($urandom_range(1) == 1)
        failed = $urandom_range(3);
      for (int k = 0; k < failed; k++)
        map[BONDS * g + $urandom_range(group_width(g) - 1)] = 1'b1;
    end

    // every word with its unused bits set
    for (int g = 0; g <= CONTROL_GROUP; g++) begin
      if (g == CONTROL_GROUP) begin
        write_register(t, base + 2 * g, int'(map_word(map, g, 1'b0)) | 'hFC00);
        write_register(t, base + 2 * g + 1, 'hFFFF);
      end
      else begin
        write_register(t, base + 2 * g, int'(map_word(map, g, 1'b0)));
        write_register(t, base + 2 * g + 1, int'(map_word(map, g, 1'b1)) | 'hFFFC);
      end
    end
    if (receive)
      tile_rx_map[t] = map;
    else
      tile_tx_map[t] = map;
    if (read_back)
      expect_map_words(t, base, map);
    expect_decoded_maps(t);
    expect_status(t, TX_DOWN, RX_DISABLED);
  endtask

  // The fabric clock stops in a read of tile 3 until the root has timed out, and restarts the
  // given number of ring cycles into a read of tile 4, so tile 3's late response can leave right
  // behind that read. The read's data word is ignored, but it is a write header for tile 6: were
  // tile 4 to pass it on, the late response would become the data of a write there.
  localparam int LOOSE_HEADER = 'h0440;

  task automatic late_response_behind_request(int release_cycles);
    int kind;
    int value;
    int status;
    clock_held = 1'b1;
    access(1'b0, 3, REG_CHECKSUM, 0, kind, value);
    if (kind != RESPONSE_ERROR)
      fail($sformatf("access with the fabric clock stopped got %s", kind_name(kind)));
    status = TX_DOWN | RX_DISABLED << 2 | schedule_weight(tile_tx_map[4]) << 5
           | schedule_weight(tile_rx_map[4]) << 10;
    fork
      access(1'b0, 4, REG_STATUS, LOOSE_HEADER, kind, value);
      begin
        repeat (release_cycles) @(posedge ring_clk);
        clock_held = 1'b0;
      end
    join
    if (kind != RESPONSE_ERROR && !(kind == RESPONSE_OK && value == status))
      fail($sformatf("read of tile 4 with tile 3's late response %0d ring cycles behind got %s, data %04x",
                     release_cycles, kind_name(kind), value));
  endtask

  task automatic run_ring();
    int kind;
    int value;
    int downs;
    power_on(100.0);
    agree_maps();

    // reset values
    for (int t = 0; t < TILES; t++)
      expect_register(t, REG_CTRL, 0);
    expect_register(0, REG_STATUS, 'h4200);
    expect_register(0, REG_STICKY, 0);
    expect_register(0, REG_CHECKSUM, 0);
    expect_register(0, REG_TX_MODE, 'hAAAA);
    expect_register(0, REG_RX_MODE, 'hAAAA);
    expect_register(0, REG_TX_MAP + 3, 0);
    expect_register(0, REG_RX_MAP + 16, 0);
    expect_register(0, REG_BT_FLAGS + 16, 0);
    expect_register(0, REG_BT_COUNT + 8, 0);
    expect_register(7, REG_STATUS, 'h4200);
    expect_register(HOP_STRIP, REG_SEQ_CTRL, 'hFF00);
    expect_register(HOP_STRIP, REG_SEQ_STATUS, 0);
    expect_register(HOP_STRIP, REG_SEQ_DWELL, 256);

    // maps with their decoded modes and checksums
    random_map_through_ring(3, 1'b0, 1'b1);
    random_map_through_ring(3, 1'b1, 1'b0);
    write_register(HOP_STRIP, REG_SEQ_CTRL, 'h5A00);
    expect_register(HOP_STRIP, REG_SEQ_CTRL, 'h5A00);

    // addresses not listed
    expect_refusal(1'b0, 2, 'h006, 0);
    expect_refusal(1'b1, 2, 'h01F, 'h1234);
    expect_refusal(1'b0, 2, 'h032, 0);
    expect_refusal(1'b0, 2, 'h052, 0);
    expect_refusal(1'b1, 2, 'h072, 'h0001);
    expect_refusal(1'b1, 2, 'h089, 'h0001);
    expect_refusal(1'b0, 2, 'h1FF, 0);
    expect_refusal(1'b0, HOP_STRIP, 'h003, 0);
    expect_refusal(1'b1, HOP_STRIP, 'h100, 'h0001);
    expect_refusal(1'b0, 9, REG_CTRL, 0);
    expect_refusal(1'b1, 14, REG_CTRL, 'h0002);

    // a response header from the host
    u_host.access(RESPONSE_OK, 4, REG_CTRL, 'h0003, kind, value);
    if (kind != RESPONSE_ERROR)
      fail($sformatf("response header from the host got %s", kind_name(kind)));
    expect_register(4, REG_CTRL, 0);

    // refused writes
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_TX_ENABLE | CTRL_TX_BOND_TEST);
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_RX_ENABLE | CTRL_RX_BOND_TEST);
    expect_register(5, REG_CTRL, 0);
    write_register(5, REG_CTRL, CTRL_TX_ENABLE);
    expect_refusal(1'b1, 5, REG_TX_MAP, 'h0001);
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_TX_BOND_TEST);
    expect_register(5, REG_CTRL, CTRL_TX_ENABLE);
    write_register(5, REG_CTRL, 0);
    write_register(5, REG_CTRL, CTRL_TX_BOND_TEST);
    expect_refusal(1'b1, 5, REG_TX_MAP + 16, 'h0001);
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_TX_ENABLE);
    expect_register(5, REG_CTRL, CTRL_TX_BOND_TEST);
    write_register(5, REG_CTRL, CTRL_RX_ENABLE);
    expect_refusal(1'b1, 5, REG_RX_MAP + 5, 'h0001);
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_RX_BOND_TEST);
    write_register(5, REG_TX_MAP + 1, 'h0002);
    write_register(5, REG_CTRL, 0);
    write_register(5, REG_CTRL, CTRL_RX_BOND_TEST);
    expect_refusal(1'b1, 5, REG_CTRL, CTRL_RX_ENABLE);
    expect_register(5, REG_CTRL, CTRL_RX_BOND_TEST);
    write_register(5, REG_CTRL, 0);
    expect_register(5, REG_TX_MAP, 0);
    expect_register(5, REG_TX_MAP + 1, 2);
    expect_register(5, REG_TX_MAP + 16, 0);
    expect_register(5, REG_RX_MAP + 5, 0);
    write_register(5, REG_TX_MAP + 1, 0);

    // a flit while ready is low
    stop_junk[5] = JUNK_NOW;
    repeat (2) @(posedge clk);
    stop_junk[5] = JUNK_NONE;
    repeat (20) @(posedge clk);
    if (stop_junk_sent[5] == 0)
      fail("no flit sent while ready was low");
    expect_register(5, REG_STICKY, STICKY_TX_DROP);
    write_register(5, REG_STICKY, STICKY_TX_DROP);
    expect_register(5, REG_STICKY, 0);

    // link-down seen while running, then cleared
    far_tx_map[6] = '0;
    far_rx_enable[6] = 1'b0;
    write_register(6, REG_CTRL, CTRL_RX_ENABLE);
    far_tx_enable[6] = 1'b1;
    repeat (100) @(posedge clk);
    expect_status(6, TX_DOWN, RX_RUN);
    far_tx_enable[6] = 1'b0;
    repeat (20) @(posedge clk);
    far_tx_enable[6] = 1'b1;
    repeat (100) @(posedge clk);
    expect_status(6, TX_DOWN, RX_RUN);
    expect_register(6, REG_STICKY, STICKY_LINK_DOWN);
    write_register(6, REG_STICKY, STICKY_LINK_DOWN | STICKY_ALIGN);
    expect_register(6, REG_STICKY, 0);
    write_register(6, REG_CTRL, 0);
    far_tx_enable[6] = 1'b0;

    // bond test flags and counts: all bonds high fail the pattern, the flags hold once the
    // pattern arrives, and writes clear them; each tile shows one group's flags
    for (int t = 0; t < TILES; t++)
      write_register(t, REG_CTRL, CTRL_RX_BOND_TEST);
    repeat (60) @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      expect_register(t, REG_BT_FLAGS + 2 * ((t + 1) % 9), t == 7 ? 'h3FF : 'hFFFF);
      read_register(t, REG_BT_COUNT + (t + 1) % 9, value);
      if (value == 0)
        fail($sformatf("tile %0d counted no bond test errors on all-high bonds", t));
    end
    expect_register(4, REG_BT_FLAGS, 'hFFFF);
    expect_register(4, REG_BT_FLAGS + 1, 'h0003);
    expect_register(4, REG_BT_FLAGS + 16, 'h3FF);
    read_register(4, REG_BT_COUNT + 3, value);
    if (value == 0)
      fail("no bond test errors counted on all-high bonds");
    for (int t = 0; t < TILES; t++)
      far_tx_bond_test[t] = 1'b1;
    repeat (40) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      expect_register(t, REG_BT_FLAGS + 2 * ((t + 1) % 9), t == 7 ? 'h3FF : 'hFFFF);
    write_register(4, REG_BT_FLAGS, 'hFFFF);
    write_register(4, REG_BT_COUNT + 3, 'h1234);
    write_register(4, REG_BT_FLAGS + 16, 'h0155);
    expect_register(4, REG_BT_FLAGS, 0);
    expect_register(4, REG_BT_FLAGS + 1, 'h0003);
    expect_register(4, REG_BT_FLAGS + 16, 'h2AA);
    expect_register(4, REG_BT_COUNT + 3, 0);
    read_register(4, REG_BT_COUNT + 2, value);
    if (value == 0)
      fail("bond test count of group 2 cleared by a write to group 3");
    for (int t = 0; t < TILES; t++) begin
      write_register(t, REG_CTRL, 0);
      far_tx_bond_test[t] = 1'b0;
    end

    // an access to every tile
    for (int t = 0; t < TILES; t++)
      expect_register(t, REG_CHECKSUM, t == 3 ? int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}) : 0);

    // The fabric clock stops in mid-access, so the root answers with an error at its time-out and
    // drops the late response. The next access completes, or is dropped at the node and times out.
    clock_held = 1'b1;
    access(1'b0, 3, REG_CHECKSUM, 0, kind, value);
    if (kind != RESPONSE_ERROR)
      fail($sformatf("access with the fabric clock stopped got %s", kind_name(kind)));
    clock_held = 1'b0;
    access(1'b0, 5, REG_CTRL, 0, kind, value);
    if (kind != RESPONSE_ERROR && !(kind == RESPONSE_OK && value == 0))
      fail($sformatf("access after the late response got %s, data %04x", kind_name(kind), value));
    expect_register(3, REG_CHECKSUM, int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}));

    // a late response right behind a request, over the cycles in which it can leave
    for (int release_cycles = 6; release_cycles < 14; release_cycles++)
      late_response_behind_request(release_cycles);
    expect_register(6, REG_RX_MAP, int'(map_word(tile_rx_map[6], 0, 1'b0)));
    expect_register(3, REG_CHECKSUM, int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}));

    // The fabric clock stops in the first training cycle of tile 5, so its disable arrives late and
    // in training. The transmitter goes down before the far receiver has trained.
    far_rx_enable[5] = 1'b1;
    repeat (4) @(posedge clk);
    downs = far_rx_link_downs[5];
    fork
      write_register(5, REG_CTRL, CTRL_TX_ENABLE);
      begin
        while ({bond_tx_ctrl[50 +: 10], bond_tx_data[720 +: 144]} === {154{1'b1}})
          @(posedge clk);
        clock_held = 1'b1;
      end
    join
    access(1'b1, 5, REG_CTRL, 0, kind, value);
    if (kind != RESPONSE_ERROR)
      fail($sformatf("write with the fabric clock stopped got %s", kind_name(kind)));
    clock_held = 1'b0;
    repeat (100) @(posedge clk);
    expect_status(5, TX_DOWN, RX_DISABLED);
    if (far_rx_state[5] == RX_RUN || far_rx_link_downs[5] != downs)
      fail("tile 5 transmitter finished its training after the disable");
    far_rx_enable[5] = 1'b0;

    // ring reset: maps untouched, first access as soon as the root is ready
    pulse_reset(RESET_RING, RESET_MIN_NS);
    expect_register(3, REG_TX_MAP + 2, int'(map_word(tile_tx_map[3], 1, 1'b0)));
    expect_register(3, REG_CHECKSUM, int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}));
    expect_register(HOP_STRIP, REG_SEQ_CTRL, 'hFF00);

    // fabric reset: an access in the first ring cycle after it ends
    pulse_reset(RESET_FABRIC, RESET_MIN_NS);
    access(1'b0, 3, REG_TX_MAP, 0, kind, value);
    if (kind == RESPONSE_OK && value != 0)
      fail($sformatf("map word %04x right after the fabric reset", value));
    else if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
      fail($sformatf("access after the fabric reset got %s", kind_name(kind)));
    expect_register(3, REG_TX_MAP + 2, 0);
    expect_register(3, REG_CHECKSUM, 0);

    // both resets together, in test mode, where they pass their synchronizers
    write_register(3, REG_RX_MAP + 2, 'h0101);
    test_mode = 1'b1;
    pulse_reset(RESET_BOTH, RESET_MIN_NS);
    repeat (20) @(posedge clk);
    test_mode = 1'b0;
    expect_register(3, REG_RX_MAP + 2, 0);
    expect_register(HOP_STRIP, REG_SEQ_DWELL, 256);
  endtask

  int sweep_value;

  task automatic reset_during_access(int reset_kind, int offset);
    bit write;
    int pattern;
    int kind;
    int data;
    int settled;
    write = offset % 2 == 1;
    if (reset_kind == RESET_RING && sweep_value == 0) begin
      sweep_value = 'h0C30 ^ offset;
      write_register(7, REG_RX_MAP, sweep_value);
    end
    pattern = 'h5A00 ^ offset << 2 ^ sweep_value;
    fork
      access(write, 7, REG_RX_MAP, pattern, kind, data);
      begin
        repeat (offset) @(posedge ring_clk);
        #($urandom_range(4999) * 0.001);
        pulse_reset(reset_kind, RESET_MIN_NS);
      end
    join

    // the interrupted access
    if (kind == RESPONSE_TIMEOUT
        || kind == RESPONSE_DROPPED && reset_kind == RESET_FABRIC
        || kind == RESPONSE_ERROR && reset_kind == RESET_RING)
      fail($sformatf("reset %0d at ring cycle %0d of an access: %s", reset_kind, offset, kind_name(kind)));
    if (kind == RESPONSE_OK && !write && data != sweep_value
        && !(reset_kind != RESET_RING && data == 0))
      fail($sformatf("reset %0d at ring cycle %0d of a read: %04x, held %04x", reset_kind, offset,
                     data, sweep_value));

    // an access in the first cycle after the reset ends
    access(1'b0, 7, REG_RX_MAP, 0, kind, data);
    if (kind == RESPONSE_ERROR && reset_kind == RESET_FABRIC)
      access(1'b0, 7, REG_RX_MAP, 0, kind, data);
    if (kind != RESPONSE_OK)
      fail($sformatf("first access after reset %0d at ring cycle %0d: %s", reset_kind, offset,
                     kind_name(kind)));
    settled = reset_kind == RESET_RING ? sweep_value : 0;
    if (data != settled && !(write && data == pattern))
      fail($sformatf("map word %04x after reset %0d at ring cycle %0d of a %s, expected %04x", data,
                     reset_kind, offset, write ? "write" : "read", settled));
    sweep_value = data;
  endtask

  task automatic run_resets();
    int falls [TILES];
    int downs [TILES];
    int start_ring;
    int duration;
    int received [TILES];
    int kind;
    int value;
    clear_links();
    inject(0, 5, 2, 18'h00100, STUCK_ONE);
    inject(1, 5, 6, 18'h00400, RANDOM);
    agree_maps();

    // both resets at their minimum length from time 0
    power_on(RESET_MIN_NS);
    bring_up(ALL_TILES);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);

    // ring reset alone in mid-traffic: traffic and maps untouched
    for (int t = 0; t < TILES; t++) begin
      falls[t] = stop_ready_falls[t];
      downs[t] = far_rx_link_downs[t];
    end
    #($urandom_range(4999) * 0.001);
    pulse_reset(RESET_RING, RESET_MIN_NS);
    expect_register(5, REG_RX_MAP + 12, 'h0400);
    repeat (200) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      if (stop_ready_falls[t] != falls[t] || far_rx_link_downs[t] != downs[t] || tx_lost[t] != 0
          || rx_lost[t] != 0)
        fail($sformatf("tile %0d traffic disturbed by the ring reset", t));
    expect_sticky(ALL_TILES, 0);
    expect_status(5, TX_RUN, RX_RUN);

    // fabric reset alone in mid-traffic
    #($urandom_range(887) * 0.001);
    pulse_reset(RESET_FABRIC, RESET_MIN_NS);
    access(1'b0, 0, REG_STATUS, 0, kind, value);
    if (kind == RESPONSE_OK && value != 'h4200)
      fail($sformatf("STATUS %04x right after the fabric reset", value));
    else if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
      fail($sformatf("access after the fabric reset got %s", kind_name(kind)));
    for (int t = 0; t < TILES; t++) begin
      write_map(t, 1'b0, link_tx_map[t]);
      write_map(t, 1'b1, link_rx_map[t]);
      write_register(t, REG_CTRL, CTRL_RX_ENABLE);
    end

    // receivers enabled under running far transmitters stay out until those retrain
    for (int t = 0; t < TILES; t++)
      received[t] = rx_delivered[t];
    repeat (300) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      if (rx_delivered[t] != received[t])
        fail($sformatf("tile %0d receiver joined a transmitter that did not retrain", t));
    for (int t = 0; t < TILES; t++)
      far_tx_enable[t] = 1'b0;
    repeat (20) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      far_tx_enable[t] = 1'b1;
    for (int t = 0; t < TILES; t++)
      write_register(t, REG_CTRL, CTRL_TX_ENABLE | CTRL_RX_ENABLE);
    wait_links(ALL_TILES);
    repeat (300) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      if (rx_delivered[t] == received[t] || tx_pending[t] > 64)
        fail($sformatf("tile %0d traffic did not resume after the fabric reset", t));

    // both resets together in mid-traffic
    #($urandom_range(4999) * 0.001);
    pulse_reset(RESET_BOTH, RESET_MIN_NS);
    bring_up(ALL_TILES);
    repeat (300) @(posedge clk);
    drain(ALL_TILES);
    expect_clean_training(ALL_TILES);

    // a reset in each ring cycle of an access
    write_register(7, REG_CTRL, 0);
    sweep_value = 'h1234;
    write_register(7, REG_RX_MAP, sweep_value);
    start_ring = ring_cycle;
    expect_register(7, REG_RX_MAP, sweep_value);
    duration = ring_cycle - start_ring;
    $display("ring access of tile 7 takes %0d ring cycles", duration);
    for (int offset = 0; offset <= duration; offset++)
      reset_during_access(offset % 3, offset);
    write_register(7, REG_RX_MAP, 0);

    // traffic again after all of it
    bring_up(ALL_TILES);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);
  endtask

  // A fabric reset offset_ns after the host sends a read of tile 0's STATUS. The tile withdraws
  // the acknowledge and clears its data on the fourth clk edge after rst_n falls, so the outcome
  // depends only on the ring cycle of the access that this edge falls in. A cycle of -1 means
  // that the edge lies within 50 ps of a ring_clk edge, where the order is not defined.
  task automatic read_under_fabric_reset(real offset_ns, output int kind, output int value,
                                         output int cycle_index);
    real start_ns;
    real ports_ns;
    real position;
    @(negedge ring_clk);
    fork
      access(1'b0, 0, REG_STATUS, 0, kind, value);
      begin
        @(posedge ring_clk);
        start_ns = $realtime;
        #(offset_ns);
        fork
          pulse_reset(RESET_FABRIC, RESET_MIN_NS);
          begin
            repeat (4) @(posedge clk);
            ports_ns = $realtime;
          end
        join
      end
    join
    position = (ports_ns - start_ns) / RING_PERIOD_NS;
    cycle_index = int'($floor(position));
    if (position - $floor(position) < 0.01 || position - $floor(position) > 0.99)
      cycle_index = -1;
    if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
      fail($sformatf("read under a fabric reset %.2f ns into the access got %s", offset_ns,
                     kind_name(kind)));

    // the ring side sees the release within 20 ns
    #(40.0);
  endtask

  task automatic run_ring_reset();
    int kind;
    int value;
    int cycle_index;
    int first;
    int error_high;
    int normal_low;
    int normal_cycles [$];
    int normal_values [$];
    power_on(RESET_MIN_NS);
    repeat (40) @(posedge ring_clk);

    // fabric reset alone: the first access after it reads the cleared tile
    @(negedge ring_clk);
    #($urandom_range(4999) * 0.001);
    pulse_reset(RESET_FABRIC, RESET_MIN_NS);
    #(40.0);
    expect_register(0, REG_STATUS, 'h4200);
    expect_refusal(1'b0, 0, 'h007, 0);
    expect_register(0, REG_STATUS, 'h4200);

    // in mid-access: a probe in each ring cycle up to the first normal response, then finer
    // steps across the cycles around it
    error_high = -1;
    normal_low = 1000;
    for (first = 0; first < 40; first++) begin
      read_under_fabric_reset(first * RING_PERIOD_NS + $urandom_range(4999) * 0.001, kind, value,
                              cycle_index);
      if (kind == RESPONSE_OK)
        break;
      if (cycle_index > error_high)
        error_high = cycle_index;
    end
    if (first == 40)
      fail("no read under a fabric reset got its normal response");
    for (real offset = (first - 1) * RING_PERIOD_NS + 0.013; offset < (first + 3) * RING_PERIOD_NS;
         offset += 0.41) begin
      read_under_fabric_reset(offset, kind, value, cycle_index);
      if (cycle_index < 0)
        continue;
      if (kind == RESPONSE_ERROR && cycle_index > error_high)
        error_high = cycle_index;
      if (kind == RESPONSE_OK) begin
        normal_cycles.push_back(cycle_index);
        normal_values.push_back(value);
        if (cycle_index < normal_low)
          normal_low = cycle_index;
      end
    end

    // error responses end in the ring cycle before the acknowledge's sampling edge, and the
    // data word holds the read data from the second ring cycle after it
    $display("reads under a fabric reset: error responses up to ring cycle %0d, normal ones from %0d",
             error_high, normal_low);
    if (error_high + 1 != normal_low)
      fail($sformatf("reads under a fabric reset: error responses up to ring cycle %0d, normal ones from %0d",
                     error_high, normal_low));
    foreach (normal_cycles[i])
      if (normal_values[i] != (normal_cycles[i] >= normal_low + 2 ? 'h4200 : 0))
        fail($sformatf("read under a fabric reset in ring cycle %0d of the access: STATUS %04x",
                       normal_cycles[i], normal_values[i]));

    // an access in the first ring cycle after the reset ends
    for (int probe = 0; probe < 8; probe++) begin
      @(negedge ring_clk);
      #($urandom_range(4999) * 0.001);
      pulse_reset(RESET_FABRIC, RESET_MIN_NS);
      expect_register(0, REG_STATUS, 'h4200);
    end
  endtask

  task automatic run_credit_stall();
    bit [7:0] stalled;
    int falls [TILES];
    clear_links();
    agree_maps();
    power_on(100.0);
    bring_up(ALL_TILES);
    for (int t = 0; t < TILES; t++) begin
      stop_withhold[t] = 1'b1;
      stop_lone_upper[t] = 1'b1;
      stop_percent[t] = 90;
    end
    far_pause_random = 1'b1;
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_FULL);
    repeat (600) @(posedge clk);

    // ready low in mid-traffic, with flits sent into it
    stalled = 8'b0101_0010;
    for (int t = 0; t < TILES; t++) begin
      falls[t] = stop_ready_falls[t];
      stop_junk[t] = stalled[t] ? JUNK_AFTER_FALL : JUNK_NONE;
    end
    for (int t = 0; t < TILES; t++)
      if (stalled[t])
        write_register(t, REG_CTRL, CTRL_RX_ENABLE);
    repeat (30) @(posedge clk);
    for (int t = 0; t < TILES; t++)
      if (stalled[t]) begin
        if (stop_ready_falls[t] != falls[t] + 1 || stop_ready[t])
          fail($sformatf("tile %0d ready did not fall when its transmitter was disabled", t));
        if (stop_junk_sent[t] == 0)
          fail($sformatf("tile %0d stop sent no flit while ready was low", t));
        expect_register(t, REG_STICKY, STICKY_TX_DROP);
        write_register(t, REG_STICKY, STICKY_TX_DROP);
        expect_register(t, REG_STICKY, 0);
        stop_junk[t] = JUNK_NONE;
        write_register(t, REG_CTRL, CTRL_TX_ENABLE | CTRL_RX_ENABLE);
      end
    wait_links(stalled);

    // stop withholding, then full-rate bursts on the credits it held
    for (int t = 0; t < TILES; t++)
      stop_percent[t] = 100;
    repeat (600) @(posedge clk);
    set_traffic(ALL_TILES, TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    repeat (300) @(posedge clk);
    drain(ALL_TILES);
    expect_sticky(ALL_TILES, 0);
    expect_clean_training(ALL_TILES);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clear_links();
    agree_maps();
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "latency": run_latency();
      "repair": run_repair();
      "fallback": run_fallback();
      "ctrl_loss": run_ctrl_loss();
      "skew": run_skew();
      "bond_test": run_bond_test();
      "ring": run_ring();
      "resets": run_resets();
      "ring_reset": run_ring_reset();
      "credit_stall": run_credit_stall();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish();
  end

endmodule
