diff -ruN a/model/lrf_cycle.py b/model/lrf_cycle.py
--- a/model/lrf_cycle.py
+++ b/model/lrf_cycle.py
@@ -53,6 +53,8 @@
         self.bond = DATA_ONES
         self.previous_data = 0
         self.previous_fv = 1
+        self.was_down = False
+        self.down_start = 0
         self.data_history = deque([0] * HISTORY, maxlen=HISTORY)
         self.fv_history = deque([0] * HISTORY, maxlen=HISTORY)
         self.restart()
@@ -60,7 +62,6 @@
     def restart(self):
         self.state = "search"
         self.down_seen = False
-        self.arm_count = 0
         self.data_mark = None
         self.fv_mark = None
         self.mark = None
@@ -79,7 +80,8 @@
     group's, in whole cycles. ``search_rule`` is ``"armed"`` for the
     specification's rule (a group searches for its frame-valid marker only
     after its own frame-valid lane has shown the link-down and for its data
-    marker from L cycles later, and a link-down after any group has found its
+    marker from L + 1 cycles after the first cycle of its latest link-down,
+    counted in any state, and a link-down after any group has found its
     marker returns the receiver to wait down), or ``"entry"`` for a search
     that runs from entering wait marker, with a later link-down only flushing.
     """
@@ -339,9 +341,7 @@
                 if fv and group.previous_fv:
                     group.down_seen = True
                 fv_armed = group.down_seen
-                data_armed = group.down_seen and group.arm_count >= self.arm_delay
-                if group.down_seen:
-                    group.arm_count += 1
+                data_armed = group.down_seen and self.cycle > group.down_start + self.arm_delay
             if data_armed and group.data_mark is None and data == ones and group.previous_data == 0:
                 group.data_mark = self.cycle
             if fv_armed and group.fv_mark is None and fv and not group.previous_fv:
@@ -389,6 +389,11 @@
     def _rx_step(self, bond_data, bond_ctrl):
         lanes = {g: self._rx_lanes(g) for g in self.rx_active}
         for g in self.rx_active:
+            group = self.rx_groups[g]
+            down_now = bool(lanes[g][1] and group.previous_fv)
+            if down_now and not group.was_down:
+                group.down_start = self.cycle
+            group.was_down = down_now
             self.rx_groups[g].data_history.appendleft(lanes[g][0])
             self.rx_groups[g].fv_history.appendleft(lanes[g][1])
         down = any(lanes[g][1] and self.rx_groups[g].previous_fv for g in self.rx_active)
diff -ruN a/model/lrf_model.py b/model/lrf_model.py
--- a/model/lrf_model.py
+++ b/model/lrf_model.py
@@ -246,16 +246,14 @@
 
 
 def reset_during_handshake(request_ns, reset_ns, clk_edge_ns=0.0, clk_ns=CLK_NS, ring_ns=RING_NS):
-    """Response and data source of an access whose request rises on the ring_clk edge request_ns
-    when rst_n falls at reset_ns: 'error', 'zero' (a normal response whose data word is 0) or 'data'."""
+    """Response of an access whose request rises on the ring_clk edge request_ns when rst_n falls
+    at reset_ns: 'error', or 'data' (its own response). The reset keeps the read data."""
     sample = request_ns + ring_ns
     if edge_after(request_ns, ACK_CLK_EDGES, clk_edge_ns, clk_ns) >= sample:
         raise ValueError("the acknowledge is not ready by the next ring_clk edge")
     ports = edge_after(reset_ns, PORT_CLK_EDGES, clk_edge_ns, clk_ns)
     if ports < sample:
         return "error"
-    if ports < sample + 2 * ring_ns:
-        return "zero"
     return "data"
 
 
