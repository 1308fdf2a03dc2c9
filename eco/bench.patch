diff -ruN a/tb/lrf_strip_tb.sv b/tb/lrf_strip_tb.sv
--- a/tb/lrf_strip_tb.sv
+++ b/tb/lrf_strip_tb.sv
@@ -16,6 +16,7 @@
   localparam int REG_CHECKSUM = 'h003;
   localparam int REG_TX_MODE = 'h004;
   localparam int REG_RX_MODE = 'h005;
+  localparam int REG_REVISION = 'h006;
   localparam int REG_TX_MAP = 'h020;
   localparam int REG_RX_MAP = 'h040;
   localparam int REG_BT_FLAGS = 'h060;
@@ -32,6 +33,9 @@
   localparam int STICKY_OVERFLOW = 8;
   localparam int STICKY_TX_DROP = 16;
 
+  localparam int REVISION = 'h0002;
+  localparam int COUNT_MAX = 'hFFFF;
+
   // strip registers
   localparam int REG_SEQ_CTRL = 'h000;
   localparam int REG_SEQ_STATUS = 'h001;
@@ -447,6 +451,39 @@
       end
     end
 
+  // Errors that the checkers of one tile must count on the watched receive bonds, found from the
+  // bonds at its pins. The pins lead the checkers by a fixed number of cycles, so a cycle here
+  // is that of the pins.
+  int count_tile;
+  bit [153:0] count_bonds;
+  bit count_watch;
+  int count_cycle;
+  int count_errors;
+  int count_error_cycles [$];
+  bit [153:0] receive_history [7];
+  real clk_edge_ns;
+  real clk_period_ns;
+
+  always @(posedge clk) begin
+    bit [153:0] bonds;
+    bit [153:0] broken;
+    count_cycle++;
+    if ($realtime - clk_edge_ns < 1.5 * period_ns)
+      clk_period_ns = $realtime - clk_edge_ns;
+    clk_edge_ns = $realtime;
+    bonds = {bond_rx_ctrl[10 * count_tile +: 10], bond_rx_data[144 * count_tile +: 144]};
+    broken = (bonds ^ receive_history[5] ^ receive_history[6])
+           | ~(bonds | receive_history[0] | receive_history[1] | receive_history[2]
+               | receive_history[3] | receive_history[4] | receive_history[5]);
+    if (count_watch && (broken & count_bonds) != '0) begin
+      count_errors++;
+      count_error_cycles.push_back(count_cycle);
+    end
+    for (int h = 6; h > 0; h--)
+      receive_history[h] = receive_history[h - 1];
+    receive_history[0] = bonds;
+  end
+
   always @(posedge clk)
     for (int t = 0; t < TILES; t++)
       if (!far_pause_random)
@@ -530,6 +567,85 @@
     expect_register(t, REG_RX_MODE, int'(mode_word(tile_rx_map[t])));
   endtask
 
+  // error counts
+
+  function automatic bit receive_bond(int t, int index);
+    return index < 144 ? bond_rx_data[144 * t + index] : bond_rx_ctrl[10 * t + index - 144];
+  endfunction
+
+  task automatic watch_count(int t, bit [153:0] bonds);
+    count_watch = 1'b0;
+    count_tile = t;
+    count_bonds = bonds;
+    repeat (8) @(posedge clk);
+  endtask
+
+  task automatic forget_count_errors();
+    count_errors = 0;
+    count_error_cycles.delete();
+    count_watch = 1'b1;
+  endtask
+
+  function automatic int errors_between(int from, int to);
+    int found = 0;
+    foreach (count_error_cycles[i])
+      if (count_error_cycles[i] >= from && count_error_cycles[i] < to)
+        found++;
+    return found;
+  endfunction
+
+  // a receive bond of a tile carries the complement of its value in the given pin cycle
+  task automatic flip_bond(int t, int index, int at);
+    @(negedge clk);
+    if (count_cycle >= at)
+      fail($sformatf("bond flip for pin cycle %0d asked for in cycle %0d", at, count_cycle));
+    while (count_cycle < at - 1)
+      @(negedge clk);
+    rx_stuck_one[t][index] = !receive_bond(t, index);
+    rx_failed[t][index] = 1'b1;
+    @(negedge clk);
+    rx_failed[t][index] = 1'b0;
+    rx_stuck_one[t][index] = 1'b0;
+  endtask
+
+  task automatic stick_bond(int t, int index, bit stuck);
+    @(negedge clk);
+    rx_failed[t][index] = stuck;
+    rx_stuck_one[t][index] = stuck;
+  endtask
+
+  // Waits for a ring_clk falling edge whose next rising edge lies at a fixed phase of clk, and gives
+  // the pin cycle of that rising edge. A read that the host starts there has its register access
+  // on the same clk edge after it every time.
+  localparam real ALIGN_FROM_NS = 0.40;
+  localparam real ALIGN_TO_NS = 0.55;
+
+  task automatic align_to_clk(output int start);
+    real ahead;
+    real phase;
+    do begin
+      @(negedge ring_clk);
+      ahead = $realtime + RING_PERIOD_NS / 2.0 - clk_edge_ns;
+      phase = ahead - clk_period_ns * $floor(ahead / clk_period_ns);
+    end while (phase < ALIGN_FROM_NS || phase > ALIGN_TO_NS);
+    start = count_cycle + int'($floor(ahead / clk_period_ns));
+  endtask
+
+  // a count read started at that phase, which flips a bond in the given pin cycle after its start
+  // (no bond for index -1)
+  task automatic aligned_count_read(int t, int group, int index, int flip, output int value,
+                                    output int start);
+    int kind;
+    align_to_clk(start);
+    fork
+      access(1'b0, t, REG_BT_COUNT + group, 0, kind, value);
+      if (index >= 0)
+        flip_bond(t, index, start + flip);
+    join
+    if (kind != RESPONSE_OK)
+      fail($sformatf("read %0d:%03x got %s", t, REG_BT_COUNT + group, kind_name(kind)));
+  endtask
+
   // resets
 
   task automatic forget_fabric_registers();
@@ -1161,8 +1277,13 @@
     int status;
     int value;
     bit done;
+    int started;
+    int saturated;
+    int first;
+    int start;
     clear_links();
     inject(1, 0, 1, 18'h00010, STUCK_ZERO);
+    inject(1, 0, 3, 18'h00201, STUCK_ONE);
     inject(1, 0, CONTROL_GROUP, 18'h200, STUCK_ONE);
     inject(0, 0, 6, 18'h20000, RANDOM);
     inject(1, 6, 2, 18'h01C00, RANDOM);
@@ -1257,6 +1378,13 @@
       link_rx_map[t] = found;
     end
 
+    // Tile 0 counted the stuck bond of group 1 in the bond test. No bond of the tile is checked
+    // now, so the group's clock gate is closed, and the read opens it to restart the count.
+    read_register(0, REG_BT_COUNT + 1, value);
+    if (value == 0)
+      fail("tile 0 group 1 counted no errors in the bond test");
+    expect_register(0, REG_BT_COUNT + 1, 0);
+
     // the host copies each die's receive map to the other's transmit map
     bring_up(tested);
     for (int t = 0; t < TILES; t++)
@@ -1264,6 +1392,12 @@
         expect_decoded_maps(t);
         expect_status(t, TX_RUN, RX_RUN);
       end
+
+    // both spares of tile 0's group 3 carry lanes, so no bond of the group is checked
+    read_register(0, REG_BT_COUNT + 3, value);
+    if (value == 0)
+      fail("tile 0 group 3 counted no errors in the bond test");
+    expect_register(0, REG_BT_COUNT + 3, 0);
     set_traffic(tested, TRAFFIC_FULL, TRAFFIC_FULL);
     repeat (100) @(posedge clk);
     measure_rates(tested, 512, 1'b0);
@@ -1272,6 +1406,8 @@
     drain(tested);
     expect_sticky(tested, 0);
     expect_clean_training(tested);
+    count_reads_during_errors();
+    expect_register(0, REG_BT_COUNT + 3, 0);
 
     // A fabric reset while the sequencer clears the flags of tile 1 answers its accesses with
     // errors. The sequencer leaves the tile and reports the error.
@@ -1293,12 +1429,105 @@
     far_tx_bond_test[1] = 1'b1;
     repeat (20) @(posedge clk);
     write_register(1, REG_CTRL, CTRL_RX_BOND_TEST);
+    started = count_cycle;
+    saturated = count_cycle + COUNT_MAX + 2000;
     repeat (100) @(posedge clk);
     expect_map_words(1, REG_BT_FLAGS, rx_failed[1]);
+
+    // The failed bond of group 4 fails in every cycle, so the count saturates and stays at
+    // 0xFFFF. A read there restarts it from the error of its own cycle, so a second read started
+    // at the same phase of clk returns the cycles between the two.
+    while (count_cycle < saturated)
+      @(posedge clk);
+    aligned_count_read(1, 4, -1, 0, value, first);
+    if (value != COUNT_MAX)
+      fail($sformatf("tile 1 group 4 count %04x after %0d cycles of errors", value, count_cycle - started));
+    repeat (40) @(posedge clk);
+    aligned_count_read(1, 4, -1, 0, value, start);
+    if (value != start - first)
+      fail($sformatf("tile 1 group 4 read %0d, %0d cycles after the read at 0xFFFF", value, start - first));
     write_register(1, REG_CTRL, 0);
     far_tx_bond_test[1] = 1'b0;
   endtask
 
+  // Bond 16 of tile 0's group 0 is a spare that carries the pattern and is checked while the
+  // link runs. Reads of the group's count restart it, so their values must sum to the errors.
+  localparam int SPARE = 16;
+
+  task automatic count_reads_during_errors();
+    bit [153:0] bonds;
+    int value;
+    int total;
+    int start;
+    int access_edge;
+    int first;
+    int second;
+    bonds = '0;
+    bonds[SPARE +: 2] = 2'b11;
+    watch_count(0, bonds);
+    read_register(0, REG_BT_COUNT, value);
+    if (value != 0)
+      fail($sformatf("tile 0 group 0 counted %0d errors on clean spares", value));
+    forget_count_errors();
+
+    // The spare stuck at 1 fails in every cycle, so the first read also shows the pin cycle of
+    // its access edge.
+    stick_bond(0, SPARE, 1'b1);
+    repeat (20) @(posedge clk);
+    aligned_count_read(0, 0, -1, 0, value, start);
+    total = value;
+    access_edge = -1;
+    if (value > 0 && value < count_error_cycles.size()
+        && count_error_cycles[value] == count_error_cycles[value - 1] + 1)
+      access_edge = count_error_cycles[value] - start;
+    else
+      fail($sformatf("tile 0 group 0 read %0d in errors of every cycle from pin cycle %0d", value,
+                     count_error_cycles.size() > 0 ? count_error_cycles[0] : -1));
+
+    // reads at random times while the errors go on
+    for (int k = 0; k < 8; k++) begin
+      repeat ($urandom_range(60)) @(posedge ring_clk);
+      read_register(0, REG_BT_COUNT, value);
+      if (value == 0)
+        fail("tile 0 group 0 read 0 with errors in every cycle");
+      total += value;
+    end
+    stick_bond(0, SPARE, 1'b0);
+    repeat (20) @(posedge clk);
+    read_register(0, REG_BT_COUNT, value);
+    total += value;
+    $display("tile 0 group 0 count reads: access edge %0d pin cycles after the request, values summing to %0d over %0d error cycles",
+             access_edge, total, count_errors);
+    if (total != count_errors)
+      fail($sformatf("tile 0 group 0 reads sum to %0d over %0d error cycles", total, count_errors));
+    if (access_edge < 8)
+      return;
+
+    // A flip gives errors in its own cycle and 6 and 7 cycles later. Placed 6 cycles before the
+    // access edge, they fall in the access cycle and the next, and 7 cycles before, in the cycle
+    // before the access and the access cycle.
+    forget_count_errors();
+    aligned_count_read(0, 0, SPARE, access_edge - 6, value, start);
+    first = start + access_edge;
+    if (errors_between(first, first + 2) != 2)
+      fail($sformatf("tile 0 group 0 errors not in the access cycle %0d and the next", first));
+    if (value != errors_between(0, first))
+      fail($sformatf("tile 0 group 0 read %0d with %0d errors before its access", value,
+                     errors_between(0, first)));
+    aligned_count_read(0, 0, SPARE, access_edge - 7, value, start);
+    second = start + access_edge;
+    if (errors_between(second - 1, second + 1) != 2)
+      fail($sformatf("tile 0 group 0 errors not in the access cycle %0d and the one before", second));
+    if (value != errors_between(first, second))
+      fail($sformatf("tile 0 group 0 read %0d, expected %0d", value, errors_between(first, second)));
+    repeat (20) @(posedge clk);
+    read_register(0, REG_BT_COUNT, value);
+    if (value != errors_between(second, count_cycle + 1))
+      fail($sformatf("tile 0 group 0 read %0d, expected %0d", value,
+                     errors_between(second, count_cycle + 1)));
+    count_watch = 1'b0;
+  endtask
+
   task automatic expect_map_words(int t, int base, map_t map);
     for (int g = 0; g <= CONTROL_GROUP; g++) begin
       expect_register(t, base + 2 * g, int'(map_word(map, g, 1'b0)));
@@ -1373,6 +1602,8 @@
     int kind;
     int value;
     int downs;
+    bit [153:0] bonds;
+    int held_count;
     power_on(100.0);
     agree_maps();
 
@@ -1388,7 +1619,9 @@
     expect_register(0, REG_RX_MAP + 16, 0);
     expect_register(0, REG_BT_FLAGS + 16, 0);
     expect_register(0, REG_BT_COUNT + 8, 0);
+    expect_register(0, REG_REVISION, REVISION);
     expect_register(7, REG_STATUS, 'h4200);
+    expect_register(7, REG_REVISION, REVISION);
     expect_register(HOP_STRIP, REG_SEQ_CTRL, 'hFF00);
     expect_register(HOP_STRIP, REG_SEQ_STATUS, 0);
     expect_register(HOP_STRIP, REG_SEQ_DWELL, 256);
@@ -1399,8 +1632,15 @@
     write_register(HOP_STRIP, REG_SEQ_CTRL, 'h5A00);
     expect_register(HOP_STRIP, REG_SEQ_CTRL, 'h5A00);
 
+    // REVISION is read-only, and the address after it is not listed
+    expect_register(2, REG_REVISION, REVISION);
+    write_register(2, REG_REVISION, 'h0003);
+    expect_register(2, REG_REVISION, REVISION);
+    expect_register(2, REG_CTRL, 0);
+    expect_refusal(1'b0, 2, 'h007, 0);
+    expect_refusal(1'b1, 2, 'h007, 'h0002);
+
     // addresses not listed
-    expect_refusal(1'b0, 2, 'h006, 0);
     expect_refusal(1'b1, 2, 'h01F, 'h1234);
     expect_refusal(1'b0, 2, 'h032, 0);
     expect_refusal(1'b0, 2, 'h052, 0);
@@ -1507,6 +1747,21 @@
     read_register(4, REG_BT_COUNT + 2, value);
     if (value == 0)
       fail("bond test count of group 2 cleared by a write to group 3");
+
+    // a known count on tile 2's group 5, for a read with the fabric clock stopped below
+    bonds = '0;
+    bonds[BONDS * 5 +: BONDS] = '1;
+    watch_count(2, bonds);
+    read_register(2, REG_BT_COUNT + 5, value);
+    if (value == 0)
+      fail("tile 2 counted no bond test errors on all-high bonds");
+    expect_register(2, REG_BT_COUNT + 5, 0);
+    forget_count_errors();
+    flip_bond(2, BONDS * 5 + 3, count_cycle + 4);
+    flip_bond(2, BONDS * 5 + 11, count_cycle + 4);
+    repeat (20) @(posedge clk);
+    count_watch = 1'b0;
+    held_count = count_errors;
     for (int t = 0; t < TILES; t++) begin
       write_register(t, REG_CTRL, 0);
       far_tx_bond_test[t] = 1'b0;
@@ -1534,6 +1789,28 @@
     expect_register(6, REG_RX_MAP, int'(map_word(tile_rx_map[6], 0, 1'b0)));
     expect_register(3, REG_CHECKSUM, int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}));
 
+    // A count read with the fabric clock stopped times out, and a second request to the tile is
+    // dropped at its node and times out too. The root's tag is then back at the first read's, so
+    // the late response of that read answers a third request, with the count as its data.
+    clock_held = 1'b1;
+    for (int k = 0; k < 2; k++) begin
+      access(1'b0, 2, REG_BT_COUNT + 5, 0, kind, value);
+      if (kind != RESPONSE_ERROR)
+        fail($sformatf("count read %0d with the fabric clock stopped got %s", k, kind_name(kind)));
+    end
+    fork
+      access(1'b0, 2, REG_STATUS, 0, kind, value);
+      begin
+        repeat (30) @(posedge ring_clk);
+        clock_held = 1'b0;
+      end
+    join
+    if (kind != RESPONSE_OK || value != held_count)
+      fail($sformatf("STATUS read after two time-outs of a count read got %s, data %04x, expected the count %04x",
+                     kind_name(kind), value, held_count));
+    expect_register(2, REG_BT_COUNT + 5, 0);
+    expect_status(2, TX_DOWN, RX_DISABLED);
+
     // The fabric clock stops in the first training cycle of tile 5, so its disable arrives late and
     // in training. The transmitter goes down before the far receiver has trained.
     far_rx_enable[5] = 1'b1;
@@ -1786,6 +2063,22 @@
     expect_refusal(1'b0, 0, 'h007, 0);
     expect_register(0, REG_STATUS, 'h4200);
 
+    // REVISION in a fabric reset gets an error response, as any access does, and is taken once
+    // STATUS has answered normally after the reset
+    fork
+      pulse_reset(RESET_FABRIC, 300.0);
+      begin
+        #(60.0);
+        expect_refusal(1'b0, 0, REG_REVISION, 0);
+      end
+    join
+    kind = RESPONSE_ERROR;
+    for (int k = 0; k < 4 && kind != RESPONSE_OK; k++)
+      access(1'b0, 0, REG_STATUS, 0, kind, value);
+    if (kind != RESPONSE_OK || value != 'h4200)
+      fail($sformatf("STATUS after a fabric reset got %s, data %04x", kind_name(kind), value));
+    expect_register(0, REG_REVISION, REVISION);
+
     // in mid-access: a probe in each ring cycle up to the first normal response, then finer
     // steps across the cycles around it
     error_high = -1;
@@ -1834,6 +2127,64 @@
       pulse_reset(RESET_FABRIC, RESET_MIN_NS);
       expect_register(0, REG_STATUS, 'h4200);
     end
+    count_read_under_ring_reset();
+  endtask
+
+  // A ring reset in each ring cycle of a count read of tile 1. The tile is in bond test, and a
+  // burst of all-high bonds from its far transmitter leaves errors in the count before each read.
+  // The read restarts the count once it has reached the registers, whether or not its response
+  // then reaches the host.
+  task automatic count_read_under_ring_reset();
+    int kind;
+    int value;
+    int after;
+    int start_ring;
+    int duration;
+    int outcome;
+    int last;
+    bit restarted;
+    string outcomes;
+    write_register(1, REG_CTRL, CTRL_RX_BOND_TEST);
+    start_ring = ring_cycle;
+    read_register(1, REG_BT_COUNT + 4, value);
+    duration = ring_cycle - start_ring;
+    last = 0;
+    restarted = 1'b0;
+    for (int offset = 3; offset <= duration + 1; offset += 2) begin
+      far_tx_bond_test[1] = 1'b0;
+      repeat (30) @(posedge clk);
+      far_tx_bond_test[1] = 1'b1;
+      repeat (40) @(posedge clk);
+      fork
+        access(1'b0, 1, REG_BT_COUNT + 4, 0, kind, value);
+        begin
+          repeat (offset) @(posedge ring_clk);
+          #($urandom_range(4999) * 0.001);
+          pulse_reset(RESET_RING, RESET_MIN_NS);
+        end
+      join
+      read_register(1, REG_BT_COUNT + 4, after);
+
+      // no response and the count kept, no response and the count restarted, or the read's own
+      // response, in that order
+      outcome = -1;
+      if (kind == RESPONSE_DROPPED)
+        outcome = after == 0 ? 1 : 0;
+      else if (kind == RESPONSE_OK && value != 0 && after == 0)
+        outcome = 2;
+      if (outcome < last)
+        fail($sformatf("ring reset at ring cycle %0d of a count read: %s, data %04x, then the count read %04x",
+                       offset, kind_name(kind), value, after));
+      else
+        last = outcome;
+      restarted |= outcome == 1;
+      outcomes = {outcomes, $sformatf("%0d", outcome)};
+    end
+    $display("count read of tile 1 under a ring reset from ring cycle 3 in steps of 2: outcomes %s", outcomes);
+    if (!restarted)
+      fail("no ring reset in a count read dropped it after the read had restarted the count");
+    write_register(1, REG_CTRL, 0);
+    far_tx_bond_test[1] = 1'b0;
   endtask
 
   task automatic run_credit_stall();
