--- a/rtl/lahore_regs.sv
+++ b/rtl/lahore_regs.sv
@@ -1,10 +1,12 @@
 // AXI4-Lite slave and register file on reg_clk.
 //
 // The slave raises its ready signals one cycle after it sees a request and
-// holds one write and one read response at a time. A CTRL write with START
-// raises start_request and gets its response once the core has taken or
-// refused the start, or at once with SLVERR while the core is in reset.
-// Core events arrive as held levels and are cleared with a one-cycle pulse.
+// holds one write and one read response at a time. A write is captured in
+// registers at its handshake and applied one cycle later, so no port reaches
+// the decode or the clock gates. A CTRL write with START raises start_request
+// and gets its response once the core has taken or refused the start, or at
+// once with SLVERR while the core is in reset. Core events arrive as held
+// levels and are cleared with a one-cycle pulse.
 module lahore_regs #(
   parameter int COLUMNS = 2
 ) (
@@ -86,6 +88,10 @@
   logic        scale_clock;
 
   logic        write_fire;
+  logic        write_fire_q;
+  logic [5:0]  write_address_q;
+  logic [31:0] write_data_q;
+  logic [3:0]  write_strobe_q;
   logic [5:0]  write_index;
   logic        write_bias;
   logic        write_scale;
@@ -115,24 +121,41 @@
   assign axi_rdata   = read_data_q;
   assign axi_rresp   = read_response_q;
 
-  // write decode
-  assign write_fire      = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
-  assign write_index     = axi_awaddr[7:2];
+  // write capture
+  assign write_fire = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
+
+  always_ff @(posedge reg_clk) begin
+    write_address_q <= axi_awaddr[7:2];
+    write_data_q    <= axi_wdata;
+    write_strobe_q  <= axi_wstrb;
+  end
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      write_fire_q <= 1'b0;
+    end else begin
+      write_fire_q <= write_fire;
+    end
+  end
+
+  // write decode, one cycle after the handshake
+  assign write_index     = write_address_q;
   assign write_bias      = write_index[5:4] == 2'b01;
   assign write_scale     = write_index[5:3] == 3'b100;
   assign write_read_only = (write_index >= HWCFG) & (write_index <= CYCLES);
   assign write_setup     = (write_index == LAYER) | write_bias | write_scale;
   assign write_defined   = (write_index <= IRQ_ENABLE) | write_setup | write_read_only;
-  assign write_start     = (write_index == CTRL) & axi_wstrb[0] & axi_wdata[0];
+  assign write_start     = (write_index == CTRL) & write_strobe_q[0] & write_data_q[0];
   assign write_refused   = write_setup & status_busy;
-  assign write_applied   = write_fire & ~write_refused;
+  assign write_applied   = write_fire_q & ~write_refused;
 
-  // A new write waits until the core has dropped its last start answer.
+  // A new write waits until the last one has been applied and the core has
+  // dropped its last start answer.
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       write_ready_q <= 1'b0;
     end else begin
-      write_ready_q <= ~write_ready_q & axi_awvalid & axi_wvalid & ~write_valid_q
+      write_ready_q <= ~write_ready_q & axi_awvalid & axi_wvalid & ~write_fire_q & ~write_valid_q
                      & ~start_request & ~start_taken & ~start_refused;
     end
   end
@@ -143,7 +166,7 @@
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       start_request <= 1'b0;
-    end else if (write_fire & write_start & ~status_core_reset) begin
+    end else if (write_fire_q & write_start & ~status_core_reset) begin
       start_request <= 1'b1;
     end else if (start_answer) begin
       start_request <= 1'b0;
@@ -154,7 +177,7 @@
     if (reg_rst) begin
       write_valid_q    <= 1'b0;
       write_response_q <= OKAY;
-    end else if (write_fire & ~(write_start & ~status_core_reset)) begin
+    end else if (write_fire_q & ~(write_start & ~status_core_reset)) begin
       write_valid_q    <= 1'b1;
       write_response_q <= (write_defined & ~write_refused & ~write_start) ? OKAY : SLVERR;
     end else if (start_answer) begin
@@ -166,7 +189,7 @@
   end
 
   // A new event wins over a W1C in the same cycle.
-  assign status_clear = write_fire & (write_index == STATUS) & axi_wstrb[0];
+  assign status_clear = write_fire_q & (write_index == STATUS) & write_strobe_q[0];
   assign done_new     = done_held & ~done_clear;
   assign perr_new     = perr_held & ~perr_clear;
 
@@ -179,8 +202,8 @@
     end else begin
       done_clear    <= done_new;
       perr_clear    <= perr_new;
-      status_done_q <= done_new | (status_done_q & ~(status_clear & axi_wdata[1]));
-      status_perr_q <= perr_new | (status_perr_q & ~(status_clear & axi_wdata[2]));
+      status_done_q <= done_new | (status_done_q & ~(status_clear & write_data_q[1]));
+      status_perr_q <= perr_new | (status_perr_q & ~(status_clear & write_data_q[2]));
     end
   end
 
@@ -194,8 +217,8 @@
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       irq_enable_q <= '0;
-    end else if (write_fire & (write_index == IRQ_ENABLE) & axi_wstrb[0]) begin
-      irq_enable_q <= axi_wdata[2:1];
+    end else if (write_fire_q & (write_index == IRQ_ENABLE) & write_strobe_q[0]) begin
+      irq_enable_q <= write_data_q[2:1];
     end
   end
 
@@ -214,14 +237,14 @@
       relu        <= 1'b0;
       perr_inject <= 1'b0;
     end else if (write_applied & (write_index == LAYER)) begin
-      if (axi_wstrb[0]) begin
-        shift <= axi_wdata[5:0];
+      if (write_strobe_q[0]) begin
+        shift <= write_data_q[5:0];
       end
-      if (axi_wstrb[1]) begin
-        relu <= axi_wdata[8];
+      if (write_strobe_q[1]) begin
+        relu <= write_data_q[8];
       end
-      if (axi_wstrb[2]) begin
-        perr_inject <= axi_wdata[16];
+      if (write_strobe_q[2]) begin
+        perr_inject <= write_data_q[16];
       end
     end
   end
@@ -240,8 +263,8 @@
         bias_q[c] <= '0;
       end else if (write_applied & write_bias & (write_index[3:0] == 4'(c))) begin
         for (int b = 0; b < 4; b++) begin
-          if (axi_wstrb[b]) begin
-            bias_q[c][8 * b +: 8] <= axi_wdata[8 * b +: 8];
+          if (write_strobe_q[b]) begin
+            bias_q[c][8 * b +: 8] <= write_data_q[8 * b +: 8];
           end
         end
       end
@@ -262,8 +285,8 @@
         scale_q[c] <= 16'd1;
       end else if (write_applied & write_scale & (write_index[2:0] == 3'(c / 2))) begin
         for (int b = 0; b < 2; b++) begin
-          if (axi_wstrb[2 * (c % 2) + b]) begin
-            scale_q[c][8 * b +: 8] <= axi_wdata[16 * (c % 2) + 8 * b +: 8];
+          if (write_strobe_q[2 * (c % 2) + b]) begin
+            scale_q[c][8 * b +: 8] <= write_data_q[16 * (c % 2) + 8 * b +: 8];
           end
         end
       end
