diff -ruN a/rtl/lrf_ring_node.sv b/rtl/lrf_ring_node.sv
--- a/rtl/lrf_ring_node.sv
+++ b/rtl/lrf_ring_node.sv
@@ -63,6 +63,8 @@
   logic        request_seen;
   logic        ack;
   logic        ack_seen;
+  logic        busy;
+  logic        busy_seen;
   logic [15:0] ack_rdata;
   logic        ack_error;
   logic        fabric_reset_seen;
@@ -75,6 +77,13 @@
     .q(ack_seen)
   );
 
+  lrf_sync #(.WIDTH(1)) u_busy_sync (
+    .clk(ring_clk),
+    .rst(ring_rst),
+    .d(busy),
+    .q(busy_seen)
+  );
+
   lrf_sync #(.WIDTH(1)) u_fabric_reset_sync (
     .clk(ring_clk),
     .rst(ring_rst),
@@ -90,11 +99,19 @@
   );
 
   // ring side of the node
+  localparam int RESPONSE_WINDOW = 192;
+
   node_state_t state;
+  logic        header_write;
+  logic [8:0]  header_addr;
   logic        take_write;
   logic [8:0]  take_addr;
   logic        take_tag;
   logic [15:0] take_wdata;
+  logic [7:0]  response_age;
+  logic        response_late;
+  logic        after_ring_reset;
+  logic        request_allowed;
   logic        respond_error;
   logic [15:0] respond_data;
   logic        pass_data;
@@ -105,7 +122,7 @@
   logic        forward_data;
 
   assign slot_free = !in_valid && !in_second;
-  assign send_header = (state == NODE_RESPOND) && slot_free;
+  assign send_header = (state == NODE_RESPOND) && slot_free && !response_late;
   assign send_data = (state == NODE_RESPOND_DATA);
 
   // a word that arrives under the response's data word can only follow a
@@ -121,30 +138,57 @@
     end
   end
 
