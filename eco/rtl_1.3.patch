--- a/rtl/lahore_loader.sv
+++ b/rtl/lahore_loader.sv
@@ -20,6 +20,7 @@
 
   input  logic         load_hold,
   input  logic         perr_inject,
+  input  logic [2:0]   perr_lane,
   output logic         image_open,
   output logic         loader_idle,
 
@@ -124,6 +125,7 @@
   logic [5:0]   word_popcount;
   logic [1:0]   last_byte;
   logic [15:0]  count;
+  logic [5:0]   parity_flip;
 
   // port handshake
   assign load_ready = ready_q & ~rst;
@@ -411,6 +413,14 @@
   // write stage: count field, parity and running totals
   assign count = split_first_q ? 16'd1 : running_count_q;
 
+  // The lane comes straight from the register, so it is sampled as each
+  // word is written, while the inject bit travels with its beat.
+  always_comb begin
+    for (int b = 0; b < 6; b++) begin
+      parity_flip[b] = split_inject_q & (perr_lane == 3'(b));
+    end
+  end
+
   always_ff @(posedge gated_clock) begin
     if (rst) begin
       occ_write_enable <= 1'b0;
@@ -423,10 +433,7 @@
     if (split_valid_q) begin
       occ_write_address <= split_address_q;
       occ_write_data    <= {10'd0,
-                            ^count[15:8],
-                            ^count[7:0],
-                            split_parity_q[3:1],
-                            split_parity_q[0] ^ split_inject_q,
+                            {^count[15:8], ^count[7:0], split_parity_q} ^ parity_flip,
                             count,
                             split_word_q};
     end
--- a/rtl/lahore_regs.sv
+++ b/rtl/lahore_regs.sv
@@ -53,7 +53,8 @@
   output logic [255:0] scale,
   output logic [5:0]   shift,
   output logic         relu,
-  output logic         perr_inject
+  output logic         perr_inject,
+  output logic [2:0]   perr_lane
 );
 
   localparam logic [1:0] OKAY   = 2'b00;
@@ -236,6 +237,7 @@
       shift       <= '0;
       relu        <= 1'b0;
       perr_inject <= 1'b0;
+      perr_lane   <= '0;
     end else if (write_applied & (write_index == LAYER)) begin
       if (write_strobe_q[0]) begin
         shift <= write_data_q[5:0];
@@ -245,6 +247,7 @@
       end
       if (write_strobe_q[2]) begin
         perr_inject <= write_data_q[16];
+        perr_lane   <= write_data_q[19:17];
       end
     end
   end
@@ -325,7 +328,7 @@
         STATUS:     read_value = {27'd0, status_pending, status_core_reset,
                                   status_perr_q, status_done_q, status_busy};
         IRQ_ENABLE: read_value = {29'd0, irq_enable_q, 1'b0};
-        LAYER:      read_value = {15'd0, perr_inject, 7'd0, relu, 2'd0, shift};
+        LAYER:      read_value = {12'd0, perr_lane, perr_inject, 7'd0, relu, 2'd0, shift};
         HWCFG:      read_value = 32'(COLUMNS);
         NODES:      read_value = {21'd0, tile_nodes};
         VOXELS:     read_value = {21'd0, tile_voxels};
--- a/rtl/lahore_sce.sv
+++ b/rtl/lahore_sce.sv
@@ -94,6 +94,7 @@
   logic [5:0]   shift;
   logic         relu;
   logic         perr_inject;
+  logic [2:0]   perr_lane;
 
   lahore_regs #(
     .COLUMNS (COLUMNS)
@@ -138,7 +139,8 @@
     .scale             (scale),
     .shift             (shift),
     .relu              (relu),
-    .perr_inject       (perr_inject)
+    .perr_inject       (perr_inject),
+    .perr_lane         (perr_lane)
   );
 
   // run control
@@ -210,6 +212,7 @@
     .load_last          (load_last),
     .load_hold          (load_hold),
     .perr_inject        (perr_inject),
+    .perr_lane          (perr_lane),
     .image_open         (image_open),
     .loader_idle        (loader_idle),
     .occ_write_enable   (occ_write_enable),
