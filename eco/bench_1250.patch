--- a/tb/lrf_strip_tb.sv
+++ b/tb/lrf_strip_tb.sv
@@ -614,20 +614,38 @@
     rx_stuck_one[t][index] = stuck;
   endtask
 
-  // Waits for a ring_clk falling edge whose next rising edge lies at a fixed phase of clk, and gives
-  // the pin cycle of that rising edge. A read that the host starts there has its register access
-  // on the same clk edge after it every time.
-  localparam real ALIGN_FROM_NS = 0.40;
-  localparam real ALIGN_TO_NS = 0.55;
+  // Waits for a ring_clk falling edge whose next rising edge lies at a fixed fraction of the clk
+  // period, and gives the pin cycle of that rising edge. A read that the host starts there has its
+  // register access on the same clk edge after it every time. The window keeps the node's request
+  // of tiles 0 and 1 at least 80 ps from a clk edge, at 800 ps and at 888.8 ps, and holds a phase
+  // whenever the ring_clk edges take three or more phases of clk.
+  localparam real ALIGN_FROM = 0.10;
+  localparam real ALIGN_TO = 0.45;
+  localparam int ALIGN_EDGES = 256;
 
   task automatic align_to_clk(output int start);
     real ahead;
     real phase;
+    int edges;
+    bit found;
+    bit phases_seen [int];
+    string line;
+    edges = 0;
     do begin
       @(negedge ring_clk);
       ahead = $realtime + RING_PERIOD_NS / 2.0 - clk_edge_ns;
       phase = ahead - clk_period_ns * $floor(ahead / clk_period_ns);
-    end while (phase < ALIGN_FROM_NS || phase > ALIGN_TO_NS);
+      phases_seen[int'($floor(1000.0 * phase + 0.5))] = 1'b1;
+      found = phase >= ALIGN_FROM * clk_period_ns && phase <= ALIGN_TO * clk_period_ns;
+      edges++;
+    end while (!found && edges < ALIGN_EDGES);
+    if (!found) begin
+      line = "";
+      foreach (phases_seen[p])
+        line = {line, $sformatf(" %0d", p)};
+      fail($sformatf("no ring_clk rising edge within %0.2f to %0.2f of the %0.4f ns clk period in %0d edges, phases seen (ps):%s",
+                     ALIGN_FROM, ALIGN_TO, clk_period_ns, edges, line));
+    end
     start = count_cycle + int'($floor(ahead / clk_period_ns));
   endtask
 
@@ -1598,6 +1616,105 @@
                      release_cycles, kind_name(kind), value));
   endtask
 