+  // The clk side samples these under its synchronized request, so neither reset clears them. All
+  // three change together on the data word's edge, while the request is low.
+  always_ff @(posedge ring_clk) begin
+    if (state == NODE_IDLE && in_for_node) begin
+      header_write <= (in_kind == RING_WRITE);
+      header_addr <= in_data[8:0];
+    end
+    if (!ring_rst && state == NODE_TAKE && in_data_word) begin
+      take_write <= header_write;
+      take_addr <= header_addr;
+      take_wdata <= in_data;
+    end
+  end
+
+  // A response that leaves the node more than RESPONSE_WINDOW ring_clk cycles after the node took
+  // the request could reach the root after its timeout and answer a later request, so it is
+  // dropped. The window holds for a ring of up to 31 tiles.
+  assign response_late = (response_age == 8'(RESPONSE_WINDOW));
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst || state == NODE_IDLE) begin
+      response_age <= '0;
+    end else if (!response_late) begin
+      response_age <= response_age + 8'd1;
+    end
+  end
+
+  // After a ring reset the clk side may still start an access from a request that it saw before
+  // the reset, and busy_seen shows that access two edges late. The first request after the reset
+  // therefore waits one edge more, until busy_seen shows the clk side as of the edge that loaded
+  // the request fields.
+  assign request_allowed = !ack_seen && !busy_seen && (!after_ring_reset || response_age > 8'd1);
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       state <= NODE_IDLE;
       request <= 1'b0;
-      take_write <= 1'b0;
-      take_addr <= '0;
+      after_ring_reset <= 1'b1;
       take_tag <= 1'b0;
-      take_wdata <= '0;
       respond_error <= 1'b0;
       respond_data <= '0;
     end else begin
       case (state)
         NODE_IDLE: begin
           if (in_for_node) begin
-            take_write <= (in_kind == RING_WRITE);
-            take_addr <= in_data[8:0];
             take_tag <= in_data[9];
             state <= NODE_TAKE;
           end
         end
 
         NODE_TAKE: begin
-          take_wdata <= in_data;
-
           // error answer unless the handshake completes
           respond_error <= 1'b1;
           respond_data <= '0;
@@ -157,11 +201,13 @@
           end
         end
 
+        // the clk side may still be busy with an access from before a ring reset
         NODE_WAIT_ACK_LOW: begin
           if (fabric_reset) begin
             state <= NODE_RESPOND;
-          end else if (!ack_seen) begin
+          end else if (request_allowed) begin
             request <= 1'b1;
+            after_ring_reset <= 1'b0;
             state <= NODE_REQUEST;
           end
         end
@@ -179,7 +225,9 @@
         end
 
         NODE_RESPOND: begin
-          if (slot_free) begin
+          if (response_late) begin
+            state <= NODE_IDLE;
+          end else if (slot_free) begin
             state <= NODE_RESPOND_DATA;
           end
         end
@@ -221,9 +269,7 @@
     end
   end
 
-  // fabric side of the handshake
-  logic busy;
-
+  // fabric side of the handshake, busy from taking the access until its acknowledge has fallen
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= 1'b0;
@@ -232,13 +278,11 @@
       acc_write <= 1'b0;
       acc_addr <= '0;
       acc_wdata <= '0;
-      ack_rdata <= '0;
-      ack_error <= 1'b0;
     end else begin
       acc_valid <= 1'b0;
 
       // address and data are stable while request is high
-      if (request_seen && !busy && !ack) begin
+      if (request_seen && !busy) begin
         busy <= 1'b1;
         acc_valid <= 1'b1;
         acc_write <= take_write;
@@ -247,16 +291,23 @@
       end
 
       if (busy && acc_done) begin
-        busy <= 1'b0;
         ack <= 1'b1;
-        ack_rdata <= acc_rdata;
-        ack_error <= acc_error;
       end
 
       if (ack && !request_seen) begin
+        busy <= 1'b0;
         ack <= 1'b0;
       end
     end
   end
 
+  // The ring side loads these under its synchronized acknowledge, which can still be high after a
+  // fabric reset has cleared the acknowledge, so no reset clears them.
+  always_ff @(posedge clk) begin
+    if (busy && acc_done) begin
+      ack_rdata <= acc_rdata;
+      ack_error <= acc_error;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/lrf_rx_group.sv b/rtl/lrf_rx_group.sv
--- a/rtl/lrf_rx_group.sv
+++ b/rtl/lrf_rx_group.sv
@@ -97,11 +97,30 @@
     logic [4:0] lanes_used;
     logic [LANES-1:0] lanes;
     logic fv;
+    logic [1:0] settle;
+    logic live;
 
     assign active = mode != MODE_DOWN;
     assign healthy = mode == MODE_HEALTHY;
     assign clear = flush | ~active;
 
+    // The group clock stops while the receiver is disabled, so for two cycles
+    // after it starts the bond registers and steering selects still hold
+    // samples from before the enable or from an earlier map. Training takes the
+    // lanes as live only after that, so that no such sample counts as a
+    // link-down or arms a marker search.
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        settle <= '0;
+      end else if ((rx_state == RX_DISABLED) | bond_test) begin
+        settle <= '0;
+      end else begin
+        settle <= {settle[0], 1'b1};
+      end
+    end
+
+    assign live = active & settle[1];
+
     always_comb begin
       case (mode)
         MODE_HEALTHY: lanes_used = 5'd16;
@@ -140,7 +159,7 @@
     ) u_train (
       .clk(clk),
       .rst(rst),
-      .active(active),
+      .active(live),
       .healthy(healthy),
       .clear(clear),
       .searching(searching),
diff -ruN a/rtl/lrf_rx_train.sv b/rtl/lrf_rx_train.sv
--- a/rtl/lrf_rx_train.sv
+++ b/rtl/lrf_rx_train.sv
@@ -32,6 +32,12 @@
   assign all_ones = healthy ? &lanes : &lanes[7:0];
   assign all_zero = healthy ? ~|lanes : ~|lanes[7:0];
 
+  logic down;
+  logic down_start;
+
+  assign down = active & fv & fv_prev;
+  assign down_start = down & ~link_down;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fv_prev <= 1'b0;
@@ -40,13 +46,17 @@
     end else begin
       fv_prev <= fv;
       zero_prev <= all_zero;
-      link_down <= active & fv & fv_prev;
+      link_down <= down;
     end
   end
 
-  // Beats of an earlier flit can still arrive on the data lanes after the
-  // frame-valid lane has gone down. The data marker search therefore starts
-  // only SKEW cycles after this group's own link-down.
+  // Beats of an earlier flit, or the rising edge of the link-down itself, can
+  // still reach the data lanes up to SKEW cycles after the frame-valid lane
+  // shows the link-down. A link-down right after a beat 0 shows itself one
+  // cycle early, so that edge can fall exactly SKEW cycles after it. The data
+  // marker search therefore runs only from SKEW + 1 cycles after the first
+  // cycle of this group's latest link-down. The count runs in every state, so
+  // a running receiver counts from the link-down that sends it to wait down.
   logic down_seen;
   logic [3:0] arm_count;
   logic data_armed;
@@ -55,18 +65,21 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      down_seen <= 1'b0;
       arm_count <= '0;
+    end else if (down_start) begin
+      arm_count <= '0;
+    end else if (arm_count != SKEW_LIMIT) begin
+      arm_count <= arm_count + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      down_seen <= 1'b0;
     end else if (clear) begin
       down_seen <= 1'b0;
-      arm_count <= '0;
-    end else if (searching) begin
-      if (fv & fv_prev) begin
-        down_seen <= 1'b1;
-      end
-      if (down_seen & ~data_armed) begin
-        arm_count <= arm_count + 4'd1;
-      end
+    end else if (searching & down) begin
+      down_seen <= 1'b1;
     end
   end
 
diff -ruN a/rtl/lrf_tx_dist.sv b/rtl/lrf_tx_dist.sv
--- a/rtl/lrf_tx_dist.sv
+++ b/rtl/lrf_tx_dist.sv
@@ -100,17 +100,22 @@
   assign train_count = train_cycle;
 
   // tile input register
+  // A flit is judged by ready in its own arrival cycle, kept in input_ready, because
+  // ready can fall or rise in the cycle after.
   logic [1:0] input_valid;
+  logic input_ready;
   logic [FLIT_BITS-1:0] input_lane0;
   logic [FLIT_BITS-1:0] input_lane1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       input_valid <= '0;
+      input_ready <= 1'b0;
       input_lane0 <= '0;
       input_lane1 <= '0;
     end else begin
       input_valid <= flit_valid;
+      input_ready <= flit_ready;
       input_lane0 <= flit_data[FLIT_BITS-1:0];
       input_lane1 <= flit_data[2*FLIT_BITS-1:FLIT_BITS];
     end
@@ -120,10 +125,10 @@
   logic take1;
   logic [FLIT_BITS-1:0] input_first;
 
-  assign take0 = flit_ready && input_valid[0];
-  assign take1 = flit_ready && input_valid[1];
+  assign take0 = flit_ready && input_ready && input_valid[0];
+  assign take1 = flit_ready && input_ready && input_valid[1];
   assign input_first = input_valid[0] ? input_lane0 : input_lane1;
-  assign tx_drop = !flit_ready && (input_valid != 2'b00);
+  assign tx_drop = !input_ready && (input_valid != 2'b00);
 
   // queue
   // Accepted flits are always written at the tail, even when they are dealt
