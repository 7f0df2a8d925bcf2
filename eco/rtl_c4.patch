--- a/rtl/lahore_sce.sv
+++ b/rtl/lahore_sce.sv
@@ -6,7 +6,7 @@
 // streams every hit through the multiplier array, whose accumulators are
 // requantized into one output row per voxel.
 module lahore_sce #(
-  parameter int COLUMNS = 2
+  parameter int COLUMNS = 4
 ) (
   input  logic         clk,
   input  logic         reg_phase,
