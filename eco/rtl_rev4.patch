diff -ruN a/rtl/lrf_ring_node.sv b/rtl/lrf_ring_node.sv
--- a/rtl/lrf_ring_node.sv
+++ b/rtl/lrf_ring_node.sv
@@ -61,6 +61,7 @@
   // handshake signals between the two domains
   logic        request;
   logic        request_seen;
+  logic        request_echo;
   logic        ack;
   logic        ack_seen;
   logic        busy;
@@ -98,6 +99,14 @@
     .q(request_seen)
   );
 
+  // the clk side's synchronized request, back on the ring side
+  lrf_sync #(.WIDTH(1)) u_request_echo_sync (
+    .clk(ring_clk),
+    .rst(ring_rst),
+    .d(request_seen),
+    .q(request_echo)
+  );
+
   // ring side of the node
   localparam int RESPONSE_WINDOW = 192;
 
@@ -110,8 +119,8 @@
   logic [15:0] take_wdata;
   logic [7:0]  response_age;
   logic        response_late;
-  logic        after_ring_reset;
   logic        request_allowed;
+  logic        raise_request;
   logic        respond_error;
   logic [15:0] respond_data;
   logic        pass_data;
@@ -138,17 +147,19 @@
     end
   end
 
-  // The clk side samples these under its synchronized request, so neither reset clears them. All
-  // three change together on the data word's edge, while the request is low.
+  // The clk side samples the take fields under its synchronized request, so neither reset clears
+  // them. All three change together on the edge that raises the request, while both the request
+  // and the clk side's synchronized request are low; until then respond_data holds the data word.
+  // The response names the header's address, which holds until the node is idle again.
   always_ff @(posedge ring_clk) begin
     if (state == NODE_IDLE && in_for_node) begin
       header_write <= (in_kind == RING_WRITE);
       header_addr <= in_data[8:0];
     end
-    if (!ring_rst && state == NODE_TAKE && in_data_word) begin
+    if (!ring_rst && raise_request) begin
       take_write <= header_write;
       take_addr <= header_addr;
-      take_wdata <= in_data;
+      take_wdata <= respond_data;
     end
   end
 
@@ -165,17 +176,22 @@
     end
   end
 
-  // After a ring reset the clk side may still start an access from a request that it saw before
-  // the reset, and busy_seen shows that access two edges late. The first request after the reset
-  // therefore waits one edge more, until busy_seen shows the clk side as of the edge that loaded
-  // the request fields.
-  assign request_allowed = !ack_seen && !busy_seen && (!after_ring_reset || response_age > 8'd1);
+  // A ring reset leaves the clk side as it was. That side may still hold an access that it
+  // started before the reset, which busy_seen shows, or a request that it has seen but not
+  // started, which request_echo shows. With the fabric clock stopped, it starts that access once
+  // the clock runs again, with the take fields of the request from before the reset, and then sees
+  // the request low and ends the handshake. The node raises a request, and loads the take fields
+  // for it, only while the clk side shows none of request, busy flag and acknowledge. The clk side
+  // raises busy before its synchronized request falls, so the two show no gap in between. The
+  // first request after a ring reset comes at least two edges after the release, once the
+  // synchronizers show the clk side as of an edge after it.
+  assign request_allowed = !ack_seen && !busy_seen && !request_echo;
+  assign raise_request = (state == NODE_WAIT_ACK_LOW) && !fabric_reset && request_allowed;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       state <= NODE_IDLE;
       request <= 1'b0;
-      after_ring_reset <= 1'b1;
       take_tag <= 1'b0;
       respond_error <= 1'b0;
       respond_data <= '0;
@@ -188,26 +204,29 @@
           end
         end
 
+        // error answer with data 0 unless the handshake completes; respond_data keeps the data
+        // word until the request rises
         NODE_TAKE: begin
-          // error answer unless the handshake completes
           respond_error <= 1'b1;
-          respond_data <= '0;
+          respond_data <= in_data;
           if (!in_data_word) begin
             state <= NODE_IDLE;
           end else if (fabric_reset) begin
+            respond_data <= '0;
             state <= NODE_RESPOND;
           end else begin
             state <= NODE_WAIT_ACK_LOW;
           end
         end
 
-        // the clk side may still be busy with an access from before a ring reset
+        // the clk side may still act on a request from before a ring reset
         NODE_WAIT_ACK_LOW: begin
           if (fabric_reset) begin
+            respond_data <= '0;
             state <= NODE_RESPOND;
-          end else if (request_allowed) begin
+          end else if (raise_request) begin
             request <= 1'b1;
-            after_ring_reset <= 1'b0;
+            respond_data <= '0;
             state <= NODE_REQUEST;
           end
         end
@@ -258,7 +277,7 @@
       pass_data <= forward_header;
       ring_out_valid <= send_header || send_data || forward_header || forward_data;
       if (send_header) begin
-        ring_out_data <= {respond_error ? RING_ERROR : RING_RESPONSE, 4'd0, take_tag, take_addr};
+        ring_out_data <= {respond_error ? RING_ERROR : RING_RESPONSE, 4'd0, take_tag, header_addr};
       end else if (send_data) begin
         ring_out_data <= respond_data;
       end else if (forward_header) begin
@@ -281,7 +300,7 @@
     end else begin
       acc_valid <= 1'b0;
 
-      // address and data are stable while request is high
+      // address and data are stable while request or request_seen is high
       if (request_seen && !busy) begin
         busy <= 1'b1;
         acc_valid <= 1'b1;
