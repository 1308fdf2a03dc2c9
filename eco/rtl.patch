diff -ruN a/rtl/lrf_btu.sv b/rtl/lrf_btu.sv
--- a/rtl/lrf_btu.sv
+++ b/rtl/lrf_btu.sv
@@ -10,7 +10,8 @@
   output logic [MAP_BITS-1:0]   flags,
   input  logic [MAP_BITS-1:0]   flag_clear,
   output logic [16*(GROUPS+1)-1:0] counts,
-  input  logic [GROUPS:0]       count_clear
+  input  logic [GROUPS:0]       count_clear,
+  input  logic [GROUPS:0]       count_read
 );
 
   for (genvar g = 0; g <= GROUPS; g++) begin : group
@@ -50,7 +51,7 @@
     // Keep the clock for one cycle after the last check falls, so that every history and
     // hold-off counter of the group is cleared before the gate closes.
     assign gate_enable = rst | active | (|check[BASE +: WIDTH]) | (|flag_clear[BASE +: WIDTH]) |
-                         count_clear[g];
+                         count_clear[g] | count_read[g];
 
     lrf_clock_gate u_gate (
       .clk(clk),
@@ -100,11 +101,15 @@
       assign flags[BASE + b] = flag;
     end
 
-    // group error count
+    // group error count, restarted by a read from the error of the read's cycle
     logic [15:0] count;
 
     always_ff @(posedge gclk) begin
-      if (rst || count_clear[g]) begin
+      if (rst) begin
+        count <= '0;
+      end else if (count_read[g]) begin
+        count <= {15'b0, |error};
+      end else if (count_clear[g]) begin
         count <= '0;
       end else if ((|error) && !(&count)) begin
         count <= count + 16'd1;
diff -ruN a/rtl/lrf_regs.sv b/rtl/lrf_regs.sv
--- a/rtl/lrf_regs.sv
+++ b/rtl/lrf_regs.sv
@@ -32,9 +32,13 @@
   input  logic [MAP_BITS-1:0]      bt_flags,
   input  logic [16*(GROUPS+1)-1:0] bt_counts,
   output logic [MAP_BITS-1:0]      bt_flag_clear,
-  output logic [GROUPS:0]          bt_count_clear
+  output logic [GROUPS:0]          bt_count_clear,
+  output logic [GROUPS:0]          bt_count_read
 );
 
+  localparam logic [8:0] REG_REVISION = 9'h006;
+  localparam logic [15:0] REVISION = 16'h0002;
+
   localparam int MAP_WORDS = 2 * (GROUPS + 1);
   localparam int COUNT_WORDS = GROUPS + 1;
 
@@ -83,7 +87,7 @@
   always_comb begin
     listed = 1'b0;
     if (misc_region) begin
-      listed = (offset <= REG_RX_MODE[4:0]);
+      listed = (offset <= REG_RX_MODE[4:0]) || (offset == REG_REVISION[4:0]);
     end else if (tx_map_region || rx_map_region || flags_region) begin
       listed = (offset < 5'(MAP_WORDS));
     end else if (count_region) begin
@@ -188,6 +192,12 @@
     end
   end
 
+  // A count read restarts the count on the edge that loads the read data, so the strobe must
+  // not wait for a register: the group's clock gate opens on it.
+  for (genvar g = 0; g < COUNT_WORDS; g++) begin : count_read
+    assign bt_count_read[g] = acc_valid && !acc_write && count_region && (offset == 5'(g));
+  end
+
   // read data
   logic [MAP_WORDS-1:0][15:0] tx_map_words;
   logic [MAP_WORDS-1:0][15:0] rx_map_words;
@@ -207,6 +217,7 @@
       REG_CHECKSUM[2:0]: misc_word = {rx_checksum, tx_checksum};
       REG_TX_MODE[2:0]: misc_word = tx_mode;
       REG_RX_MODE[2:0]: misc_word = rx_mode;
+      REG_REVISION[2:0]: misc_word = REVISION;
       default: misc_word = '0;
     endcase
   end
diff -ruN a/rtl/lrf_tile.sv b/rtl/lrf_tile.sv
--- a/rtl/lrf_tile.sv
+++ b/rtl/lrf_tile.sv
@@ -156,6 +156,7 @@
   logic [16*(GROUPS+1)-1:0] bt_counts;
   logic [MAP_BITS-1:0] bt_flag_clear;
   logic [GROUPS:0] bt_count_clear;
+  logic [GROUPS:0] bt_count_read;
   logic regs_clk;
 
   lrf_regs u_regs (
@@ -190,7 +191,8 @@
     .bt_flags(bt_flags),
     .bt_counts(bt_counts),
     .bt_flag_clear(bt_flag_clear),
-    .bt_count_clear(bt_count_clear)
+    .bt_count_clear(bt_count_clear),
+    .bt_count_read(bt_count_read)
   );
 
   // The register file works only for an access, the cycle of its answer and a sticky event.
@@ -315,7 +317,8 @@
     .flags(bt_flags),
     .flag_clear(bt_flag_clear),
     .counts(bt_counts),
-    .count_clear(bt_count_clear)
+    .count_clear(bt_count_clear),
+    .count_read(bt_count_read)
   );
 
   // group clock gates, the control group last
