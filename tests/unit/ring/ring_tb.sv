`timescale 1ps / 100fs

module ring_tb;
  import lrf_pkg::*;

  localparam int TILES = 3;
  localparam int MAP_WORDS = 2 * (GROUPS + 1);
  localparam int RESPONSE_WAIT = 600;
  localparam int FABRIC_RESET_CLK = 34;
  localparam int RING_RESET_CYCLES = 6;

  // clocks
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic [TILES-1:0] clk_run = '1;
  logic [TILES-1:0] tile_clk;

  always #2500 ring_clk = !ring_clk;
  always #444.4 clk = !clk;

  // a stopped clock is switched while clk is low
  assign tile_clk = {TILES{clk}} & clk_run;

  // resets
  logic ring_rst = 1'b1;
  logic [TILES-1:0] fabric_rst = '1;

  // host port
  logic        host_in_valid = 1'b0;
  logic [15:0] host_in_data = '0;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [15:0] host_out_data;

  // ring links, link t enters tile t, link TILES returns to the root
  logic [TILES:0]       link_valid;
  logic [TILES:0][15:0] link_data;

  // sequencer port
  logic        seq_req;
  logic        seq_write;
  logic [3:0]  seq_hop;
  logic [8:0]  seq_addr;
  logic [15:0] seq_wdata;
  logic        seq_done;
  logic [15:0] seq_rdata;
  logic        seq_error;
  logic        seq_start;
  logic [7:0]  seq_mask;
  logic [15:0] seq_dwell;
  logic        seq_busy;
  logic        seq_finished;
  logic        seq_failed;

  lrf_ring_root u_root (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .host_in_valid(host_in_valid),
    .host_in_data(host_in_data),
    .host_in_ready(host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data(host_out_data),
    .ring_out_valid(link_valid[0]),
    .ring_out_data(link_data[0]),
    .ring_in_valid(link_valid[TILES]),
    .ring_in_data(link_data[TILES]),
    .seq_req(seq_req),
    .seq_write(seq_write),
    .seq_hop(seq_hop),
    .seq_addr(seq_addr),
    .seq_wdata(seq_wdata),
    .seq_done(seq_done),
    .seq_rdata(seq_rdata),
    .seq_error(seq_error),
    .seq_start(seq_start),
    .seq_mask(seq_mask),
    .seq_dwell(seq_dwell),
    .seq_busy(seq_busy),
    .seq_finished(seq_finished),
    .seq_failed(seq_failed)
  );

  lrf_seq u_seq (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .seq_req(seq_req),
    .seq_write(seq_write),
    .seq_hop(seq_hop),
    .seq_addr(seq_addr),
    .seq_wdata(seq_wdata),
    .seq_done(seq_done),
    .seq_rdata(seq_rdata),
    .seq_error(seq_error),
    .seq_start(seq_start),
    .seq_mask(seq_mask),
    .seq_dwell(seq_dwell),
    .seq_busy(seq_busy),
    .seq_finished(seq_finished),
    .seq_failed(seq_failed)
  );

  // tiles: ring node, register file and a model of the bond test unit
  logic [TILES-1:0][MAP_BITS-1:0]  planted = '0;
  logic [TILES-1:0][MAP_BITS-1:0]  inject = '0;
  logic [TILES-1:0][GROUPS:0]      count_step = '0;
  logic [TILES-1:0][4:0]           events = '0;
  logic [TILES-1:0][4:0]           events_on_clear = '0;
  logic [TILES-1:0][MAP_BITS-1:0]  tile_flags;
  logic [TILES-1:0][MAP_BITS-1:0]  tile_tx_map;
  logic [TILES-1:0][MAP_BITS-1:0]  tile_rx_map;
  int                              acc_pulses [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        acc_valid;
    logic        acc_write;
    logic [8:0]  acc_addr;
    logic [15:0] acc_wdata;
    logic        acc_done;
    logic [15:0] acc_rdata;
    logic        acc_error;
    logic        tx_enable;
    logic        rx_enable;
    logic        tx_bond_test;
    logic        rx_bond_test;
    logic [MAP_BITS-1:0] flag_clear;
    logic [GROUPS:0] count_clear;
    logic [GROUPS:0][15:0] counts;
    logic [4:0] tile_events;

    // events_on_clear fire in the very cycle of a STICKY write
    assign tile_events = events[t] | (events_on_clear[t] & {5{acc_valid && acc_write && acc_addr == REG_STICKY}});

    lrf_ring_node u_node (
      .ring_clk(ring_clk),
      .ring_rst(ring_rst),
      .clk(tile_clk[t]),
      .rst(fabric_rst[t]),
      .ring_in_valid(link_valid[t]),
      .ring_in_data(link_data[t]),
      .ring_out_valid(link_valid[t+1]),
      .ring_out_data(link_data[t+1]),
      .acc_valid(acc_valid),
      .acc_write(acc_write),
      .acc_addr(acc_addr),
      .acc_wdata(acc_wdata),
      .acc_done(acc_done),
      .acc_rdata(acc_rdata),
      .acc_error(acc_error)
    );

    // the register file runs on a clock gated as in the tile
    logic regs_enable;
    logic regs_clk;

    always_latch begin
      if (!tile_clk[t]) begin
        regs_enable = fabric_rst[t] | acc_valid | acc_done | (|tile_events);
      end
    end

    assign regs_clk = tile_clk[t] & regs_enable;

    lrf_regs u_regs (
      .clk(regs_clk),
      .rst(fabric_rst[t]),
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
      .tx_map(tile_tx_map[t]),
      .rx_map(tile_rx_map[t]),
      .tx_state(2'(t)),
      .rx_state(3'(t + 1)),
      .tx_weight(5'(16 - t)),
      .rx_weight(5'(8 + t)),
      .tx_mode(16'hA5A5 ^ 16'(t)),
      .rx_mode(16'h5A5A ^ 16'(t << 4)),
      .tx_checksum(8'h10 + 8'(t)),
      .rx_checksum(8'h80 + 8'(t)),
      .ev_link_down(tile_events[0]),
      .ev_checksum(tile_events[1]),
      .ev_align(tile_events[2]),
      .ev_overflow(tile_events[3]),
      .ev_tx_drop(tile_events[4]),
      .bt_flags(tile_flags[t]),
      .bt_counts(counts),
      .bt_flag_clear(flag_clear),
      .bt_count_clear(count_clear)
    );

    // flags of planted faults persist while the receive bond test runs
    always_ff @(posedge tile_clk[t]) begin
      if (fabric_rst[t]) begin
        tile_flags[t] <= '0;
        counts <= '0;
      end else begin
        tile_flags[t] <= (tile_flags[t] & ~flag_clear) | (rx_bond_test ? planted[t] : '0) | inject[t];
        for (int g = 0; g <= GROUPS; g++) begin
          if (count_clear[g]) begin
            counts[g] <= '0;
          end else if (count_step[t][g] && counts[g] != 16'hFFFF) begin
            counts[g] <= counts[g] + 16'd1;
          end
        end
      end
    end

    always @(posedge tile_clk[t]) begin
      if (acc_valid) begin
        acc_pulses[t]++;
      end
    end
  end

  // bookkeeping
  int failures = 0;
  int accesses = 0;
  int error_responses = 0;
  int latency_max = 0;

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL at %0d ns: %s", $time / 1000, text);
  endtask

  // host response monitor
  logic [31:0] responses [$];
  logic        response_second = 1'b0;
  logic [15:0] response_header;
  logic        frame_second = 1'b0;
  logic        frame_pending = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      response_second = 1'b0;
      frame_second = 1'b0;
      frame_pending = 1'b0;
    end else begin
      if (frame_pending && host_in_ready && !(host_out_valid && response_second)) begin
        fail("ring_in_ready high while an access is pending");
      end
      if (host_in_valid && host_in_ready) begin
        if (frame_second) begin
          frame_pending = 1'b1;
        end
        frame_second = !frame_second;
      end
      if (host_out_valid) begin
        if (response_second) begin
          responses.push_back({response_header, host_out_data});
          frame_pending = 1'b0;
        end else begin
          response_header = host_out_data;
        end
        response_second = !response_second;
      end else if (response_second) begin
        fail("response frame without its data word");
        response_second = 1'b0;
      end
    end
  end

  // ready must stay low for the start-up hold after each ring reset
  int ready_low_after_reset = 0;
  int ready_hold_checks = 0;
  int reset_cycles = 0;
  logic counting_hold = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      if (host_in_ready && reset_cycles > 0) begin
        fail("ring_in_ready high in ring reset");
      end
      counting_hold = 1'b1;
      ready_low_after_reset = 0;
      reset_cycles++;
    end else if (counting_hold) begin
      reset_cycles = 0;
      if (host_in_ready) begin
        counting_hold = 1'b0;
        ready_hold_checks++;
        if (ready_low_after_reset != RING_START_HOLD) begin
          fail($sformatf("ring_in_ready low for %0d cycles after ring reset", ready_low_after_reset));
        end
      end else begin
        ready_low_after_reset++;
      end
    end
  end

  // the dwell lies between the last flag clear and the first flag read
  int dwell_expected = 0;
  int dwell_gap = -1;
  int dwell_checks = 0;

  always @(posedge ring_clk) begin
    if (seq_done && seq_write && seq_addr == REG_BT_FLAGS + 9'd17) begin
      dwell_expected = int'(seq_dwell);
      dwell_gap = 0;
    end else if (dwell_gap >= 0 && seq_req && !seq_write) begin
      dwell_checks++;
      if (dwell_gap < dwell_expected) begin
        fail($sformatf("flags read %0d cycles after the clear, dwell %0d", dwell_gap, dwell_expected));
      end
      dwell_gap = -1;
    end else if (dwell_gap >= 0) begin
      dwell_gap++;
    end
  end

  // host model
  logic host_tag = 1'b0;

  // the host gives up a frame when the ring is reset under it
  task automatic send_frame(input logic [1:0] kind, input logic [3:0] hop, input logic [8:0] addr,
                            input logic [15:0] wdata);
    @(negedge ring_clk);
    host_tag = !host_tag;
    host_in_valid = 1'b1;
    host_in_data = {kind, hop, host_tag, addr};
    while (!host_in_ready && !ring_rst) begin
      @(negedge ring_clk);
    end
    if (!ring_rst) begin
      @(negedge ring_clk);
      host_in_data = wdata;
    end
    while (!host_in_ready && !ring_rst) begin
      @(negedge ring_clk);
    end
    if (!ring_rst) begin
      @(negedge ring_clk);
    end
    host_in_valid = 1'b0;
    host_in_data = '0;
  endtask

  task automatic wait_response(input logic [8:0] addr, input int limit, output logic [1:0] kind,
                               output logic [15:0] rdata, output bit got);
    int waited;
    logic [31:0] frame;
    waited = 0;
    got = 1'b0;
    kind = '0;
    rdata = '0;
    while (responses.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (responses.size() > 0) begin
      frame = responses.pop_front();
      got = 1'b1;
      kind = frame[31:30];
      rdata = frame[15:0];
      if (frame[29:26] != 4'd0 || frame[25] != host_tag || frame[24:16] != addr) begin
        fail($sformatf("response header %h for address %h tag %0d", frame[31:16], addr, host_tag));
      end
      if (kind[1] != 1'b1) begin
        fail($sformatf("response of kind %0d", kind));
      end
    end
  endtask

  task automatic access(input logic write, input int hop, input logic [8:0] addr, input logic [15:0] wdata,
                        output logic error, output logic [15:0] rdata);
    logic [1:0] kind;
    bit got;
    time start;
    start = $time;
    responses.delete();
    send_frame(write ? RING_WRITE : RING_READ, 4'(hop), addr, wdata);
    wait_response(addr, RESPONSE_WAIT, kind, rdata, got);
    accesses++;
    if (($time - start) / 5000 > latency_max) begin
      latency_max = int'(($time - start) / 5000);
    end
    if (!got) begin
      fail($sformatf("no response from hop %0d address %h", hop, addr));
    end
    error = (kind == RING_ERROR);
    if (error) begin
      error_responses++;
    end
    if (write && rdata != 16'h0000) begin
      fail("write response with nonzero data");
    end
    if (error && rdata != 16'h0000) begin
      fail("error response with nonzero data");
    end
  endtask

  task automatic expect_write(input int hop, input logic [8:0] addr, input logic [15:0] wdata,
                              input logic error_expected);
    logic error;
    logic [15:0] rdata;
    access(1'b1, hop, addr, wdata, error, rdata);
    if (error != error_expected) begin
      fail($sformatf("write hop %0d address %h data %h: error %0d, expected %0d",
                     hop, addr, wdata, error, error_expected));
    end
  endtask

  task automatic expect_read(input int hop, input logic [8:0] addr, input logic [15:0] expected,
                             input logic error_expected);
    logic error;
    logic [15:0] rdata;
    access(1'b0, hop, addr, 16'h0000, error, rdata);
    if (error != error_expected) begin
      fail($sformatf("read hop %0d address %h: error %0d, expected %0d", hop, addr, error, error_expected));
    end else if (!error && rdata != expected) begin
      fail($sformatf("read hop %0d address %h: %h, expected %h", hop, addr, rdata, expected));
    end
  endtask

  // reference layout of the map registers
  function automatic logic [15:0] map_word(input logic [MAP_BITS-1:0] map, input int index);
    int g;
    g = index / 2;
    if (g == GROUPS) begin
      return (index % 2 == 0) ? {6'b0, map[MAP_BITS-1 -: CTRL_BONDS]} : 16'h0000;
    end
    return (index % 2 == 0) ? map[BONDS*g +: 16] : {14'b0, map[BONDS*g+16 +: 2]};
  endfunction

  function automatic logic [MAP_BITS-1:0] random_map(input int faults);
    logic [MAP_BITS-1:0] map;
    map = '0;
    for (int i = 0; i < faults; i++) begin
      map[$urandom_range(MAP_BITS - 1)] = 1'b1;
    end
    return map;
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic release_all_resets;
    fork
      begin
        repeat (FABRIC_RESET_CLK) @(posedge clk);
        fabric_rst <= '0;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst <= 1'b0;
      end
    join
  endtask

  // first access when ring_in_ready rises after a ring reset
  task automatic access_at_ready(input int hop);
    logic [1:0] kind;
    logic [15:0] rdata;
    bit got;
    @(negedge ring_clk);
    while (!host_in_ready) begin
      @(negedge ring_clk);
    end
    responses.delete();
    host_tag = !host_tag;
    host_in_valid = 1'b1;
    host_in_data = {RING_READ, 4'(hop), host_tag, REG_CHECKSUM};
    @(negedge ring_clk);
    host_in_data = '0;
    @(negedge ring_clk);
    host_in_valid = 1'b0;
    wait_response(REG_CHECKSUM, RESPONSE_WAIT, kind, rdata, got);
    accesses++;
    if (!got || kind != RING_RESPONSE || rdata != {8'h80 + 8'(hop), 8'h10 + 8'(hop)}) begin
      fail($sformatf("first access after ready: got %0d kind %0d data %h", got, kind, rdata));
    end
  endtask

  // phases
  task automatic test_start_up;
    release_all_resets();
    access_at_ready(0);
    expect_read(0, REG_CTRL, 16'h0000, 1'b0);
  endtask

  task automatic test_registers;
    logic [MAP_BITS-1:0] tx_model [TILES];
    logic [MAP_BITS-1:0] rx_model [TILES];
    logic [MAP_BITS-1:0] value;
    int pulses_before [TILES];
    int accesses_before [TILES];
    logic [8:0] unlisted [8] = '{9'h006, 9'h01F, 9'h032, 9'h052, 9'h072, 9'h089, 9'h100, 9'h1FF};

    for (int t = 0; t < TILES; t++) begin
      pulses_before[t] = acc_pulses[t];
      accesses_before[t] = 0;
    end

    // maps, word by word, through every tile
    for (int t = 0; t < TILES; t++) begin
      tx_model[t] = random_map(40);
      rx_model[t] = random_map(40);
      for (int w = 0; w < MAP_WORDS; w++) begin
        expect_write(t, REG_TX_MAP + 9'(w), map_word(tx_model[t], w) | (w % 2 == 1 ? 16'hFFFC : 16'h0000), 1'b0);
        expect_write(t, REG_RX_MAP + 9'(w), map_word(rx_model[t], w), 1'b0);
        accesses_before[t] += 2;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < MAP_WORDS; w++) begin
        expect_read(t, REG_TX_MAP + 9'(w), map_word(tx_model[t], w), 1'b0);
        expect_read(t, REG_RX_MAP + 9'(w), map_word(rx_model[t], w), 1'b0);
        accesses_before[t] += 2;
      end
      if (tile_tx_map[t] != tx_model[t] || tile_rx_map[t] != rx_model[t]) begin
        fail($sformatf("tile %0d map ports differ from the written maps", t));
      end
    end

    // status registers tell the tiles apart
    for (int t = 0; t < TILES; t++) begin
      expect_read(t, REG_STATUS, {1'b0, 5'(8 + t), 5'(16 - t), 3'(t + 1), 2'(t)}, 1'b0);
      expect_read(t, REG_CHECKSUM, {8'h80 + 8'(t), 8'h10 + 8'(t)}, 1'b0);
      expect_read(t, REG_TX_MODE, 16'hA5A5 ^ 16'(t), 1'b0);
      expect_read(t, REG_RX_MODE, 16'h5A5A ^ 16'(t << 4), 1'b0);
      expect_write(t, REG_STATUS, 16'hFFFF, 1'b0);
      expect_read(t, REG_STATUS, {1'b0, 5'(8 + t), 5'(16 - t), 3'(t + 1), 2'(t)}, 1'b0);
      accesses_before[t] += 6;
    end

    // one register access for every ring access
    for (int t = 0; t < TILES; t++) begin
      if (acc_pulses[t] - pulses_before[t] != accesses_before[t]) begin
        fail($sformatf("tile %0d: %0d register accesses for %0d ring accesses",
                       t, acc_pulses[t] - pulses_before[t], accesses_before[t]));
      end
    end

    // addresses not listed
    foreach (unlisted[i]) begin
      expect_read(1, unlisted[i], 16'h0000, 1'b1);
      expect_write(1, unlisted[i], 16'h1234, 1'b1);
    end

    // refusals of the colliding requests
    value = tile_tx_map[2];
    expect_write(2, REG_CTRL, 16'h0005, 1'b1);
    expect_write(2, REG_CTRL, 16'h000A, 1'b1);
    expect_read(2, REG_CTRL, 16'h0000, 1'b0);
    expect_write(2, REG_CTRL, 16'h0001, 1'b0);
    expect_write(2, REG_TX_MAP, 16'hFFFF, 1'b1);
    expect_write(2, REG_CTRL, 16'h0004, 1'b1);
    expect_read(2, REG_CTRL, 16'h0001, 1'b0);
    expect_write(2, REG_CTRL, 16'h0000, 1'b0);
    expect_write(2, REG_CTRL, 16'h0004, 1'b0);
    expect_write(2, REG_TX_MAP + 9'd3, 16'hFFFF, 1'b1);
    expect_write(2, REG_CTRL, 16'h0001, 1'b1);
    expect_write(2, REG_CTRL, 16'h0000, 1'b0);
    if (tile_tx_map[2] != value) begin
      fail("refused write changed the transmit map");
    end
    value = tile_rx_map[2];
    expect_write(2, REG_CTRL, 16'h0002, 1'b0);
    expect_write(2, REG_RX_MAP + 9'd16, 16'h03FF, 1'b1);
    expect_write(2, REG_CTRL, 16'h0008, 1'b1);
    expect_write(2, REG_CTRL, 16'h0000, 1'b0);
    expect_write(2, REG_CTRL, 16'h0008, 1'b0);
    expect_write(2, REG_CTRL, 16'h0002, 1'b1);
    if (tile_rx_map[2] != value) begin
      fail("refused write changed the receive map");
    end
    expect_write(2, REG_RX_MAP + 9'd16, 16'hFFFF, 1'b0);
    value[MAP_BITS-1 -: CTRL_BONDS] = '1;
    if (tile_rx_map[2] != value) begin
      fail("receive map write in bond test lost");
    end
    expect_write(2, REG_CTRL, 16'h0000, 1'b0);
    expect_read(2, REG_CTRL, 16'h0000, 1'b0);
  endtask

  task automatic test_sticky_and_counts;
    logic [MAP_BITS-1:0] stale;

    // events held high across the clear keep their bits
    events[0] = 5'b10101;
    ring_cycles(2);
    events[0] = 5'b00100;
    expect_read(0, REG_STICKY, 16'h0015, 1'b0);
    expect_write(0, REG_STICKY, 16'h001F, 1'b0);
    expect_read(0, REG_STICKY, 16'h0004, 1'b0);
    events[0] = 5'b00000;
    ring_cycles(2);
    expect_write(0, REG_STICKY, 16'h0004, 1'b0);
    expect_read(0, REG_STICKY, 16'h0000, 1'b0);
    events[0] = 5'b01010;
    ring_cycles(2);
    events[0] = 5'b00000;
    expect_write(0, REG_STICKY, 16'h0002, 1'b0);
    expect_read(0, REG_STICKY, 16'h0008, 1'b0);
    expect_write(0, REG_STICKY, 16'h0008, 1'b0);
    events_on_clear[0] = 5'b10001;
    expect_write(0, REG_STICKY, 16'h001F, 1'b0);
    events_on_clear[0] = 5'b00000;
    expect_read(0, REG_STICKY, 16'h0011, 1'b0);
    expect_write(0, REG_STICKY, 16'h0011, 1'b0);
    expect_read(0, REG_STICKY, 16'h0000, 1'b0);

    // bond error flags clear by writing ones
    stale = random_map(30);
    inject[1] = stale;
    ring_cycles(2);
    inject[1] = '0;
    for (int w = 0; w < MAP_WORDS; w++) begin
      expect_read(1, REG_BT_FLAGS + 9'(w), map_word(stale, w), 1'b0);
    end
    expect_write(1, REG_BT_FLAGS, 16'h00FF, 1'b0);
    stale[7:0] = '0;
    expect_read(1, REG_BT_FLAGS, map_word(stale, 0), 1'b0);
    expect_write(1, REG_BT_FLAGS + 9'd17, 16'hFFFF, 1'b0);
    expect_write(1, REG_BT_FLAGS + 9'd16, 16'hFFFF, 1'b0);
    expect_read(1, REG_BT_FLAGS + 9'd16, 16'h0000, 1'b0);

    // a new flag in the clearing cycle stays set
    inject[1] = '0;
    inject[1][5] = 1'b1;
    expect_write(1, REG_BT_FLAGS, 16'hFFFF, 1'b0);
    inject[1] = '0;
    expect_read(1, REG_BT_FLAGS, 16'h0020, 1'b0);

    // counts clear on any write
    count_step[1] = 9'b1_0000_0101;
    ring_cycles(3);
    count_step[1] = '0;
    ring_cycles(1);
    begin
      logic error;
      logic [15:0] count;
      access(1'b0, 1, REG_BT_COUNT + 9'd2, 16'h0000, error, count);
      if (error || count < 16'd10) begin
        fail($sformatf("group 2 count %0d after counting", count));
      end
      expect_read(1, REG_BT_COUNT + 9'd8, count, 1'b0);
      expect_write(1, REG_BT_COUNT + 9'd2, 16'h1234, 1'b0);
      expect_read(1, REG_BT_COUNT + 9'd2, 16'h0000, 1'b0);
      expect_read(1, REG_BT_COUNT + 9'd1, 16'h0000, 1'b0);
      expect_write(1, REG_BT_COUNT + 9'd8, 16'h0000, 1'b0);
      expect_read(1, REG_BT_COUNT + 9'd8, 16'h0000, 1'b0);
      expect_read(1, REG_BT_COUNT + 9'd0, count, 1'b0);
    end
  endtask

  task automatic test_root;
    logic error;
    logic [15:0] rdata;
    logic [1:0] kind;
    bit got;

    // requests beyond the last tile come back untaken
    expect_read(TILES, REG_CTRL, 16'h0000, 1'b1);
    expect_write(7, REG_CTRL, 16'h0001, 1'b1);
    expect_read(14, REG_CTRL, 16'h0000, 1'b1);

    // the strip's own registers
    expect_read(15, REG_SEQ_CTRL, 16'hFF00, 1'b0);
    expect_read(15, REG_SEQ_STATUS, 16'h0000, 1'b0);
    expect_read(15, REG_SEQ_DWELL, 16'd256, 1'b0);
    expect_write(15, REG_SEQ_DWELL, 16'd40, 1'b0);
    expect_read(15, REG_SEQ_DWELL, 16'd40, 1'b0);
    expect_write(15, REG_SEQ_CTRL, 16'h0500, 1'b0);
    expect_read(15, REG_SEQ_CTRL, 16'h0500, 1'b0);
    expect_write(15, REG_SEQ_STATUS, 16'h0007, 1'b0);
    expect_read(15, REG_SEQ_STATUS, 16'h0000, 1'b0);
    expect_read(15, 9'h003, 16'h0000, 1'b1);
    expect_write(15, 9'h1FF, 16'h0000, 1'b1);

    // a response kind from the host
    responses.delete();
    send_frame(RING_RESPONSE, 4'd0, REG_CTRL, 16'h0000);
    wait_response(REG_CTRL, RESPONSE_WAIT, kind, rdata, got);
    if (!got || kind != RING_ERROR) begin
      fail("response kind from the host not refused");
    end

    // a hung tile times out; its late response carries the old tag
    expect_write(2, REG_TX_MAP, 16'hBEEF, 1'b0);
    @(negedge clk);
    clk_run[2] = 1'b0;
    begin
      time sent;
      sent = $time;
      access(1'b0, 2, REG_TX_MAP, 16'h0000, error, rdata);
      if (!error) begin
        fail("no error response from a hung tile");
      end
      if ($time - sent < RING_TIMEOUT * 5000) begin
        fail($sformatf("timeout after %0d ns", ($time - sent) / 1000));
      end
      $display("FIGURE timeout_response_ring_cycles %0d", ($time - sent) / 5000);
    end
    responses.delete();
    send_frame(RING_READ, 4'd2, REG_TX_MAP, 16'h0000);
    ring_cycles(40);
    @(negedge clk);
    clk_run[2] = 1'b1;
    wait_response(REG_TX_MAP, RESPONSE_WAIT, kind, rdata, got);
    accesses++;
    if (!got || kind != RING_ERROR || rdata != 16'h0000) begin
      fail($sformatf("late response accepted: got %0d kind %0d data %h", got, kind, rdata));
    end
    expect_read(2, REG_TX_MAP, 16'hBEEF, 1'b0);
  endtask

  task automatic test_fabric_reset;
    int errors_seen;
    int good_seen;
    logic [15:0] rdata;

    // a tile held in reset answers with errors, the others go on
    @(posedge clk);
    fabric_rst[1] <= 1'b1;
    ring_cycles(6);
    expect_read(1, REG_CTRL, 16'h0000, 1'b1);
    expect_write(1, REG_TX_MAP, 16'h0001, 1'b1);
    expect_read(0, REG_CHECKSUM, 16'h8010, 1'b0);
    expect_read(2, REG_CHECKSUM, 16'h8212, 1'b0);

    // access in the first cycle after the release
    @(negedge ring_clk);
    @(posedge clk);
    fabric_rst[1] <= 1'b0;
    expect_read(1, REG_CHECKSUM, 16'h8111, 1'b0);

    // reset at each point of a handshake
    errors_seen = 0;
    good_seen = 0;
    for (int step = 0; step < 48; step++) begin
      expect_write(0, REG_TX_MAP + 9'd4, 16'h00AA, 1'b0);
      responses.delete();
      fork
        send_frame(RING_WRITE, 4'd0, REG_TX_MAP + 9'd4, 16'h0055);
        begin
          #((4 + step / 2) * 5000 + (step % 2) * 2222 + step * 37);
          @(posedge clk);
          fabric_rst[0] <= 1'b1;
          repeat (FABRIC_RESET_CLK) @(posedge clk);
          fabric_rst[0] <= 1'b0;
        end
      join
      begin
        logic [1:0] kind;
        bit got;
        wait_response(REG_TX_MAP + 9'd4, RESPONSE_WAIT, kind, rdata, got);
        accesses++;
        if (!got) begin
          fail($sformatf("step %0d: no response across a fabric reset", step));
        end else if (kind == RING_ERROR) begin
          errors_seen++;
        end else begin
          good_seen++;
        end
      end
      wait (!fabric_rst[0]);
      ring_cycles(6);
      expect_read(0, REG_TX_MAP + 9'd4, 16'h0000, 1'b0);
    end
    $display("FIGURE fabric_reset_steps_error %0d", errors_seen);
    $display("FIGURE fabric_reset_steps_response %0d", good_seen);
    if (errors_seen == 0 || good_seen == 0) begin
      fail("fabric reset sweep did not cover both outcomes");
    end
    expect_write(0, REG_CTRL, 16'h0001, 1'b0);
    expect_read(0, REG_CTRL, 16'h0001, 1'b0);
    expect_write(0, REG_CTRL, 16'h0000, 1'b0);
  endtask

  task automatic test_ring_reset;
    int lost;
    int answered;
    lost = 0;
    answered = 0;
    for (int step = 0; step < 40; step++) begin
      expect_write(2, REG_RX_MAP + 9'd6, 16'h0F0F, 1'b0);
      responses.delete();
      fork
        send_frame(RING_WRITE, 4'd2, REG_RX_MAP + 9'd6, 16'hF0F0);
        begin
          #(step * 5000 + 1000);
          @(posedge ring_clk);
          ring_rst <= 1'b1;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          ring_rst <= 1'b0;
        end
      join
      if (responses.size() == 0) begin
        lost++;
      end else begin
        answered++;
      end
      access_at_ready(2);
      begin
        logic error;
        logic [15:0] rdata;
        access(1'b0, 2, REG_RX_MAP + 9'd6, 16'h0000, error, rdata);
        if (error || (rdata != 16'h0F0F && rdata != 16'hF0F0)) begin
          fail($sformatf("step %0d: map word %h after a ring reset", step, rdata));
        end
      end
    end
    $display("FIGURE ring_reset_steps_lost %0d", lost);
    $display("FIGURE ring_reset_steps_answered %0d", answered);
    if (lost == 0) begin
      fail("ring reset sweep never dropped an access");
    end
  endtask

  // a ring reset while the fabric side still acknowledges, its clock stopped
  task automatic test_stale_acknowledge;
    logic [1:0] kind;
    logic [15:0] rdata;
    bit got;
    expect_write(2, REG_TX_MAP + 9'd2, 16'h1111, 1'b0);
    expect_write(2, REG_TX_MAP + 9'd4, 16'h2222, 1'b0);
    responses.delete();
    fork
      send_frame(RING_READ, 4'd2, REG_TX_MAP + 9'd2, 16'h0000);
      begin
        wait (g_tile[2].u_node.ack);
        @(negedge clk);
        clk_run[2] = 1'b0;
      end
    join
    @(posedge ring_clk);
    ring_rst <= 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst <= 1'b0;
    responses.delete();
    send_frame(RING_READ, 4'd2, REG_TX_MAP + 9'd4, 16'h0000);
    ring_cycles(30);
    @(negedge clk);
    clk_run[2] = 1'b1;
    wait_response(REG_TX_MAP + 9'd4, RESPONSE_WAIT, kind, rdata, got);
    accesses++;
    if (!got || kind != RING_RESPONSE || rdata != 16'h2222) begin
      fail($sformatf("access after a stale acknowledge: got %0d kind %0d data %h", got, kind, rdata));
    end
  endtask

  task automatic wait_sequencer(input int limit, input bit host_traffic);
    logic error;
    logic [15:0] rdata;
    int polls;
    polls = 0;
    latency_max = 0;
    do begin
      if (host_traffic) begin
        expect_read(1, REG_CHECKSUM, 16'h8111, 1'b0);
      end
      access(1'b0, 15, REG_SEQ_STATUS, 16'h0000, error, rdata);
      polls++;
    end while (rdata[0] && polls < limit);
    if (rdata[0]) begin
      fail("sequencer still busy");
    end

    // alternation keeps the host within one sequencer access
    if (host_traffic) begin
      $display("FIGURE host_latency_max_in_sequence_ring_cycles %0d", latency_max);
      if (latency_max > 80) begin
        fail($sformatf("host access took %0d ring cycles during the sequence", latency_max));
      end
    end
  endtask

  // a late response from a hung tile meets another tile's frame
  task automatic test_late_response;
    logic error;
    logic [15:0] rdata;
    logic [1:0] kind;
    bit got;
    int dropped;
    int delivered;
    dropped = 0;
    delivered = 0;
    for (int step = 0; step < 32; step++) begin
      @(negedge clk);
      clk_run[2] = 1'b0;
      access(1'b0, 2, REG_CHECKSUM, 16'h0000, error, rdata);
      if (!error) begin
        fail("hung tile answered");
      end
      responses.delete();
      fork
        send_frame(RING_READ, 4'd1, REG_CHECKSUM, 16'h0000);
        begin
          ring_cycles(step / 2);
          #((step % 2) * 2100);
          @(negedge clk);
          clk_run[2] = 1'b1;
        end
      join
      wait_response(REG_CHECKSUM, RESPONSE_WAIT, kind, rdata, got);
      accesses++;
      if (!got) begin
        fail($sformatf("step %0d: no response", step));
      end else if (kind == RING_ERROR) begin
        dropped++;
      end else if (rdata != 16'h8111) begin
        fail($sformatf("step %0d: tile 1 answered %h", step, rdata));
      end else begin
        delivered++;
      end
      expect_read(2, REG_CHECKSUM, 16'h8212, 1'b0);
      expect_read(1, REG_CHECKSUM, 16'h8111, 1'b0);
    end
    $display("FIGURE late_response_steps_dropped %0d", dropped);
    $display("FIGURE late_response_steps_delivered %0d", delivered);
  endtask

  task automatic test_sequencer;
    logic [MAP_BITS-1:0] old_rx [TILES];
    int started;

    // planted faults, and stale flags that the sequence must clear
    for (int t = 0; t < TILES; t++) begin
      planted[t] = random_map(12);
      inject[t] = random_map(20);
    end
    planted[2][MAP_BITS-1] = 1'b1;
    planted[0][0] = 1'b1;
    ring_cycles(2);
    inject = '0;

    // tile 1 runs, so its arming is refused and its maps stay
    expect_write(1, REG_CTRL, 16'h0001, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      old_rx[t] = tile_rx_map[t];
    end

    expect_write(15, REG_SEQ_DWELL, 16'd40, 1'b0);
    expect_write(15, REG_SEQ_CTRL, 16'h0701, 1'b0);
    started = accesses;
    expect_read(15, REG_SEQ_STATUS, 16'h0001, 1'b0);

    // a start while busy is ignored, the written mask waits for the next start
    expect_write(15, REG_SEQ_CTRL, 16'h0101, 1'b0);
    expect_read(15, REG_SEQ_CTRL, 16'h0100, 1'b0);
    wait_sequencer(2000, 1'b1);
    expect_read(15, REG_SEQ_STATUS, 16'h0006, 1'b0);
    $display("FIGURE sequencer_host_accesses %0d", accesses - started);

    for (int w = 0; w < MAP_WORDS; w++) begin
      expect_read(0, REG_RX_MAP + 9'(w), map_word(planted[0], w), 1'b0);
      expect_read(2, REG_RX_MAP + 9'(w), map_word(planted[2], w), 1'b0);
    end
    if (tile_rx_map[0] != planted[0] || tile_rx_map[2] != planted[2]) begin
      fail("receive maps differ from the planted faults");
    end
    if (tile_rx_map[1] != old_rx[1]) begin
      fail("sequencer changed the map of a running tile");
    end
    expect_read(0, REG_CTRL, 16'h0000, 1'b0);
    expect_read(1, REG_CTRL, 16'h0001, 1'b0);
    expect_read(2, REG_CTRL, 16'h0000, 1'b0);

    // tile 1 alone, now disabled, and a tile that does not exist
    expect_write(1, REG_CTRL, 16'h0000, 1'b0);
    expect_write(15, REG_SEQ_DWELL, 16'd0, 1'b0);
    expect_write(15, REG_SEQ_CTRL, 16'h0201, 1'b0);
    wait_sequencer(2000, 1'b0);
    expect_read(15, REG_SEQ_STATUS, 16'h0002, 1'b0);
    if (tile_rx_map[1] != planted[1]) begin
      fail("tile 1 map differs from its planted faults");
    end
    expect_write(15, REG_SEQ_CTRL, 16'h0801, 1'b0);
    wait_sequencer(2000, 1'b0);
    expect_read(15, REG_SEQ_STATUS, 16'h0006, 1'b0);

    // no request while idle
    ring_cycles(20);
    if (seq_req || seq_busy) begin
      fail("sequencer active after its sequence");
    end
  endtask

  // watchdog
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int t = 0; t < TILES; t++) begin
      acc_pulses[t] = 0;
    end
    test_start_up();
    test_registers();
    test_sticky_and_counts();
    test_root();
    test_fabric_reset();
    test_ring_reset();
    test_stale_acknowledge();
    test_late_response();
    test_sequencer();
    $display("FIGURE accesses %0d", accesses);
    $display("FIGURE error_responses %0d", error_responses);
    $display("FIGURE ring_reset_holds_checked %0d", ready_hold_checks);
    $display("FIGURE dwell_checks %0d", dwell_checks);
    if (dwell_checks != 3) begin
      fail("dwell not seen for every tile");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
