diff -ruN a/tb/lrf_strip_tb.sv b/tb/lrf_strip_tb.sv
--- a/tb/lrf_strip_tb.sv
+++ b/tb/lrf_strip_tb.sv
@@ -2920,6 +2920,92 @@
     write_register(CUT_TILE, REG_RX_MAP + CUT_HELD_WORD, 0);
   endtask
 
+  // Tile 1 is in receive bond test with spare 16 of group 0 stuck at 1, so that the group's count
+  // runs in every cycle. A CTRL write that also sets tx_enable is held with the fabric clock
+  // stopped after the request was seen and before the access started, and a ring reset alone
+  // follows while the write is pending. Sixteen ring cycles after the release the host reads the
+  // count, and the clock runs again in ring cycle SEEN_FIRST to SEEN_LAST of that read, early and
+  // late in the cycle. Here revision 3's node raised this read's request on the 16th ring_clk edge
+  // after the host started it, two edges after it took the data word; the window holds both
+  // edges. The read must get a normal response, since the clock runs long before the timeout, and
+  // with the next read after the bond is freed it must sum to every error counted since the read
+  // before (interface reference, Revisions). The held write may or may not land.
+  localparam int SEEN_FIRST = 12;
+  localparam int SEEN_LAST = 17;
+
+  task automatic count_read_behind_seen_request();
+    bit [153:0] bonds;
+    int kind;
+    int value;
+    int old_kind;
+    int old_value;
+    int closing;
+    int trials;
+    string when;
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
+    for (int offset = SEEN_FIRST; offset <= SEEN_LAST; offset++)
+      for (int late = 0; late < 2; late++) begin
+        write_register(CUT_TILE, REG_CTRL, CTRL_RX_BOND_TEST);
+        read_register(CUT_TILE, REG_BT_COUNT, value);
+        if (value != 0)
+          fail($sformatf("tile %0d group 0 counted %0d errors on a clean spare", CUT_TILE, value));
+        forget_count_errors();
+        stick_bond(CUT_TILE, SPARE, 1'b1);
+        repeat (40) @(posedge clk);
+
+        @(negedge ring_clk);
+        fork
+          access(1'b1, CUT_TILE, REG_CTRL, CTRL_RX_BOND_TEST | CTRL_TX_ENABLE, old_kind, old_value);
+          begin
+            repeat (CUT_REQUEST_EDGE) @(posedge ring_clk);
+            repeat (2) @(posedge clk);
+            clock_held = 1'b1;
+            repeat (20) @(posedge ring_clk);
+            pulse_reset(RESET_RING, RESET_MIN_NS);
+          end
+        join
+        if (old_kind != RESPONSE_DROPPED)
+          fail($sformatf("CTRL write of tile %0d under a ring reset got %s", CUT_TILE, kind_name(old_kind)));
+        repeat (16) @(posedge ring_clk);
+
+        @(negedge ring_clk);
+        fork
+          access(1'b0, CUT_TILE, REG_BT_COUNT, 0, kind, value);
+          begin
+            repeat (offset) @(posedge ring_clk);
+            #(late ? 3.5 : 1.0);
+            clock_held = 1'b0;
+          end
+        join
+        stick_bond(CUT_TILE, SPARE, 1'b0);
+        repeat (40) @(posedge clk);
+        read_register(CUT_TILE, REG_BT_COUNT, closing);
+        trials++;
+        if (late)
+          when = "late";
+        else
+          when = "early";
+        if (kind != RESPONSE_OK)
+          fail($sformatf("count read of tile %0d with the clock back %s in its ring cycle %0d got %s",
+                         CUT_TILE, when, offset, kind_name(kind)));
+        else if (value + closing != count_errors)
+          fail($sformatf("tile %0d group 0 count reads %0d and %0d over %0d error cycles, with a CTRL write held before a ring reset and the clock back %s in ring cycle %0d of the first read",
+                         CUT_TILE, value, closing, count_errors, when, offset));
+      end
+    $display("count reads of tile %0d behind a request seen before a ring reset: %0d trials", CUT_TILE, trials);
+    write_register(CUT_TILE, REG_CTRL, 0);
+    far_tx_bond_test[CUT_TILE] = 1'b0;
+  endtask
+
   // Far die and mesh stops back to their start-up state and the links cleared, for a case that
   // follows another in the same run. Traffic stops first and the flits in flight land before the
   // far transmitters go down. The case then resets the strip itself.
@@ -3002,6 +3088,8 @@
         ring_reset_held();
         restart_bench();
         read_cut_behind_held_write();
+        restart_bench();
+        count_read_behind_seen_request();
       end
       "credit_stall": begin
         run_credit_stall();
