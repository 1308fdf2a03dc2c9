diff -ruN a/tb/lrf_strip_tb.sv b/tb/lrf_strip_tb.sv
--- a/tb/lrf_strip_tb.sv
+++ b/tb/lrf_strip_tb.sv
@@ -3006,6 +3006,129 @@
     far_tx_bond_test[CUT_TILE] = 1'b0;
   endtask
 
+  // The same tile and group, with the CTRL write held with the fabric clock stopped one clk edge
+  // after its request rose, so that only the first stage of the clk side's request synchronizer
+  // holds it, and a ring reset alone follows while the write is pending. Sixteen ring cycles after
+  // the release the host makes one access to the tile, and the clock runs again FIRST_STAGE_DELAYS
+  // after a ring_clk edge of that access. With the clock still stopped, the node raises the
+  // access's request on edge FIRST_STAGE_REQUEST_EDGE after the host starts it, and the delays of
+  // 3.25, 3.5 and 3.75 ns after the edge before put the clock's first edge 1.75, 1.5 and 1.25 ns
+  // ahead of that request. A BT_COUNT read runs with the clock back after each of the edges
+  // FIRST_STAGE_FIRST to FIRST_STAGE_LAST, and a REVISION read and an RX_MAP write after the edge
+  // before the request's alone. Each access must get a normal response of its own, since the clock
+  // runs long before the timeout (interface reference, Colliding requests): the count read and the
+  // next read after the bond is freed must sum to every error counted at the pins (interface
+  // reference, Revisions), REVISION must read 0x0002 and the map word must take the write. The
+  // held write may or may not land (specification, Resets).
+  localparam int FIRST_STAGE_REQUEST_EDGE = 15;
+  localparam int FIRST_STAGE_FIRST = FIRST_STAGE_REQUEST_EDGE - 3;
+  localparam int FIRST_STAGE_LAST = FIRST_STAGE_REQUEST_EDGE;
+  localparam real FIRST_STAGE_DELAYS[6] = '{0.5, 1.5, 2.5, 3.25, 3.5, 3.75};
+  localparam int FIRST_STAGE_WORD = 6;
+  localparam int FIRST_STAGE_VALUE = 'h00a3;
+
+  task automatic access_behind_first_stage_request(int what, int offset, real delay, output int kind,
+                                                   output int value);
+    int old_kind;
+    int old_value;
+    write_register(CUT_TILE, REG_CTRL, CTRL_RX_BOND_TEST);
+    write_register(CUT_TILE, REG_RX_MAP + FIRST_STAGE_WORD, 0);
+    repeat (20) @(posedge ring_clk);
+    @(negedge ring_clk);
+    fork
+      access(1'b1, CUT_TILE, REG_CTRL, CTRL_RX_BOND_TEST | CTRL_TX_ENABLE, old_kind, old_value);
+      begin
+        repeat (CUT_REQUEST_EDGE) @(posedge ring_clk);
+        @(posedge clk);
+        clock_held = 1'b1;
+        repeat (20) @(posedge ring_clk);
+        pulse_reset(RESET_RING, RESET_MIN_NS);
+      end
+    join
+    if (old_kind != RESPONSE_DROPPED)
+      fail($sformatf("CTRL write of tile %0d under a ring reset got %s", CUT_TILE, kind_name(old_kind)));
+    repeat (16) @(posedge ring_clk);
+
+    @(negedge ring_clk);
+    fork
+      case (what)
+        0: access(1'b0, CUT_TILE, REG_BT_COUNT, 0, kind, value);
+        1: access(1'b0, CUT_TILE, REG_REVISION, 0, kind, value);
+        default: access(1'b1, CUT_TILE, REG_RX_MAP + FIRST_STAGE_WORD, FIRST_STAGE_VALUE, kind, value);
+      endcase
+      begin
+        repeat (offset) @(posedge ring_clk);
+        #(delay);
+        clock_held = 1'b0;
+      end
+    join
+  endtask
+
+  task automatic accesses_behind_first_stage_request();
+    bit [153:0] bonds;
+    int kind;
+    int value;
+    int closing;
+    int trials;
+    string what;
+    power_on(100.0);
+    repeat (40) @(posedge ring_clk);
+    write_register(CUT_TILE, REG_CTRL, CTRL_RX_BOND_TEST);
+    far_tx_bond_test[CUT_TILE] = 1'b1;
+    bonds = '0;
+    bonds[SPARE] = 1'b1;
+    watch_count(CUT_TILE, bonds);
+    repeat (100) @(posedge clk);
+    read_register(CUT_TILE, REG_BT_COUNT, value);
+    trials = 0;
+    for (int offset = FIRST_STAGE_FIRST; offset <= FIRST_STAGE_LAST; offset++)
+      foreach (FIRST_STAGE_DELAYS[d]) begin
+        read_register(CUT_TILE, REG_BT_COUNT, value);
+        if (value != 0)
+          fail($sformatf("tile %0d group 0 counted %0d errors on a clean spare", CUT_TILE, value));
+        forget_count_errors();
+        stick_bond(CUT_TILE, SPARE, 1'b1);
+        repeat (40) @(posedge clk);
+        access_behind_first_stage_request(0, offset, FIRST_STAGE_DELAYS[d], kind, value);
+        stick_bond(CUT_TILE, SPARE, 1'b0);
+        repeat (40) @(posedge clk);
+        read_register(CUT_TILE, REG_BT_COUNT, closing);
+        trials++;
+        if (kind != RESPONSE_OK)
+          fail($sformatf("count read of tile %0d with the clock back %.2f ns after its ring edge %0d got %s",
+                         CUT_TILE, FIRST_STAGE_DELAYS[d], offset, kind_name(kind)));
+        else if (value + closing != count_errors)
+          fail($sformatf("tile %0d group 0 count reads %0d and %0d over %0d error cycles, with a CTRL write held in the first synchronizer stage before a ring reset and the clock back %.2f ns after ring edge %0d of the first read",
+                         CUT_TILE, value, closing, count_errors, FIRST_STAGE_DELAYS[d], offset));
+      end
+    for (int which = 1; which <= 2; which++)
+      foreach (FIRST_STAGE_DELAYS[d]) begin
+        if (FIRST_STAGE_DELAYS[d] < 3.0)
+          continue;
+        what = which == 1 ? "REVISION read" : "RX_MAP write";
+        access_behind_first_stage_request(which, FIRST_STAGE_REQUEST_EDGE - 1, FIRST_STAGE_DELAYS[d], kind, value);
+        trials++;
+        if (kind != RESPONSE_OK)
+          fail($sformatf("%s of tile %0d with the clock back %.2f ns after its ring edge %0d got %s",
+                         what, CUT_TILE, FIRST_STAGE_DELAYS[d], FIRST_STAGE_REQUEST_EDGE - 1, kind_name(kind)));
+        else if (which == 1 && value != REVISION)
+          fail($sformatf("REVISION read of tile %0d behind a request held in the first synchronizer stage got %04x, with the clock back %.2f ns after its ring edge %0d",
+                         CUT_TILE, value, FIRST_STAGE_DELAYS[d], FIRST_STAGE_REQUEST_EDGE - 1));
+        if (which == 2) begin
+          read_register(CUT_TILE, REG_RX_MAP + FIRST_STAGE_WORD, value);
+          if (value != FIRST_STAGE_VALUE)
+            fail($sformatf("tile %0d RX_MAP word %0d reads %04x after a write of %04x behind a request held in the first synchronizer stage, with the clock back %.2f ns after its ring edge %0d",
+                           CUT_TILE, FIRST_STAGE_WORD, value, FIRST_STAGE_VALUE, FIRST_STAGE_DELAYS[d],
+                           FIRST_STAGE_REQUEST_EDGE - 1));
+        end
+      end
+    $display("accesses to tile %0d behind a request held in the first synchronizer stage before a ring reset: %0d trials",
+             CUT_TILE, trials);
+    write_register(CUT_TILE, REG_CTRL, 0);
+    write_register(CUT_TILE, REG_RX_MAP + FIRST_STAGE_WORD, 0);
+    far_tx_bond_test[CUT_TILE] = 1'b0;
+  endtask
+
   // Far die and mesh stops back to their start-up state and the links cleared, for a case that
   // follows another in the same run. Traffic stops first and the flits in flight land before the
   // far transmitters go down. The case then resets the strip itself.
@@ -3090,6 +3213,8 @@
         read_cut_behind_held_write();
         restart_bench();
         count_read_behind_seen_request();
+        restart_bench();
+        accesses_behind_first_stage_request();
       end
       "credit_stall": begin
         run_credit_stall();
