diff -ruN a/tb/lrf_bench_pkg.sv b/tb/lrf_bench_pkg.sv
--- a/tb/lrf_bench_pkg.sv
+++ b/tb/lrf_bench_pkg.sv
@@ -37,6 +37,7 @@
   localparam int TRAFFIC_FULL = 2;
   localparam int TRAFFIC_VIRUS = 3;
   localparam int TRAFFIC_SINGLE = 4;
+  localparam int TRAFFIC_FIXED = 5;
 
   // flits that the mesh stop sends while ready is low
   localparam int JUNK_NONE = 0;
@@ -44,6 +45,7 @@
   localparam int JUNK_NOW = 2;
 
   localparam bit [63:0] VIRUS_FLIT = 64'hFFFF_0000_FFFF_0000;
+  localparam bit [63:0] FIXED_FLIT = 64'hFFFF_FFFF_FFFF_FF00;
 
   typedef bit [MAP_BITS-1:0] map_t;
 
@@ -166,4 +168,34 @@
     return word;
   endfunction
 
+  function automatic bit [17:0] random_bonds(int width, int low, int high);
+    bit [17:0] bonds;
+    int count;
+    bonds = '0;
+    count = $urandom_range(high, low);
+    while ($countones(bonds) < count)
+      bonds[$urandom_range(width - 1)] = 1'b1;
+    return bonds;
+  endfunction
+
+  // Group 7 in fallback with its frame-valid lane on its ninth surviving bond and the others
+  // down. Group 7's bond 8 and control bond 7 fail, and an empty map steers both of them to
+  // group 7's frame-valid lane. The checksum 0x88 matches a frame-valid lane that is high in
+  // every eighth cycle.
+  function automatic map_t lone_fallback_map();
+    map_t map;
+    do begin
+      map = '0;
+      for (int g = 0; g < 7; g++)
+        map[BONDS * g +: BONDS] = random_bonds(BONDS, 11, BONDS);
+      do
+        map[BONDS * 7 +: BONDS] = random_bonds(BONDS, 3, 9);
+      while (!map[BONDS * 7 + 8]);
+      do
+        map[BONDS * CONTROL_GROUP +: CONTROL_BONDS] = 10'(random_bonds(CONTROL_BONDS, 3, CONTROL_BONDS));
+      while (!map[BONDS * CONTROL_GROUP + 7]);
+    end while (map_checksum(map) != 8'h88);
+    return map;
+  endfunction
+
 endpackage
diff -ruN a/tb/lrf_far_transmitter.sv b/tb/lrf_far_transmitter.sv
--- a/tb/lrf_far_transmitter.sv
+++ b/tb/lrf_far_transmitter.sv
@@ -157,9 +157,10 @@
       for (int n = 0; n < 2; n++) begin
         bit [63:0] flit;
         int g;
-        if ((traffic == TRAFFIC_FULL || traffic == TRAFFIC_VIRUS) && pause)
+        if ((traffic == TRAFFIC_FULL || traffic == TRAFFIC_VIRUS || traffic == TRAFFIC_FIXED) && pause)
           break;
-        if (traffic != TRAFFIC_FULL && traffic != TRAFFIC_VIRUS && source_count == 0)
+        if (traffic != TRAFFIC_FULL && traffic != TRAFFIC_VIRUS && traffic != TRAFFIC_FIXED
+            && source_count == 0)
           break;
         g = schedule[deal_index];
         if (buffer_count[g] == 2)
@@ -168,6 +169,8 @@
           flit = random_flit();
         else if (traffic == TRAFFIC_VIRUS)
           flit = flit_index[1] ? ~VIRUS_FLIT : VIRUS_FLIT;
+        else if (traffic == TRAFFIC_FIXED)
+          flit = FIXED_FLIT;
         else begin
           flit = source[source_head];
           source_head = (source_head + 1) & (SOURCE_DEPTH - 1);
diff -ruN a/tb/lrf_strip_tb.sv b/tb/lrf_strip_tb.sv
--- a/tb/lrf_strip_tb.sv
+++ b/tb/lrf_strip_tb.sv
@@ -7,7 +7,7 @@
   localparam int HOP_STRIP = 15;
   localparam real RING_PERIOD_NS = 5.0;
   localparam real RESET_MIN_NS = 30.0;
-  localparam real WATCHDOG_NS = 120000.0;
+  localparam real WATCHDOG_NS = 200000.0;
 
   // tile registers
   localparam int REG_CTRL = 'h000;
@@ -1601,6 +1601,7 @@
   task automatic run_ring();
     int kind;
     int value;
+    int status;
     int downs;
     bit [153:0] bonds;
     int held_count;
@@ -1790,8 +1791,8 @@
     expect_register(3, REG_CHECKSUM, int'({map_checksum(tile_rx_map[3]), map_checksum(tile_tx_map[3])}));
 
     // A count read with the fabric clock stopped times out, and a second request to the tile is
-    // dropped at its node and times out too. The root's tag is then back at the first read's, so
-    // the late response of that read answers a third request, with the count as its data.
+    // dropped at its node and times out too. The root's tag is then back at the first read's, but
+    // the count read's response is never sent, so a third request gets its own answer.
     clock_held = 1'b1;
     for (int k = 0; k < 2; k++) begin
       access(1'b0, 2, REG_BT_COUNT + 5, 0, kind, value);
@@ -1805,9 +1806,13 @@
         clock_held = 1'b0;
       end
     join
-    if (kind != RESPONSE_OK || value != held_count)
-      fail($sformatf("STATUS read after two time-outs of a count read got %s, data %04x, expected the count %04x",
-                     kind_name(kind), value, held_count));
+    status = TX_DOWN | RX_DISABLED << 2 | schedule_weight(tile_tx_map[2]) << 5
+           | schedule_weight(tile_rx_map[2]) << 10;
+    if (kind == RESPONSE_OK && value != status)
+      fail($sformatf("STATUS read after two time-outs of a count read got data %04x%s, expected STATUS %04x",
+                     value, value == held_count ? " (the count)" : "", status));
+    else if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
+      fail($sformatf("STATUS read after two time-outs of a count read got %s", kind_name(kind)));
     expect_register(2, REG_BT_COUNT + 5, 0);
     expect_status(2, TX_DOWN, RX_DISABLED);
 
@@ -2006,8 +2011,8 @@
   endtask
 
   // A fabric reset offset_ns after the host sends a read of tile 0's STATUS. The tile withdraws
-  // the acknowledge and clears its data on the fourth clk edge after rst_n falls, so the outcome
-  // depends only on the ring cycle of the access that this edge falls in. A cycle of -1 means
+  // the acknowledge on the fourth clk edge after rst_n falls and keeps the read data, so the
+  // outcome depends only on the ring cycle of the access that this edge falls in. A cycle of -1 means
   // that the edge lies within 50 ps of a ring_clk edge, where the order is not defined.
   task automatic read_under_fabric_reset(real offset_ns, output int kind, output int value,
                                          output int cycle_index);
@@ -2108,15 +2113,15 @@
       end
     end
 
-    // error responses end in the ring cycle before the acknowledge's sampling edge, and the
-    // data word holds the read data from the second ring cycle after it
+    // error responses end in the ring cycle before the acknowledge's sampling edge, and every
+    // normal response carries the read data
     $display("reads under a fabric reset: error responses up to ring cycle %0d, normal ones from %0d",
              error_high, normal_low);
     if (error_high + 1 != normal_low)
       fail($sformatf("reads under a fabric reset: error responses up to ring cycle %0d, normal ones from %0d",
                      error_high, normal_low));
     foreach (normal_cycles[i])
-      if (normal_values[i] != (normal_cycles[i] >= normal_low + 2 ? 'h4200 : 0))
+      if (normal_values[i] != 'h4200)
         fail($sformatf("read under a fabric reset in ring cycle %0d of the access: STATUS %04x",
                        normal_cycles[i], normal_values[i]));
 
@@ -2187,6 +2192,157 @@
     far_tx_bond_test[1] = 1'b0;
   endtask
 
+  // Tile 2 takes a CTRL write that enables its transmitter, and its fabric clock stops on the
+  // edge on which the access starts, before the register loads, or one edge earlier, with the
+  // request seen and the access not started. A ring reset alone follows, while the write is
+  // pending or after it has timed out. Sixteen ring cycles after the release the host writes a
+  // receive map word or reads REVISION, and the clock runs again either about 12 ring cycles
+  // after the node has taken that request or after its timeout. The node of tile 2 raises the
+  // request of an access on the 13th ring_clk edge after the host starts it (specification,
+  // Register ring), and the access starts on the third clk edge after that.
+  localparam int HELD_TILE = 2;
+  localparam int HELD_REQUEST_EDGE = 13;
+  localparam int HELD_RELEASE_EARLY = 24;
+  localparam int HELD_RELEASE_LATE = 300;
+
+  task automatic access_under_held_clock(int held_edges, bit old_timed_out, bit write,
+                                         int release_cycles, int word);
+    int kind;
+    int value;
+    int old_kind;
+    int old_value;
+    int status;
+    write_register(HELD_TILE, REG_CTRL, 0);
+    write_register(HELD_TILE, REG_RX_MAP + 2, 0);
+    repeat (20) @(posedge ring_clk);
+
+    // the old access, held after its second or third clk edge
+    @(negedge ring_clk);
+    fork
+      access(1'b1, HELD_TILE, REG_CTRL, CTRL_TX_ENABLE, old_kind, old_value);
+      begin
+        repeat (HELD_REQUEST_EDGE) @(posedge ring_clk);
+        repeat (held_edges) @(posedge clk);
+        clock_held = 1'b1;
+        if (!old_timed_out) begin
+          repeat (20) @(posedge ring_clk);
+          pulse_reset(RESET_RING, RESET_MIN_NS);
+        end
+      end
+    join
+    if (old_timed_out) begin
+      if (old_kind != RESPONSE_ERROR)
+        fail($sformatf("CTRL write with the fabric clock stopped got %s", kind_name(old_kind)));
+      pulse_reset(RESET_RING, RESET_MIN_NS);
+    end
+    else if (old_kind != RESPONSE_DROPPED)
+      fail($sformatf("CTRL write under a ring reset got %s", kind_name(old_kind)));
+
+    // the new access, and the clock running again
+    repeat (16) @(posedge ring_clk);
+    fork
+      access(write, HELD_TILE, write ? REG_RX_MAP + 2 : REG_REVISION, word, kind, value);
+      begin
+        repeat (release_cycles) @(posedge ring_clk);
+        clock_held = 1'b0;
+      end
+    join
+    if (release_cycles == HELD_RELEASE_EARLY) begin
+      if (kind != RESPONSE_OK)
+        fail($sformatf("%s after a ring reset with an access held, clock back before the timeout: %s",
+                       write ? "RX_MAP write" : "REVISION read", kind_name(kind)));
+      else if (!write && value != REVISION)
+        fail($sformatf("REVISION read after a ring reset with an access held: %04x", value));
+    end
+    else if (kind == RESPONSE_OK && !write && value != REVISION)
+      fail($sformatf("REVISION read after a ring reset with an access held, clock back after the timeout: %04x",
+                     value));
+    else if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
+      fail($sformatf("%s after a ring reset with an access held got %s",
+                     write ? "RX_MAP write" : "REVISION read", kind_name(kind)));
+
+    // a write that timed out lands once the clock runs again, and the tile answers normally
+    repeat (20) @(posedge ring_clk);
+    kind = RESPONSE_ERROR;
+    for (int k = 0; k < 4 && kind != RESPONSE_OK; k++)
+      access(1'b0, HELD_TILE, REG_STATUS, 0, kind, status);
+    if (kind != RESPONSE_OK)
+      fail("STATUS of tile 2 gets no normal response after the clock runs again");
+    if (write)
+      expect_register(HELD_TILE, REG_RX_MAP + 2, word);
+    else
+      expect_register(HELD_TILE, REG_REVISION, REVISION);
+
+    // an access stopped after it started lands when the clock runs, which shows that the clock
+    // stopped where intended
+    read_register(HELD_TILE, REG_CTRL, value);
+    if (held_edges == 3 && value != CTRL_TX_ENABLE)
+      fail($sformatf("CTRL %04x: the clock did not stop inside the CTRL write's register access", value));
+  endtask
+
+  task automatic ring_reset_held();
+    power_on(100.0);
+    repeat (40) @(posedge ring_clk);
+    for (int held_edges = 3; held_edges >= 2; held_edges--)
+      for (int old_timed_out = 0; old_timed_out < 2; old_timed_out++) begin
+        access_under_held_clock(held_edges, old_timed_out[0], 1'b1, HELD_RELEASE_EARLY, 'h0046);
+        access_under_held_clock(held_edges, old_timed_out[0], 1'b0, HELD_RELEASE_EARLY, 0);
+        access_under_held_clock(held_edges, old_timed_out[0], 1'b1, HELD_RELEASE_LATE, 'h0189);
+        access_under_held_clock(held_edges, old_timed_out[0], 1'b0, HELD_RELEASE_LATE, 0);
+      end
+    write_register(HELD_TILE, REG_CTRL, 0);
+    write_register(HELD_TILE, REG_RX_MAP + 2, 0);
+  endtask
+
+  // Tile 2 is in receive bond test with all-high bonds, so every count runs. With its fabric clock
+  // stopped, a count read times out and a STATUS read is dropped at the node and times out too.
+  // The clock runs again, and the host at once reads STATUS of tile 2, or the count of a tile
+  // that was never in bond test. Either gets its own register's value or an error response.
+  task automatic two_timeouts();
+    int kind;
+    int value;
+    int status;
+    power_on(100.0);
+    write_register(2, REG_CTRL, CTRL_RX_BOND_TEST);
+    repeat (100) @(posedge clk);
+    status = TX_DOWN | RX_BOND_TEST << 2 | schedule_weight(tile_tx_map[2]) << 5
+           | schedule_weight(tile_rx_map[2]) << 10;
+    for (int round = 0; round < 4; round++) begin
+      int tile;
+      int address;
+      int expected;
+      tile = round % 2 == 0 ? 2 : 3 + round / 2;
+      address = tile == 2 ? REG_STATUS : REG_BT_COUNT + 5;
+      expected = tile == 2 ? status : 0;
+      clock_held = 1'b1;
+      access(1'b0, 2, REG_BT_COUNT + 5, 0, kind, value);
+      if (kind != RESPONSE_ERROR)
+        fail($sformatf("count read with the fabric clock stopped got %s", kind_name(kind)));
+      access(1'b0, 2, REG_STATUS, 0, kind, value);
+      if (kind != RESPONSE_ERROR)
+        fail($sformatf("STATUS read to a node holding an access got %s", kind_name(kind)));
+      clock_held = 1'b0;
+      access(1'b0, tile, address, 0, kind, value);
+      $display("read %0d:%03x after two time-outs of tile 2: %s, data %04x", tile, address,
+               kind_name(kind), value);
+      if (kind == RESPONSE_OK && value != expected)
+        fail($sformatf("read %0d:%03x after two time-outs of tile 2 got data %04x, expected %04x",
+                       tile, address, value, expected));
+      else if (kind != RESPONSE_OK && kind != RESPONSE_ERROR)
+        fail($sformatf("read %0d:%03x after two time-outs of tile 2 got %s", tile, address,
+                       kind_name(kind)));
+
+      // STATUS answers normally again before the next round
+      kind = RESPONSE_ERROR;
+      for (int k = 0; k < 4 && kind != RESPONSE_OK; k++)
+        access(1'b0, 2, REG_STATUS, 0, kind, value);
+      if (kind != RESPONSE_OK || value != status)
+        fail($sformatf("STATUS of tile 2 after the clock runs again got %s, data %04x",
+                       kind_name(kind), value));
+    end
+    write_register(2, REG_CTRL, 0);
+  endtask
+
   task automatic run_credit_stall();
     bit [7:0] stalled;
     int falls [TILES];
@@ -2238,6 +2394,321 @@
     expect_clean_training(ALL_TILES);
   endtask
 
+  // receivers enabled under running far transmitters
+
+  task automatic write_map_words(int t, map_t map);
+    for (int word = 0; word < 2 * (GROUPS + 1); word++)
+      write_register(t, REG_RX_MAP + word, int'(map_word(map, word / 2, word[0])));
+    tile_rx_map[t] = map;
+  endtask
+
+  task automatic expect_wait_down(int t, string when);
+    int value;
+    read_register(t, REG_STATUS, value);
+    if (value[4:2] != 3'(RX_WAIT_DOWN))
+      fail($sformatf("tile %0d receive state %0d %s, expected wait down", t, value[4:2], when));
+    read_register(t, REG_STICKY, value);
+    if (value != 0)
+      fail($sformatf("tile %0d STICKY %04x %s, expected 0", t, value, when));
+  endtask
+
+  task automatic enable_under_traffic();
+    int received [TILES];
+    clear_links();
+    for (int t = 0; t < TILES; t++) begin
+      map_t map;
+      map = lone_fallback_map();
+      for (int g = 0; g <= CONTROL_GROUP; g++)
+        inject(1, t, g, 18'(map >> (BONDS * g)) & (g == CONTROL_GROUP ? 18'h3FF : 18'h3FFFF), STUCK_ONE);
+    end
+    agree_maps();
+    power_on(100.0);
+    bring_up(ALL_TILES);
+    set_traffic(ALL_TILES, TRAFFIC_IDLE, TRAFFIC_FIXED);
+    repeat (100) @(posedge clk);
+
+    // Fabric reset of this die alone. The far transmitters keep sending through it and the
+    // enables, and pause only while the maps are written, to keep the receive scoreboards short.
+    #($urandom_range(887) * 0.001);
+    pulse_reset(RESET_FABRIC, RESET_MIN_NS);
+    repeat (40) @(posedge clk);
+    set_traffic(ALL_TILES, TRAFFIC_IDLE, TRAFFIC_IDLE);
+    for (int t = 0; t < TILES; t++)
+      write_map_words(t, link_rx_map[t]);
+    set_traffic(ALL_TILES, TRAFFIC_IDLE, TRAFFIC_FIXED);
+    repeat (40) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      received[t] = rx_delivered[t];
+    for (int t = 0; t < TILES; t++)
+      write_register(t, REG_CTRL, CTRL_RX_ENABLE);
+    repeat (200) @(posedge clk);
+    for (int t = 0; t < TILES; t++) begin
+      expect_wait_down(t, "after an enable under a running transmitter");
+      if (rx_delivered[t] != received[t])
+        fail($sformatf("tile %0d delivered %0d flits from a transmitter that did not retrain",
+                       t, rx_delivered[t] - received[t]));
+    end
+
+    // the far transmitters restart, and the receivers join them
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b0;
+    repeat (20) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b1;
+    repeat (200) @(posedge clk);
+    for (int t = 0; t < TILES; t++) begin
+      expect_status(t, TX_DOWN, RX_RUN);
+      expect_register(t, REG_STICKY, 0);
+      if (rx_delivered[t] == received[t])
+        fail($sformatf("tile %0d delivered nothing after the far transmitter trained", t));
+    end
+  endtask
+
+  task automatic idle_enable();
+    clear_links();
+    // control bond 0 stuck high, which a receiver steered by an empty map takes as a frame-valid lane
+    for (int t = 0; t < TILES; t++)
+      inject(1, t, CONTROL_GROUP, 18'h00001, STUCK_ONE);
+    agree_maps();
+    power_on(100.0);
+    bring_up(ALL_TILES);
+    set_traffic(ALL_TILES, TRAFFIC_IDLE, TRAFFIC_IDLE);
+    repeat (100) @(posedge clk);
+
+    // first enable after a fabric reset
+    pulse_reset(RESET_FABRIC, RESET_MIN_NS);
+    for (int t = 0; t < TILES; t++) begin
+      write_map(t, 1'b1, link_rx_map[t]);
+      write_register(t, REG_CTRL, CTRL_RX_ENABLE);
+    end
+    repeat (100) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      expect_wait_down(t, "on an idle link after the first enable following a fabric reset");
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b0;
+    repeat (20) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b1;
+    repeat (100) @(posedge clk);
+    for (int t = 0; t < TILES; t++) begin
+      expect_status(t, TX_DOWN, RX_RUN);
+      expect_register(t, REG_STICKY, 0);
+    end
+
+    // disabled while the far transmitter is down, enabled after it has trained
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b0;
+    repeat (40) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      write_register(t, REG_CTRL, 0);
+    for (int t = 0; t < TILES; t++)
+      write_register(t, REG_STICKY, STICKY_LINK_DOWN);
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b1;
+    repeat (100) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      write_register(t, REG_CTRL, CTRL_RX_ENABLE);
+    repeat (100) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      expect_wait_down(t, "on an idle link after a disable under a down transmitter and an enable after it trained");
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b0;
+    repeat (20) @(posedge clk);
+    for (int t = 0; t < TILES; t++)
+      far_tx_enable[t] = 1'b1;
+    repeat (100) @(posedge clk);
+    for (int t = 0; t < TILES; t++) begin
+      expect_status(t, TX_DOWN, RX_RUN);
+      expect_register(t, REG_STICKY, 0);
+    end
+  endtask
+
+  // Ready edges against lone flits. The spine register delays flits and ready by one cycle each,
+  // so a flit on the pins in cycle c reaches the tile in c + 1, and the tile's ready of cycle c is
+  // on the pins in c + 1. A flit that reaches the tile k cycles after its ready edge is therefore
+  // on the pins k - 2 cycles after the pins' ready edge.
+  int edge_tile;
+  bit edge_watch;
+  bit [1:0] edge_valid [int];
+  bit edge_ready [int];
+
+  always @(negedge clk)
+    if (edge_watch) begin
+      edge_valid[count_cycle] = flit_tx_valid[2 * edge_tile +: 2];
+      edge_ready[count_cycle] = flit_tx_ready[edge_tile] === 1'b1;
+    end
+
+  // Writes CTRL so that ready falls (rise 0) or rises (rise 1), from a fixed phase of clk, and puts
+  // a flit or a pair (flits 1 or 2) on the pins lead cycles after the start of the write. A credited
+  // flit goes with a fall, a pair without credit with a rise. Gives the pin cycles of the start, of
+  // the first flit and of the ready edge, -1 where there is none.
+  task automatic edge_trial(bit rise, int lead, int flits, output int start, output int flit_cycle,
+                            output int edge_cycle);
+    int t;
+    t = edge_tile;
+    edge_valid.delete();
+    edge_ready.delete();
+    edge_watch = 1'b1;
+    align_to_clk(start);
+    fork
+      write_register(t, REG_CTRL, rise ? CTRL_TX_ENABLE | CTRL_RX_ENABLE : CTRL_RX_ENABLE);
+      if (flits > 0) begin
+        @(negedge clk);
+        if (count_cycle >= start + lead)
+          fail($sformatf("flit for pin cycle %0d asked for in cycle %0d", start + lead, count_cycle));
+        while (count_cycle < start + lead - 1)
+          @(negedge clk);
+        if (rise)
+          stop_junk[t] = JUNK_NOW;
+        else if (flits == 2)
+          stop_traffic[t] = TRAFFIC_FULL;
+        else
+          stop_send_one[t] = 1'b1;
+        @(negedge clk);
+        stop_junk[t] = JUNK_NONE;
+        stop_traffic[t] = TRAFFIC_SINGLE;
+        stop_send_one[t] = 1'b0;
+      end
+    join
+    edge_cycle = -1;
+    for (int i = 0; i < 400 && edge_cycle < 0; i++) begin
+      @(negedge clk);
+      foreach (edge_ready[n])
+        if (edge_cycle < 0 && edge_ready.exists(n - 1) && edge_ready[n] == rise && edge_ready[n - 1] != rise)
+          edge_cycle = n;
+    end
+    repeat (4) @(negedge clk);
+    flit_cycle = -1;
+    foreach (edge_valid[n])
+      if (flit_cycle < 0 && edge_valid[n] != 2'b00)
+        flit_cycle = n;
+    edge_watch = 1'b0;
+    if (edge_cycle < 0)
+      fail($sformatf("tile %0d ready did not %s after the CTRL write", t, rise ? "rise" : "fall"));
+  endtask
+
+  function automatic string tile_cycle(int k);
+    return k == 0 ? "R" : $sformatf("R%s%0d", k < 0 ? "-" : "+", k < 0 ? -k : k);
+  endfunction
+
+  task automatic ready_edges();
+    int t;
+    int start;
+    int flit_cycle;
+    int fall;
+    int rise;
+    int fall_lead;
+    int rise_lead;
+    int wanted [6];
+    int pairs [6];
+    bit reached [6];
+    t = 6;
+    edge_tile = t;
+    power_on(100.0);
+    bring_up(8'h40);
+    stop_traffic[t] = TRAFFIC_SINGLE;
+
+    // ready edges without a flit give their pin cycles against the start of the write
+    edge_trial(1'b0, 0, 0, start, flit_cycle, fall);
+    fall_lead = fall - start;
+    repeat (20) @(posedge clk);
+    edge_trial(1'b1, 0, 0, start, flit_cycle, rise);
+    rise_lead = rise - start;
+    wait_links(8'h40);
+    expect_register(t, REG_STICKY, 0);
+
+    // tile cycles against the fall of ready (R + k): credited single flits in R - 2, R - 1 and R,
+    // pairs in R - 1 and R; then an uncredited pair in the cycle before ready rises
+    wanted = '{-2, -1, 0, -1, 0, -1};
+    pairs = '{1, 1, 1, 2, 2, 2};
+    for (int i = 0; i < 6; i++) begin
+      bit rising;
+      rising = i == 5;
+      for (int attempt = 0; attempt < 3 && !reached[i]; attempt++) begin
+        int k;
+        int sticky;
+        int edge_cycle;
+        if (rising) begin
+          edge_trial(1'b0, 0, 0, start, flit_cycle, edge_cycle);
+          repeat (20) @(posedge clk);
+        end
+        else if (stop_credits[t] < pairs[i])
+          fail($sformatf("tile %0d stop holds %0d credits before a trial", t, stop_credits[t]));
+        edge_trial(rising, (rising ? rise_lead : fall_lead) + wanted[i] - 2, pairs[i], start, flit_cycle,
+                   edge_cycle);
+        if (flit_cycle < 0) begin
+          fail($sformatf("tile %0d stop sent no flit near the %s of ready", t, rising ? "rise" : "fall"));
+          break;
+        end
+        k = flit_cycle - edge_cycle + 2;
+        reached[i] = k == wanted[i];
+        if (rising)
+          rise_lead += wanted[i] - k;
+        else
+          fall_lead += wanted[i] - k;
+        read_register(t, REG_STICKY, sticky);
+        $display("tile %0d %s of ready in tile cycle R, %0d flit(s) in %s: STICKY %04x", t,
+                 rising ? "rise" : "fall", pairs[i], tile_cycle(k), sticky);
+        if (rising && k >= 0)
+          fail($sformatf("tile %0d uncredited flit reached the tile in %s, not R-1", t, tile_cycle(k)));
+        else if ((rising || k >= 0) && sticky != STICKY_TX_DROP)
+          fail($sformatf("tile %0d STICKY %04x after a flit in tile cycle %s of a %s of ready, expected tx_drop alone",
+                         t, sticky, tile_cycle(k), rising ? "rise" : "fall"));
+        else if (!rising && k < 0 && sticky != 0)
+          fail($sformatf("tile %0d STICKY %04x after a flit in tile cycle %s of a fall of ready, while ready was high",
+                         t, sticky, tile_cycle(k)));
+        if (sticky != 0)
+          write_register(t, REG_STICKY, sticky);
+        if (!rising)
+          edge_trial(1'b1, 0, 0, start, flit_cycle, edge_cycle);
+        wait_links(8'h40);
+      end
+      if (!reached[i])
+        fail($sformatf("tile %0d no flit reached the tile in cycle %s of a %s of ready", t,
+                       tile_cycle(wanted[i]), rising ? "rise" : "fall"));
+    end
+
+    // traffic after the trials, so that every flit was delivered or fell to a later epoch
+    stop_traffic[t] = TRAFFIC_RANDOM;
+    far_traffic[t] = TRAFFIC_RANDOM;
+    repeat (300) @(posedge clk);
+    drain(8'h40);
+    expect_sticky(8'h40, 0);
+    expect_clean_training(8'h40);
+  endtask
+
+  // Far die and mesh stops back to their start-up state and the links cleared, for a case that
+  // follows another in the same run. Traffic stops first and the flits in flight land before the
+  // far transmitters go down. The case then resets the strip itself.
+  task automatic restart_bench();
+    for (int t = 0; t < TILES; t++) begin
+      stop_traffic[t] = TRAFFIC_IDLE;
+      stop_withhold[t] = 1'b0;
+      stop_lone_upper[t] = 1'b0;
+      stop_junk[t] = JUNK_NONE;
+      stop_send_one[t] = 1'b0;
+      far_traffic[t] = TRAFFIC_IDLE;
+      far_send_one[t] = 1'b0;
+    end
+    far_pause_random = 1'b0;
+    clock_held = 1'b0;
+    repeat (100) @(posedge clk);
+
+    for (int t = 0; t < TILES; t++) begin
+      far_tx_enable[t] = 1'b0;
+      far_tx_bond_test[t] = 1'b0;
+      far_rx_enable[t] = 1'b0;
+      far_rx_bond_test[t] = 1'b0;
+      far_tx_map[t] = '0;
+      far_rx_map[t] = '0;
+    end
+    test_mode = 1'b0;
+    clear_links();
+    agree_maps();
+    forget_fabric_registers();
+    repeat (20) @(posedge clk);
+  endtask
+
   initial begin
     #(WATCHDOG_NS);
     fail("watchdog: the run did not finish");
@@ -2258,10 +2729,28 @@
       "ctrl_loss": run_ctrl_loss();
       "skew": run_skew();
       "bond_test": run_bond_test();
-      "ring": run_ring();
-      "resets": run_resets();
-      "ring_reset": run_ring_reset();
-      "credit_stall": run_credit_stall();
+      "ring": begin
+        run_ring();
+        restart_bench();
+        two_timeouts();
+      end
+      "resets": begin
+        run_resets();
+        restart_bench();
+        enable_under_traffic();
+        restart_bench();
+        idle_enable();
+      end
+      "ring_reset": begin
+        run_ring_reset();
+        restart_bench();
+        ring_reset_held();
+      end
+      "credit_stall": begin
+        run_credit_stall();
+        restart_bench();
+        ready_edges();
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish();
diff -ruN a/tb/lrf_tile_link_tb.sv b/tb/lrf_tile_link_tb.sv
--- a/tb/lrf_tile_link_tb.sv
+++ b/tb/lrf_tile_link_tb.sv
@@ -0,0 +1,478 @@
+`timescale 1ns/1ps
+module lrf_tile_link_tb;
+  import lrf_bench_pkg::*;
+
+  parameter int DESKEW_DEPTH = 4;
+
+  localparam int LIMIT = 4 * DESKEW_DEPTH - 6;
+  localparam real RING_PERIOD_NS = 5.0;
+  localparam real RESET_MIN_NS = 30.0;
+  localparam real WATCHDOG_NS = 200000.0;
+
+  localparam int REG_CTRL = 'h000;
+  localparam int REG_STATUS = 'h001;
+  localparam int REG_STICKY = 'h002;
+  localparam int REG_RX_MAP = 'h040;
+  localparam int CTRL_RX_ENABLE = 2;
+  localparam int STICKY_LINK_DOWN = 1;
+  localparam int STICKY_ALL = 'h1F;
+  localparam int RESPONSE_OK = 2;
+
+  // bond sources
+  localparam int SOURCE_MODEL = 0;
+  localparam int SOURCE_SKEWED = 1;
+
+  string test_name;
+  real period_ns;
+  logic clk;
+  logic ring_clk;
+  logic rst_n;
+  logic ring_rst_n;
+  bit checking;
+  int error_count;
+  int cycle;
+
+  // tile ports
+  logic [143:0] bond_tx_data;
+  logic [9:0] bond_tx_ctrl;
+  logic [153:0] receive_bonds;
+  logic [1:0] flit_tx_credit;
+  logic flit_tx_ready;
+  logic [1:0] flit_rx_valid;
+  logic [127:0] flit_rx_data;
+  logic [7:0] scan_out;
+
+  // ring
+  logic root_valid;
+  logic [15:0] root_data;
+  logic node_valid;
+  logic [15:0] node_data;
+  logic host_in_valid;
+  logic [15:0] host_in_data;
+  logic host_in_ready;
+  logic host_out_valid;
+  logic [15:0] host_out_data;
+  logic [2:0] ring_reset_stages;
+  int host_errors;
+
+  lrf_tile #(
+    .DESKEW_DEPTH(DESKEW_DEPTH)
+  ) dut (
+    .clk,
+    .ring_clk,
+    .rst_n,
+    .ring_rst_n,
+    .bond_tx_data,
+    .bond_tx_ctrl,
+    .bond_rx_data(receive_bonds[143:0]),
+    .bond_rx_ctrl(receive_bonds[153:144]),
+    .flit_tx_valid(2'b00),
+    .flit_tx_data('0),
+    .flit_tx_credit,
+    .flit_tx_ready,
+    .flit_rx_valid,
+    .flit_rx_data,
+    .ring_in_valid(root_valid),
+    .ring_in_data(root_data),
+    .ring_out_valid(node_valid),
+    .ring_out_data(node_data),
+    .scan_in(8'b0),
+    .scan_out,
+    .scan_en(1'b0),
+    .test_mode(1'b0)
+  );
+
+  always @(posedge ring_clk)
+    ring_reset_stages <= {ring_reset_stages[1:0], !ring_rst_n};
+
+  lrf_ring_root u_root (
+    .ring_clk,
+    .ring_rst(ring_reset_stages[2]),
+    .host_in_valid,
+    .host_in_data,
+    .host_in_ready,
+    .host_out_valid,
+    .host_out_data,
+    .ring_out_valid(root_valid),
+    .ring_out_data(root_data),
+    .ring_in_valid(node_valid),
+    .ring_in_data(node_data),
+    .seq_req(1'b0),
+    .seq_write(1'b0),
+    .seq_hop(4'd0),
+    .seq_addr(9'd0),
+    .seq_wdata(16'd0),
+    .seq_done(),
+    .seq_rdata(),
+    .seq_error(),
+    .seq_start(),
+    .seq_mask(),
+    .seq_dwell(),
+    .seq_busy(1'b0),
+    .seq_finished(1'b0),
+    .seq_failed(1'b0)
+  );
+
+  lrf_ring_host u_host (
+    .ring_clk,
+    .ring_rst_n,
+    .checking,
+    .in_valid(host_in_valid),
+    .in_data(host_in_data),
+    .in_ready(host_in_ready),
+    .out_valid(host_out_valid),
+    .out_data(host_out_data),
+    .errors(host_errors)
+  );
+
+  // far transmitter model and its bond channel
+  map_t far_map;
+  bit far_enable;
+  int far_traffic;
+  bit [153:0] far_bonds;
+  int far_state;
+  bit [153:0] channel_failed;
+  bit [153:0] channel_stuck_one;
+  bit [153:0] channel_random;
+  bit [153:0] model_bonds;
+  int source;
+
+  lrf_far_transmitter u_far_transmitter (
+    .clk,
+    .map(far_map),
+    .enable(far_enable),
+    .bond_test(1'b0),
+    .traffic(far_traffic),
+    .offer_percent(0),
+    .pause(1'b0),
+    .send_one(1'b0),
+    .bonds(far_bonds),
+    .state(far_state),
+    .push_valid(),
+    .push_data(),
+    .epoch(),
+    .dealt()
+  );
+
+  lrf_bond_channel u_channel (
+    .clk,
+    .bonds_in(far_bonds),
+    .skew('0),
+    .failed(channel_failed),
+    .stuck_one(channel_stuck_one),
+    .random(channel_random),
+    .bonds_out(model_bonds)
+  );
+
+  // Far end of the link-down cases, for the healthy map, with the data bonds and the control
+  // bonds each delayed by their own number of cycles.
+  localparam int DRIVE_DOWN = 0;
+  localparam int DRIVE_TRAIN = 1;
+  localparam int DRIVE_RUN = 2;
+  localparam int HISTORY = 16;
+  localparam int FLIT_GAP = 6;
+
+  int drive_state;
+  int drive_cycle;
+  int down_left;
+  bit hold_down;
+  int data_lag;
+  int control_lag;
+  int schedule_index;
+  int flit_wait;
+  int drive_epoch;
+  bit [63:0] flit_data [GROUPS];
+  int beat [GROUPS];
+  bit [153:0] sent [HISTORY];
+  bit [1:0] push_valid;
+  bit [127:0] push_data;
+  bit [153:0] skewed_bonds;
+
+  task automatic link_down_for(int cycles);
+    @(negedge clk);
+    down_left = cycles;
+    hold_down = 1'b0;
+    drive_state = DRIVE_DOWN;
+    drive_epoch++;
+  endtask
+
+  always @(posedge clk) begin
+    bit [153:0] out;
+    out = {$urandom, $urandom, $urandom, $urandom, $urandom};
+    push_valid <= 2'b00;
+    push_data <= '0;
+    if (drive_state == DRIVE_DOWN) begin
+      out = '1;
+      for (int g = 0; g < GROUPS; g++)
+        beat[g] = -1;
+      if (down_left > 0)
+        down_left--;
+      if (down_left == 0 && !hold_down) begin
+        drive_state = DRIVE_TRAIN;
+        drive_cycle = 0;
+      end
+    end
+    else if (drive_state == DRIVE_TRAIN) begin
+      for (int g = 0; g < GROUPS; g++) begin
+        bit fv;
+        out[BONDS * g +: 16] = drive_cycle == TRAIN_MARKER ? 16'hFFFF : 16'h0000;
+        fv = drive_cycle == TRAIN_MARKER;
+        if (drive_cycle >= 10 && drive_cycle <= 24 && drive_cycle % 2 == 0)
+          fv = map_checksum('0) >> ((drive_cycle - 10) / 2);
+        out[BONDS * CONTROL_GROUP + g] = fv;
+      end
+      drive_cycle++;
+      if (drive_cycle == TRAIN_CYCLES) begin
+        drive_state = DRIVE_RUN;
+        schedule_index = 0;
+        flit_wait = 0;
+      end
+    end
+    else begin
+      if (flit_wait == 0 && beat[schedule_index % GROUPS] < 0) begin
+        flit_data[schedule_index % GROUPS] = {$urandom, $urandom};
+        beat[schedule_index % GROUPS] = 0;
+        push_valid <= 2'b01;
+        push_data <= {64'b0, flit_data[schedule_index % GROUPS]};
+        schedule_index = (schedule_index + 1) % 16;
+        flit_wait = FLIT_GAP;
+      end
+      else if (flit_wait > 0)
+        flit_wait--;
+      for (int g = 0; g < GROUPS; g++) begin
+        out[BONDS * g +: 16] = beat[g] >= 0 ? flit_data[g][16 * beat[g] +: 16] : 16'h0000;
+        out[BONDS * CONTROL_GROUP + g] = beat[g] == 0;
+        if (beat[g] >= 0)
+          beat[g] = beat[g] == 3 ? -1 : beat[g] + 1;
+      end
+    end
+    for (int h = HISTORY - 1; h > 0; h--)
+      sent[h] <= sent[h - 1];
+    sent[0] <= out;
+  end
+
+  always_comb begin
+    skewed_bonds[143:0] = sent[data_lag][143:0];
+    skewed_bonds[153:144] = sent[control_lag][153:144];
+  end
+
+  assign receive_bonds = source == SOURCE_MODEL ? model_bonds : skewed_bonds;
+
+  int received;
+  int received_lost;
+  int board_errors;
+
+  lrf_flit_scoreboard u_board (
+    .clk,
+    .tile(0),
+    .receive(1'b1),
+    .checking(checking && source == SOURCE_SKEWED),
+    .push_valid,
+    .push_data,
+    .push_epoch(drive_epoch),
+    .pop_valid(flit_rx_valid),
+    .pop_data(flit_rx_data),
+    .pop_lag(1),
+    .final_check(1'b0),
+    .pushed(),
+    .delivered(received),
+    .lost(received_lost),
+    .pending(),
+    .latency_min(),
+    .latency_max(),
+    .errors(board_errors)
+  );
+
+  // flits of the fixed traffic
+  int fixed_delivered;
+
+  always @(posedge clk)
+    if (checking && source == SOURCE_MODEL)
+      for (int n = 0; n < 2; n++)
+        if (flit_rx_valid[n] === 1'b1) begin
+          fixed_delivered++;
+          if (flit_rx_data[64 * n +: 64] !== FIXED_FLIT)
+            fail($sformatf("delivered flit %016h, which the far transmitter never sent", flit_rx_data[64 * n +: 64]));
+        end
+
+  // clocks
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.8888;
+    clk = 1'b0;
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  initial begin
+    ring_clk = 1'b0;
+    #1.7;
+    forever begin
+      #(RING_PERIOD_NS / 2.0);
+      ring_clk = ~ring_clk;
+    end
+  end
+
+  always @(posedge clk)
+    cycle++;
+
+  task automatic fail(string message);
+    error_count++;
+    if (error_count <= 20)
+      $display("BENCH FAIL %0t %s", $time, message);
+  endtask
+
+  // ring access
+  task automatic write_register(int address, int value);
+    int kind;
+    int data;
+    u_host.access(0, 0, address, value, kind, data);
+    if (kind != RESPONSE_OK)
+      fail($sformatf("write %03x = %04x got response kind %0d", address, value, kind));
+  endtask
+
+  task automatic read_register(int address, output int value);
+    int kind;
+    u_host.access(1, 0, address, 0, kind, value);
+    if (kind != RESPONSE_OK)
+      fail($sformatf("read %03x got response kind %0d", address, kind));
+  endtask
+
+  task automatic expect_receiver(int state, int sticky, string when);
+    int value;
+    read_register(REG_STATUS, value);
+    if (value[4:2] != 3'(state))
+      fail($sformatf("receive state %0d %s, expected %0d", value[4:2], when, state));
+    if (sticky < 0)
+      return;
+    read_register(REG_STICKY, value);
+    if (value != sticky)
+      fail($sformatf("STICKY %04x %s, expected %04x", value, when, sticky));
+  endtask
+
+  task automatic write_map_words(map_t map);
+    for (int word = 0; word < 2 * (GROUPS + 1); word++)
+      write_register(REG_RX_MAP + word, int'(map_word(map, word / 2, word[0])));
+  endtask
+
+  task automatic power_on();
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    #100.0;
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    repeat (20) @(posedge clk);
+    checking = 1'b1;
+  endtask
+
+  // A running receiver meets an exact link-down with its data bonds or its frame-valid lanes
+  // late, at every lag up to the limit, and must train again.
+  task automatic run_relink();
+    int cases;
+    source = SOURCE_SKEWED;
+    hold_down = 1'b1;
+    drive_state = DRIVE_DOWN;
+    power_on();
+    write_register(REG_CTRL, CTRL_RX_ENABLE);
+    for (int lag = -LIMIT; lag <= LIMIT; lag++)
+      for (int length = DOWN_CYCLES_MIN; length <= DOWN_CYCLES_MIN + 1; length++) begin
+        string name;
+        name = $sformatf("at a lag of %0d cycles on the %s after a %0d-cycle link-down",
+                         lag < 0 ? -lag : lag, lag < 0 ? "frame-valid lanes" : "data bonds", length);
+
+        // long link-down, in which the lags change
+        @(negedge clk);
+        hold_down = 1'b1;
+        drive_state = DRIVE_DOWN;
+        drive_epoch++;
+        repeat (HISTORY + 4) @(posedge clk);
+        @(negedge clk);
+        data_lag = lag > 0 ? lag : 0;
+        control_lag = lag < 0 ? -lag : 0;
+        hold_down = 1'b0;
+        repeat (200) @(posedge clk);
+        expect_receiver(RX_RUN, -1, $sformatf("after a long link-down, for the cases %s", name));
+        write_register(REG_STICKY, STICKY_ALL);
+
+        // traffic, then the exact link-down and training
+        repeat (100) @(posedge clk);
+        link_down_for(length);
+        repeat (200) @(posedge clk);
+        expect_receiver(RX_RUN, STICKY_LINK_DOWN, name);
+        cases++;
+      end
+    $display("%0d link-down cases, %0d flits delivered", cases, received);
+  endtask
+
+  task automatic run_enable();
+    map_t map;
+    source = SOURCE_MODEL;
+    hold_down = 1'b1;
+    map = lone_fallback_map();
+    channel_failed = map;
+    channel_stuck_one = map & {5{$urandom}};
+    channel_random = '0;
+    far_map = map;
+    far_traffic = TRAFFIC_FIXED;
+    power_on();
+    write_map_words(map);
+    write_register(REG_CTRL, CTRL_RX_ENABLE);
+    far_enable = 1'b1;
+    repeat (200) @(posedge clk);
+    expect_receiver(RX_RUN, 0, "after the first training");
+
+    // fabric reset of the tile alone, the far transmitter keeps sending
+    for (int trial = 0; trial < 32; trial++) begin
+      int earlier;
+      string when;
+      #($urandom_range(8888) * 0.001);
+      rst_n = 1'b0;
+      #(RESET_MIN_NS);
+      rst_n = 1'b1;
+      earlier = fixed_delivered;
+      write_map_words(map);
+      write_register(REG_CTRL, CTRL_RX_ENABLE);
+      repeat (150) @(posedge clk);
+      when = $sformatf("after an enable under a running transmitter (trial %0d)", trial);
+      expect_receiver(RX_WAIT_DOWN, 0, when);
+      if (fixed_delivered != earlier)
+        fail($sformatf("%0d flits delivered %s", fixed_delivered - earlier, when));
+    end
+
+    // the far transmitter restarts, and the receiver joins it
+    far_enable = 1'b0;
+    repeat (20) @(posedge clk);
+    far_enable = 1'b1;
+    repeat (200) @(posedge clk);
+    expect_receiver(RX_RUN, 0, "after the far transmitter trained again");
+    if (fixed_delivered == 0)
+      fail("no flit delivered after the far transmitter trained again");
+  endtask
+
+  initial begin
+    #(WATCHDOG_NS);
+    fail("watchdog: the run did not finish");
+    $display("BENCH FAIL watchdog");
+    $finish;
+  end
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "relink";
+    $display("deskew depth %0d, skew limit %0d", DESKEW_DEPTH, LIMIT);
+    case (test_name)
+      "relink": run_relink();
+      "enable": run_enable();
+      default: fail($sformatf("no run named %s", test_name));
+    endcase
+    repeat (3) @(posedge clk);
+    if (error_count + host_errors + board_errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors", error_count + host_errors + board_errors);
+    $finish;
+  end
+
+endmodule
