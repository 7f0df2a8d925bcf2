--- a/rtl/lahore_control.sv
+++ b/rtl/lahore_control.sv
@@ -10,6 +10,7 @@
 module lahore_control (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        reg_clk_rising,
 
   input  logic        start_request,
@@ -92,23 +93,57 @@
   assign load_hold  = take | held_q | tile_start_q | busy_q;
 
   // hit and cycle counters
-  always_ff @(posedge clk) begin
+  // HITS moves on about one cycle in eight and the upper bits of CYCLES on
+  // one in sixteen, so both hold behind gates of their own.
+  logic hits_step;
+  logic cycles_carry;
+  logic hits_clock;
+  logic cycles_clock;
+
+  assign hits_step = busy_q & hit_valid & hit_ready & ~hit_end;
+  assign cycles_carry = busy_q & (cycles[3:0] == 4'hF);
+
+  lahore_clock_gate u_hits_gate (
+    .clk(clk),
+    .enable(hits_step | tile_start_q | rst),
+    .test_enable(scan_en),
+    .gated_clock(hits_clock)
+  );
+
+  lahore_clock_gate u_cycles_gate (
+    .clk(clk),
+    .enable(cycles_carry | tile_start_q | rst),
+    .test_enable(scan_en),
+    .gated_clock(cycles_clock)
+  );
+
+  always_ff @(posedge hits_clock) begin
     if (rst) begin
       hits <= '0;
     end else if (tile_start_q) begin
       hits <= '0;
-    end else if (busy_q & hit_valid & hit_ready & ~hit_end) begin
+    end else if (hits_step) begin
       hits <= hits + 32'd1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      cycles <= '0;
+      cycles[3:0] <= '0;
     end else if (tile_start_q) begin
-      cycles <= '0;
+      cycles[3:0] <= '0;
     end else if (busy_q) begin
-      cycles <= cycles + 32'd1;
+      cycles[3:0] <= cycles[3:0] + 4'd1;
+    end
+  end
+
+  always_ff @(posedge cycles_clock) begin
+    if (rst) begin
+      cycles[31:4] <= '0;
+    end else if (tile_start_q) begin
+      cycles[31:4] <= '0;
+    end else if (cycles_carry) begin
+      cycles[31:4] <= cycles[31:4] + 28'd1;
     end
   end
 
--- a/rtl/lahore_issue.sv
+++ b/rtl/lahore_issue.sv
@@ -9,6 +9,7 @@
 module lahore_issue (
   input  logic            clk,
   input  logic            rst,
+  input  logic            scan_en,
 
   input  logic            voxel_valid,
   output logic            voxel_ready,
@@ -258,6 +259,18 @@
     assign reading = read_list_q == 1'(l);
     assign filling = allocate & (allocate_list_q == 1'(l));
 
+    // A list's slots change only when it is filled, when a hit arrives for it
+    // or when the sequencer takes its first entry, so they hold on the other
+    // cycles of a voxel.
+    logic list_clock;
+
+    lahore_clock_gate u_gate (
+      .clk(clk),
+      .enable(filling | (|arrive_hit[l]) | (load & reading & ~list_empty[l]) | rst),
+      .test_enable(scan_en),
+      .gated_clock(list_clock)
+    );
+
     assign arrive[l] = result_valid & {result_list[1] == 1'(l), result_list[0] == 1'(l)};
     assign arrive_hit[l] = arrive[l] & result_hit;
 
@@ -272,7 +285,7 @@
     end
 
     // A hit that goes straight to the output register is not stored.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge list_clock) begin
       for (int k = 0; k < OFFSETS; k++) begin
         if (rst) begin
           stored_q[k] <= 1'b0;
@@ -292,7 +305,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge list_clock) begin
       for (int k = 0; k < OFFSETS; k++) begin
         for (int i = 0; i < 2; i++) begin
           if (arrive_hit[l][i] && result_offset[i] == 5'(k)) begin
--- a/rtl/lahore_sce.sv
+++ b/rtl/lahore_sce.sv
@@ -163,6 +163,7 @@
   lahore_control u_control (
     .clk               (clk),
     .rst               (rst),
+    .scan_en           (scan_en),
     .reg_clk_rising    (reg_clk_rising),
     .start_request     (start_request),
     .done_clear        (done_clear),
@@ -249,6 +250,7 @@
   lahore_walker u_walker (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .tile_start   (tile_start),
     .tile_voxels  (tile_voxels[8:0]),
     .walk_empty   (walk_empty),
@@ -287,6 +289,7 @@
   lahore_issue u_issue (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .voxel_valid   (voxel_valid),
     .voxel_ready   (voxel_ready),
     .voxel_x       (voxel_x),
--- a/rtl/lahore_walker.sv
+++ b/rtl/lahore_walker.sv
@@ -8,6 +8,7 @@
 module lahore_walker (
   input  logic       clk,
   input  logic       rst,
+  input  logic       scan_en,
   input  logic       tile_start,
   input  logic [8:0] tile_voxels,
   output logic       walk_empty,
@@ -115,6 +116,18 @@
   // of entering it.
   assign entered = walk_valid & ~walk_error & ~(level_q == ABOVE_ROOT && walk_byte == 8'd0);
 
+  // The walk state and the voxel registers change only on these events, and
+  // the walker spends most of a tile waiting on the occupancy reads and the
+  // issue unit.
+  logic walk_clock;
+
+  lahore_clock_gate u_gate (
+    .clk(clk),
+    .enable(tile_start | walk_valid | descend | emit | pop | (stop_q & out_free) | rst),
+    .test_enable(scan_en),
+    .gated_clock(walk_clock)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       active_q <= 1'b0;
@@ -158,7 +171,7 @@
   end
 
   // stack
-  always_ff @(posedge clk) begin
+  always_ff @(posedge walk_clock) begin
     if (tile_start) begin
       level_q <= ABOVE_ROOT;
       node_q <= 10'd0;
@@ -179,7 +192,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge walk_clock) begin
     for (int l = 0; l < 5; l++) begin
       if (entered && push_level == 3'(l)) begin
         remaining_q[l] <= walk_byte;
@@ -199,7 +212,7 @@
   end
 
   // Level l holds coordinate bit 4-l of the path.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge walk_clock) begin
     for (int l = 0; l < 4; l++) begin
       if (descend && level_q == 3'(l)) begin
         x_q[4 - l] <= octant[0];
@@ -220,7 +233,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge walk_clock) begin
     if (emit) begin
       voxel_x_q <= {x_q[4:1], octant[0]};
       voxel_y_q <= {y_q[4:1], octant[1]};