+  // training cycles that tile 5 sends, counted at its transmit bonds, and the far receiver's
+  // entries into run and returns from run to wait down
+  localparam int FIRST_RUNNING_CUT = 25;
+
+  int training_sent;
+  int training_last;
+  int far_runs;
+  int far_run_exits;
+  int far_state_before;
+
+  always @(posedge clk) begin
+    if ({bond_tx_ctrl[50 +: 10], bond_tx_data[720 +: 144]} !== {154{1'b1}})
+      training_sent <= training_sent + 1;
+    else begin
+      if (training_sent > 0)
+        training_last <= training_sent - 1;
+      training_sent <= 0;
+    end
+    if (far_rx_state[5] == RX_RUN && far_state_before != RX_RUN)
+      far_runs <= far_runs + 1;
+    if (far_rx_state[5] == RX_WAIT_DOWN && far_state_before == RX_RUN)
+      far_run_exits <= far_run_exits + 1;
+    far_state_before <= far_rx_state[5];
+  end
+
+  // The node lowers the acknowledge of the enable 3 fabric cycles after the clock runs again,
+  // raises the disable's request 2 to 3 ring_clk cycles later, and the write lands 3 to 4 fabric
+  // cycles after that (specification, Register ring). The bonds show a training cycle 0 to 2
+  // cycles after the transmitter sends it.
+  task automatic late_disable(bit through_node);
+    int kind;
+    int value;
+    int downs;
+    int runs;
+    int exits;
+    int held_after;
+    int landed;
+    int earliest;
+    int latest;
+    string how;
+    far_rx_enable[5] = 1'b1;
+    repeat (4) @(posedge clk);
+    downs = far_rx_link_downs[5];
+    runs = far_runs;
+    exits = far_run_exits;
+    fork
+      write_register(5, REG_CTRL, CTRL_TX_ENABLE);
+      begin
+        while ({bond_tx_ctrl[50 +: 10], bond_tx_data[720 +: 144]} === {154{1'b1}})
+          @(posedge clk);
+        clock_held = 1'b1;
+      end
+    join
+    @(negedge ring_clk);
+    held_after = training_sent;
+
+    // the enable's handshake ends in four fabric cycles, once the node has seen its acknowledge
+    if (through_node) begin
+      repeat (8) @(posedge ring_clk);
+      clock_held = 1'b0;
+      repeat (4) @(posedge clk);
+      clock_held = 1'b1;
+    end
+    access(1'b1, 5, REG_CTRL, 0, kind, value);
+    if (kind != RESPONSE_ERROR)
+      fail($sformatf("write with the fabric clock stopped got %s", kind_name(kind)));
+    clock_held = 1'b0;
+    repeat (100) @(posedge clk);
+    landed = training_last;
+    how = through_node ? "let through to the node" : "written with the clock stopped";
+    $display("tile 5 disable %s lands in training cycle %0d, with the clock stopped after %0d training cycles at the bonds",
+             how, landed, held_after);
+    expect_status(5, TX_DOWN, RX_DISABLED);
+    if (training_sent != 0)
+      fail("tile 5 transmit bonds not all high after the disable");
+
+    if (through_node) begin
+      if (landed >= FIRST_RUNNING_CUT)
+        fail($sformatf("tile 5 disable let through to the node landed in training cycle %0d", landed));
+      if (far_runs != runs || far_rx_link_downs[5] != downs)
+        fail("tile 5 transmitter finished its training after the disable");
+    end
+    else begin
+      earliest = held_after + 6 + int'($floor(2.0 * RING_PERIOD_NS / period_ns));
+      latest = held_after + 9 + int'($ceil(3.0 * RING_PERIOD_NS / period_ns));
+      if (landed < earliest || landed > latest)
+        fail($sformatf("tile 5 disable landed in training cycle %0d, expected %0d to %0d", landed, earliest, latest));
+      if (landed >= FIRST_RUNNING_CUT) begin
+        if (far_runs != runs + 1 || far_rx_link_downs[5] != downs + 1 || far_run_exits != exits + 1
+            || far_rx_state[5] == RX_RUN)
+          fail($sformatf("tile 5 disable after the far receiver trained: far receiver entered run %0d times, saw %0d link-downs and left run %0d times, expected once each",
+                         far_runs - runs, far_rx_link_downs[5] - downs, far_run_exits - exits));
+      end
+      else if (far_runs != runs || far_rx_link_downs[5] != downs)
+        fail("tile 5 transmitter finished its training after the disable");
+    end
+    far_rx_enable[5] = 1'b0;
+  endtask
+
   task automatic run_ring();
     int kind;
     int value;
@@ -1811,28 +1928,12 @@
     expect_register(2, REG_BT_COUNT + 5, 0);
     expect_status(2, TX_DOWN, RX_DISABLED);
 
-    // The fabric clock stops in the first training cycle of tile 5, so its disable arrives late and
-    // in training. The transmitter goes down before the far receiver has trained.
-    far_rx_enable[5] = 1'b1;
-    repeat (4) @(posedge clk);
-    downs = far_rx_link_downs[5];
-    fork
-      write_register(5, REG_CTRL, CTRL_TX_ENABLE);
-      begin
-        while ({bond_tx_ctrl[50 +: 10], bond_tx_data[720 +: 144]} === {154{1'b1}})
-          @(posedge clk);
-        clock_held = 1'b1;
-      end
-    join
-    access(1'b1, 5, REG_CTRL, 0, kind, value);
-    if (kind != RESPONSE_ERROR)
-      fail($sformatf("write with the fabric clock stopped got %s", kind_name(kind)));
-    clock_held = 1'b0;
-    repeat (100) @(posedge clk);
-    expect_status(5, TX_DOWN, RX_DISABLED);
-    if (far_rx_state[5] == RX_RUN || far_rx_link_downs[5] != downs)
-      fail("tile 5 transmitter finished its training after the disable");
-    far_rx_enable[5] = 1'b0;
+    // Tile 5's disable is written while its fabric clock is stopped in the first training cycle.
+    // Written so, it lands when the clock runs again, a number of training cycles later that
+    // follows from the clock ratio. Let through to the node first, it lands early in training at
+    // any ratio.
+    late_disable(1'b0);
+    late_disable(1'b1);
 
     // ring reset: maps untouched, first access as soon as the root is ready
     pulse_reset(RESET_RING, RESET_MIN_NS);
@@ -2093,18 +2194,25 @@
     end
     if (first == 40)
       fail("no read under a fabric reset got its normal response");
-    for (real offset = (first - 1) * RING_PERIOD_NS + 0.013; offset < (first + 3) * RING_PERIOD_NS;
-         offset += 0.41) begin
-      read_under_fabric_reset(offset, kind, value, cycle_index);
-      if (cycle_index < 0)
-        continue;
-      if (kind == RESPONSE_ERROR && cycle_index > error_high)
-        error_high = cycle_index;
-      if (kind == RESPONSE_OK) begin
-        normal_cycles.push_back(cycle_index);
-        normal_values.push_back(value);
-        if (cycle_index < normal_low)
-          normal_low = cycle_index;
+    // At 800 ps four ring cycles hold exactly 25 fabric cycles, and the probes above all started
+    // their access on one phase of clk. The ring cycles around the first normal response are
+    // probed again from the three other phases, where a node that keeps its acknowledge into the
+    // fabric reset answers a read whose acknowledge rose just before the reset, with cleared data.
+    for (int shift = 0; shift < 4; shift++) begin
+      for (real offset = (first - 1) * RING_PERIOD_NS + 0.013;
+           offset < (shift == 0 ? first + 3 : first + 1) * RING_PERIOD_NS; offset += 0.41) begin
+        repeat (shift) @(negedge ring_clk);
+        read_under_fabric_reset(offset, kind, value, cycle_index);
+        if (cycle_index < 0)
+          continue;
+        if (kind == RESPONSE_ERROR && cycle_index > error_high)
+          error_high = cycle_index;
+        if (kind == RESPONSE_OK) begin
+          normal_cycles.push_back(cycle_index);
+          normal_values.push_back(value);
+          if (cycle_index < normal_low)
+            normal_low = cycle_index;
+        end
       end
     end
 
