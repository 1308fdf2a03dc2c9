diff -ruN a/rtl/lrf_ring_node.sv b/rtl/lrf_ring_node.sv
--- a/rtl/lrf_ring_node.sv
+++ b/rtl/lrf_ring_node.sv
@@ -66,6 +66,7 @@
   logic        ack_seen;
   logic        busy;
   logic        busy_seen;
+  logic        access_start;
   logic [15:0] ack_rdata;
   logic        ack_error;
   logic        fabric_reset_seen;
@@ -176,15 +177,18 @@
     end
   end
 
-  // A ring reset leaves the clk side as it was. That side may still hold an access that it
-  // started before the reset, which busy_seen shows, or a request that it has seen but not
-  // started, which request_echo shows. With the fabric clock stopped, it starts that access once
-  // the clock runs again, with the take fields of the request from before the reset, and then sees
-  // the request low and ends the handshake. The node raises a request, and loads the take fields
-  // for it, only while the clk side shows none of request, busy flag and acknowledge. The clk side
-  // raises busy before its synchronized request falls, so the two show no gap in between. The
-  // first request after a ring reset comes at least two edges after the release, once the
-  // synchronizers show the clk side as of an edge after it.
+  // A ring reset leaves the clk side as it was, and with the fabric clock stopped any stage of its
+  // request synchronizer may still hold the request from before the reset. The clk side passes an
+  // access to the registers only if its synchronized request is still high on the edge after it
+  // started the access, so a request that it passed on for one edge alone, as one that had reached
+  // only the first stage does, changes nothing, whatever the take fields did meanwhile. A request
+  // passed on for two edges or more shows in request_echo, and the busy flag rises on the second
+  // of them and stays high until the handshake ends; the clk side then finishes that access, with
+  // the take fields of the request from before the reset, and ends the handshake once it sees the
+  // request low. The node raises a request, and loads the take fields for it, only while the clk
+  // side shows none of request, busy flag and acknowledge. The first request after a ring reset
+  // comes at least two edges after the release, once the synchronizers show the clk side as of an
+  // edge after it.
   assign request_allowed = !ack_seen && !busy_seen && !request_echo;
   assign raise_request = (state == NODE_WAIT_ACK_LOW) && !fabric_reset && request_allowed;
 
@@ -288,27 +292,35 @@
     end
   end
 
-  // fabric side of the handshake, busy from taking the access until its acknowledge has fallen
+  // fabric side of the handshake, busy from taking the access until its acknowledge has fallen;
+  // the registers take the access on the edge after it starts, unless the request fell meanwhile
+  assign acc_valid = access_start && request_seen;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= 1'b0;
       ack <= 1'b0;
-      acc_valid <= 1'b0;
+      access_start <= 1'b0;
       acc_write <= 1'b0;
       acc_addr <= '0;
       acc_wdata <= '0;
     end else begin
-      acc_valid <= 1'b0;
+      access_start <= 1'b0;
 
-      // address and data are stable while request or request_seen is high
+      // address and data are stable while request is high, and the registers take them only if
+      // request_seen is high on both edges
       if (request_seen && !busy) begin
         busy <= 1'b1;
-        acc_valid <= 1'b1;
+        access_start <= 1'b1;
         acc_write <= take_write;
         acc_addr <= take_addr;
         acc_wdata <= take_wdata;
       end
 
+      if (access_start && !request_seen) begin
+        busy <= 1'b0;
+      end
+
       if (busy && acc_done) begin
         ack <= 1'b1;
       end
