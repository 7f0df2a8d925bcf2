--- a/rtl/lahore_loader.sv
+++ b/rtl/lahore_loader.sv
@@ -4,9 +4,11 @@
 // ready, and the loader takes the head beat whenever it is free. Every store
 // keeps its own beat position, so images for different stores can
 // interleave. Feature and weight beats are written in the cycle after they
-// are taken, weight halves paired into one 256-bit word. An occupancy beat is
-// split into four store words over four cycles, each given the running count
-// of set bits before it and byte parity, while NODES and VOXELS are tracked.
+// are taken, weight halves paired into one 256-bit word. An image whose last
+// beat is the lower half of a word reads that word first and writes it back
+// with its upper half kept. An occupancy beat is split into four store words
+// over four cycles, each given the running count of set bits before it and
+// byte parity, while NODES and VOXELS are tracked.
 module lahore_loader (
   input  logic         clk,
   input  logic         rst,
@@ -32,6 +34,8 @@
   output logic [3:0]   wgt_write_enable,
   output logic [5:0]   wgt_write_address,
   output logic [255:0] wgt_write_data,
+  output logic [3:0]   wgt_merge_read,
+  input  logic [3:0][127:0] wgt_read_upper,
 
   output logic [10:0]  tile_nodes,
   output logic [10:0]  tile_voxels
@@ -74,6 +78,8 @@
   logic         beat_inject_q;
   logic [127:0] weight_low_q;
   logic         weight_low_load_q;
+  logic         merge_load_q;
+  logic [1:0]   merge_macro_q;
 
   logic         occupancy_active_q;
   logic         occupancy_keep_q;
@@ -111,6 +117,8 @@
   logic         take_features;
   logic         occupancy_keep;
   logic         weight_keep;
+  logic         weight_merge;
+  logic         merge_busy;
   logic         feature_keep;
   logic         occupancy_open;
   logic         pending;
@@ -136,7 +144,8 @@
 
   // An occupancy beat holds the beat register for four cycles, so the loader
   // takes the next beat in the cycle that splits off the fourth word.
-  assign loader_free = ~occupancy_active_q | (occupancy_word_q == 2'd3);
+  assign merge_busy  = (wgt_merge_read != '0) | merge_load_q;
+  assign loader_free = (~occupancy_active_q | (occupancy_word_q == 2'd3)) & ~merge_busy;
   assign take        = head_valid_q & loader_free;
 
   // skid buffer
@@ -212,7 +221,7 @@
   assign occupancy_open = occupancy_position_q != '0;
 
   assign pending = head_valid_q | skid_valid_q | beat_valid_q | occupancy_active_q | split_valid_q
-                 | occ_write_enable;
+                 | occ_write_enable | merge_busy | (wgt_write_enable != '0);
 
   assign image_open = (open_q != '0) | pending;
 
@@ -269,11 +278,13 @@
     end
   end
 
-  // beat register
+  // beat register, or the upper half of a word being merged
   always_ff @(posedge gated_clock) begin
     if (take) begin
       beat_q        <= head_data_q;
       beat_inject_q <= head_inject_q;
+    end else if (merge_load_q) begin
+      beat_q        <= wgt_read_upper[merge_macro_q];
     end
   end
 
@@ -304,15 +315,22 @@
   assign feat_write_data = beat_q;
 
   // weight pairing, bits 127:0 from the even beat
+  assign weight_merge = take_weights & weight_keep & ~weight_position_q[0] & head_last_q;
+
   always_ff @(posedge gated_clock) begin
     if (rst) begin
       weight_low_load_q <= 1'b0;
       wgt_write_enable  <= '0;
+      wgt_merge_read    <= '0;
+      merge_load_q      <= 1'b0;
     end else begin
       weight_low_load_q <= take_weights & weight_keep & ~weight_position_q[0];
+      merge_load_q      <= wgt_merge_read != '0;
       for (int m = 0; m < 4; m++) begin
-        wgt_write_enable[m] <= take_weights & weight_keep & weight_position_q[0]
-                             & (weight_position_q[8:7] == 2'(m));
+        wgt_write_enable[m] <= (take_weights & weight_keep & weight_position_q[0]
+                                & (weight_position_q[8:7] == 2'(m)))
+                             | (merge_load_q & (merge_macro_q == 2'(m)));
+        wgt_merge_read[m]   <= weight_merge & (weight_position_q[8:7] == 2'(m));
       end
     end
   end
@@ -320,6 +338,7 @@
   always_ff @(posedge gated_clock) begin
     if (take_weights) begin
       wgt_write_address <= weight_position_q[6:1];
+      merge_macro_q     <= weight_position_q[8:7];
     end
   end
 
--- a/rtl/lahore_sce.sv
+++ b/rtl/lahore_sce.sv
@@ -198,6 +198,8 @@
   logic [3:0]   wgt_write_enable;
   logic [5:0]   wgt_write_address;
   logic [255:0] wgt_write_data;
+  logic [3:0]   wgt_merge_read;
+  logic [3:0][127:0] wgt_read_upper;
 
   lahore_loader u_loader (
     .clk                (clk),
@@ -221,6 +223,8 @@
     .wgt_write_enable   (wgt_write_enable),
     .wgt_write_address  (wgt_write_address),
     .wgt_write_data     (wgt_write_data),
+    .wgt_merge_read     (wgt_merge_read),
+    .wgt_read_upper     (wgt_read_upper),
     .tile_nodes         (tile_nodes),
     .tile_voxels        (tile_voxels)
   );
@@ -461,6 +465,10 @@
   logic [1:0][127:0] feat_read_data;
   logic [3:0][255:0] wgt_read_data;
 
+  for (genvar m = 0; m < 4; m++) begin : g_read_upper
+    assign wgt_read_upper[m] = wgt_read_data[m][255:128];
+  end
+
   lahore_sram_feat u_feat0 (
     .clk           (clk),
     .read_enable   (feat_read_enable[0]),
@@ -486,6 +494,7 @@
     .read_enable   (wgt_read_enable[0]),
     .read_address  (wgt_read_address),
     .write_enable  (wgt_write_enable[0]),
+    .merge_read    (wgt_merge_read[0]),
     .write_address (wgt_write_address),
     .write_data    (wgt_write_data),
     .read_data     (wgt_read_data[0])
@@ -496,6 +505,7 @@
     .read_enable   (wgt_read_enable[1]),
     .read_address  (wgt_read_address),
     .write_enable  (wgt_write_enable[1]),
+    .merge_read    (wgt_merge_read[1]),
     .write_address (wgt_write_address),
     .write_data    (wgt_write_data),
     .read_data     (wgt_read_data[1])
@@ -506,6 +516,7 @@
     .read_enable   (wgt_read_enable[2]),
     .read_address  (wgt_read_address),
     .write_enable  (wgt_write_enable[2]),
+    .merge_read    (wgt_merge_read[2]),
     .write_address (wgt_write_address),
     .write_data    (wgt_write_data),
     .read_data     (wgt_read_data[2])
@@ -516,6 +527,7 @@
     .read_enable   (wgt_read_enable[3]),
     .read_address  (wgt_read_address),
     .write_enable  (wgt_write_enable[3]),
+    .merge_read    (wgt_merge_read[3]),
     .write_address (wgt_write_address),
     .write_data    (wgt_write_data),
     .read_data     (wgt_read_data[3])
--- a/rtl/lahore_sram_wgt.sv
+++ b/rtl/lahore_sram_wgt.sv
@@ -4,6 +4,7 @@
   input  logic         read_enable,
   input  logic [5:0]   read_address,
   input  logic         write_enable,
+  input  logic         merge_read,
   input  logic [5:0]   write_address,
   input  logic [255:0] write_data,
   output logic [255:0] read_data
@@ -11,9 +12,9 @@
 
   fakeram7_64x256 u_macro (
     .clk     (clk),
-    .ce_in   (read_enable | write_enable),
+    .ce_in   (read_enable | write_enable | merge_read),
     .we_in   (write_enable),
-    .addr_in (write_enable ? write_address : read_address),
+    .addr_in (write_enable | merge_read ? write_address : read_address),
     .wd_in   (write_data),
     .rd_out  (read_data)
   );
