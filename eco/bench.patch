--- a/tb/lahore_sce_tb.sv
+++ b/tb/lahore_sce_tb.sv
@@ -90,6 +90,14 @@
   int face_blocks = 4;
   int edge_patterns = 2;
   int empty_tiles = 16;
+  int burst_length = 16;
+  int burst_modes = 2;
+  int setup_trials = 6;
+  int w1c_slots = 10;
+  int read_attempts = 12;
+  int read_offsets = 3;
+  int bvalid_reads = 2;
+  int drop_trials = 9;
 
   // ------------------------------------------------------------------
   // Clocks
@@ -328,6 +336,18 @@
       end
   endfunction
 
+  // row of voxel 0 with one case register replaced
+  function automatic logic [127:0] row_with(int index, logic [31:0] value);
+    logic [31:0] registers [0:25];
+    logic [127:0] row;
+    registers = case_registers;
+    registers[index] = value;
+    for (int o = 0; o < channels; o++)
+      row[8 * o +: 8] = requantize(accumulator[0][o], registers[1 + o], registers[17 + o / 2][16 * (o % 2) +: 16], registers[0][5:0],
+                                   registers[0][8]);
+    return row;
+  endfunction
+
   // Breadth-first occupancy image of the voxels marked in a map indexed by
   // Morton code. Within a level, breadth-first order is Morton order.
   bit [32767:0] voxel_map = '0;
@@ -563,12 +583,66 @@
     reg_reset_fell = 1'b0;
   end
 
+  // Write order and response timing. A write stays open from its handshake
+  // until its response is accepted, and no ready may rise while it is open.
+  // Every response but that of a START rises at the edge after the handshake.
+  bit write_open = 1'b0;
+  bit open_start = 1'b0;
+  longint open_edge = -1;
+  int open_resets = 0;
+  logic [7:0] open_address = '0;
+  longint write_handshakes = 0;
+  longint responses_timed = 0;
+  logic previous_irq = 1'b0;
+  longint irq_rise_edge = -1;
+
+  always @(posedge reg_clock) begin
+    longint edge_now;
+    bit handshake;
+    edge_now = reg_cycle();
+    handshake = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
+    if (open_resets != reg_resets || !reg_rst_n) write_open = 1'b0;
+    if (checks_on && reg_rst_n) begin
+      if (axi_awready !== axi_wready) fail($sformatf("awready %0b and wready %0b differ", axi_awready, axi_wready));
+      if ((axi_awready || axi_wready) && !(axi_awvalid && axi_wvalid))
+        fail($sformatf("write ready up with awvalid %0b and wvalid %0b", axi_awvalid, axi_wvalid));
+      if (write_open && handshake)
+        fail($sformatf("write to %h taken at edge %0d before the response to the write to %h taken at edge %0d was accepted", axi_awaddr,
+                       edge_now, open_address, open_edge));
+      else if (write_open && (axi_awready || axi_wready))
+        fail($sformatf("write ready up at edge %0d while the write to %h taken at edge %0d is open", edge_now, open_address, open_edge));
+      if (write_open && edge_now == open_edge + 1 && axi_bvalid)
+        fail($sformatf("bvalid rose at the handshake edge of the write to %h", open_address));
+      if (write_open && !open_start && edge_now == open_edge + 2) begin
+        if (!axi_bvalid) fail($sformatf("bvalid still low one edge after the handshake of the write to %h", open_address));
+        else responses_timed++;
+      end
+    end
+    if (axi_bvalid && axi_bready) write_open = 1'b0;
+    if (handshake && reg_rst_n) begin
+      write_open = 1'b1;
+      open_edge = edge_now;
+      open_address = axi_awaddr;
+      open_start = axi_awaddr[7:2] == CTRL[7:2] && axi_wstrb[0] && axi_wdata[0];
+      open_resets = reg_resets;
+      write_handshakes++;
+    end
+
+    // irq as sampled here rose at the edge before
+    if (irq === 1'b1 && previous_irq !== 1'b1) irq_rise_edge = edge_now - 1;
+    previous_irq = irq;
+  end
+
   // ------------------------------------------------------------------
   // AXI4-Lite master, one process for each direction
 
   longint write_taken_cycle = -1;
+  longint write_applied_cycle = -1;
+  longint write_taken_edge = -1;
   longint read_taken_cycle = -1;
+  longint read_taken_edge = -1;
   logic irq_after_write = 1'b0;
+  logic irq_at_apply = 1'b0;
   int response_limit = 200000;
 
   bit write_claimed = 1'b0;
@@ -583,6 +657,7 @@
 
   bit read_claimed = 1'b0;
   bit read_go = 1'b0;
+  bit read_at_once = 1'b0;
   logic [7:0] read_address = '0;
   int read_address_lag = 0;
   int read_response_lag = 0;
@@ -630,6 +705,8 @@
       taken = reg_cycle();
       if (resets == reg_resets) begin
         write_taken_cycle = core_cycle();
+        write_applied_cycle = write_taken_cycle + (test_clocking ? 1 : 2);
+        write_taken_edge = taken;
         if (write_address[7:2] == IRQ_ENABLE[7:2]) begin
           enable_before = enable_now;
           for (int b = 0; b < 4; b++) if (write_strobe[b]) enable_now[8 * b +: 8] = write_data[8 * b +: 8];
@@ -643,10 +720,12 @@
 
       // response
       cycle = 0;
+      irq_at_apply = 1'bx;
       while (resets == reg_resets) begin
         axi_bready = cycle >= write_response_lag;
         @(posedge reg_clock);
-        if (reg_cycle() == taken + 2) irq_after_write = irq;
+        if (reg_cycle() == taken + 2) irq_at_apply = irq;
+        if (reg_cycle() == taken + 3) irq_after_write = irq;
         if (resets != reg_resets) break;
         if (axi_bvalid && axi_bready) begin
           write_response = int'(axi_bresp);
@@ -658,8 +737,11 @@
       end
       if (resets == reg_resets) #(drive_ns);
       axi_bready = 1'b0;
-      if (resets == reg_resets && reg_cycle() < taken + 2) begin
+
+      // irq follows the applied write by one edge
+      while (resets == reg_resets && reg_cycle() < taken + 3) begin
         @(posedge reg_clock);
+        if (reg_cycle() == taken + 2) irq_at_apply = irq;
         irq_after_write = irq;
         #(drive_ns);
       end
@@ -677,7 +759,10 @@
       wait (read_go);
       read_response = ABORTED;
       read_data = '0;
-      reg_step(1);
+
+      // a caller at a drive point may have the address presented there
+      if (read_at_once) read_at_once = 1'b0;
+      else reg_step(1);
       while (!reg_rst_n) reg_step(1);
       resets = reg_resets;
       cycle = 0;
@@ -696,8 +781,11 @@
         #(drive_ns);
       end
       taken = reg_cycle();
-      if (resets == reg_resets) read_taken_cycle = core_cycle();
-      enable = enable_edge < taken ? enable_now : enable_before;
+      if (resets == reg_resets) begin
+        read_taken_cycle = core_cycle();
+        read_taken_edge = taken;
+      end
+      enable = enable_edge + 1 < taken ? enable_now : enable_before;
       #(drive_ns);
       axi_arvalid = 1'b0;
 
@@ -789,8 +877,99 @@
       fail($sformatf("STATUS.DONE set after %0d of %0d rows", rows_taken, expect_count));
   endtask
 
+  task automatic check_irq_at_apply(logic expected, string what);
+    if (irq_at_apply !== expected)
+      fail($sformatf("irq %0b already at the edge that applied %s, expected %0b", irq_at_apply, what, expected));
+  endtask
+
   task automatic check_irq_after_write(logic expected, string what);
-    if (irq_after_write !== expected) fail($sformatf("irq %0b two register cycles after %s, expected %0b", irq_after_write, what, expected));
+    if (irq_after_write !== expected)
+      fail($sformatf("irq %0b two register cycles after %s was applied, expected %0b", irq_after_write, what, expected));
+  endtask
+
+  // Back-to-back writes with bready at 1. Each write is presented at the
+  // drive point after the response to the one before is accepted, or, when
+  // pipelined, after its handshake, so that its valid signals stand while
+  // that response is open. IRQ_ENABLE is left out, since the read master's
+  // irq check follows only the single writes.
+  int burst_count = 0;
+  bit burst_pipelined = 1'b0;
+  logic [7:0] burst_address [0:15];
+  logic [31:0] burst_data [0:15];
+  logic [3:0] burst_strobe [0:15];
+  int burst_response [0:15];
+  longint burst_taken [0:15];
+  longint burst_taken_cycle [0:15];
+  longint burst_answered [0:15];
+  bit burst_go = 1'b0;
+
+  initial begin : burst_master
+    int next;
+    int answered;
+    int resets;
+    int cycle;
+    bit presented;
+    forever begin
+      wait (burst_go);
+      for (int i = 0; i < burst_count; i++) burst_response[i] = ABORTED;
+      reg_step(1);
+      while (!reg_rst_n) reg_step(1);
+      resets = reg_resets;
+      next = 0;
+      answered = 0;
+      cycle = 0;
+      presented = 1'b0;
+      axi_bready = 1'b1;
+      while (answered < burst_count && resets == reg_resets) begin
+        if (!presented && next < burst_count && (burst_pipelined || answered == next)) begin
+          axi_awvalid = 1'b1;
+          axi_awaddr = burst_address[next];
+          axi_wvalid = 1'b1;
+          axi_wdata = burst_data[next];
+          axi_wstrb = burst_strobe[next];
+          presented = 1'b1;
+        end
+        @(posedge reg_clock);
+        if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
+          burst_taken[next] = reg_cycle();
+          burst_taken_cycle[next] = core_cycle();
+          next++;
+          presented = 1'b0;
+        end
+        if (axi_bvalid && axi_bready && answered < next) begin
+          burst_response[answered] = int'(axi_bresp);
+          burst_answered[answered] = reg_cycle();
+          answered++;
+        end
+        cycle++;
+        if (cycle > response_limit) fatal($sformatf("back-to-back writes stalled after %0d of %0d responses", answered, burst_count));
+        #(drive_ns);
+        if (!presented) begin
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+        end
+      end
+      axi_awvalid = 1'b0;
+      axi_wvalid = 1'b0;
+      axi_bready = 1'b0;
+      burst_go = 1'b0;
+    end
+  end
+
+  function automatic void burst_set(int index, logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
+    burst_address[index] = address;
+    burst_data[index] = data;
+    burst_strobe[index] = strobe;
+  endfunction
+
+  task automatic write_burst(int count, bit pipelined);
+    wait (!write_claimed);
+    write_claimed = 1'b1;
+    burst_count = count;
+    burst_pipelined = pipelined;
+    burst_go = 1'b1;
+    wait (!burst_go);
+    write_claimed = 1'b0;
   endtask
 
   // ------------------------------------------------------------------
@@ -1134,8 +1313,10 @@
           check_irq_after_write(1'b0, "IRQ_ENABLE cleared");
           write_expect(IRQ_ENABLE, DONE_BIT | PERR_BIT, OKAY);
           check_irq_after_write(1'b1, "IRQ_ENABLE set with DONE pending");
+          check_irq_at_apply(1'b0, "IRQ_ENABLE set with DONE pending");
           write_expect(STATUS, DONE_BIT | PERR_BIT, OKAY);
           check_irq_after_write(1'b0, "DONE and PERR cleared");
+          check_irq_at_apply(1'b1, "DONE and PERR cleared");
           read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
           write_expect(IRQ_ENABLE, case_registers[25], OKAY);
           rows_open = 1'b0;
@@ -1574,7 +1755,7 @@
       load_images(1'b0);
       for (int length = 4; length <= counter_registers + 2; length += 2)
         for (int fall_phase = 0; fall_phase < counter_registers / 2; fall_phase++)
-          for (int slot = -2; slot <= length / 2 + 2; slot++) begin
+          for (int slot = -3; slot <= length / 2 + 2; slot++) begin
             clear_status();
             reg_step(1);
             origin = $realtime + 8 * period_ns;
@@ -1590,14 +1771,14 @@
             release_edge = edge_after(core_rise_time) + 2;
             core_step(60);
             read_status(status);
-            $display("START taken at edge %0d of a core reset over edges %0d to %0d: response %0d, STATUS %h",
-                     write_taken_cycle - fall_edge, 0, release_edge - fall_edge, response, status);
-            if (write_taken_cycle >= fall_edge && write_taken_cycle <= release_edge && response != SLVERR)
-              fail($sformatf("CTRL.START at edge %0d of a core reset held from edge %0d to %0d answered %0d", write_taken_cycle,
-                             fall_edge, release_edge, response));
-            if (write_taken_cycle > release_edge && (response != OKAY || !status[1]))
-              fail($sformatf("CTRL.START at edge %0d, %0d edges after a core reset held from edge %0d to %0d, answered %0d, STATUS %h",
-                             write_taken_cycle, write_taken_cycle - release_edge, fall_edge, release_edge, response, status));
+            $display("START applied at edge %0d of a core reset over edges %0d to %0d: response %0d, STATUS %h",
+                     write_applied_cycle - fall_edge, 0, release_edge - fall_edge, response, status);
+            if (write_applied_cycle >= fall_edge && write_applied_cycle <= release_edge && response != SLVERR)
+              fail($sformatf("CTRL.START applied at edge %0d of a core reset held from edge %0d to %0d answered %0d",
+                             write_applied_cycle, fall_edge, release_edge, response));
+            if (write_applied_cycle > release_edge && (response != OKAY || !status[1]))
+              fail($sformatf("CTRL.START applied at edge %0d, %0d edges after a core reset from edge %0d to %0d, answered %0d, STATUS %h",
+                             write_applied_cycle, write_applied_cycle - release_edge, fall_edge, release_edge, response, status));
             if (response == SLVERR && status !== 32'h0) fail($sformatf("CTRL.START answered SLVERR and STATUS is %h", status));
             if (response != OKAY && response != SLVERR) fail($sformatf("CTRL.START answered %0d", response));
             plan_case(1'b0, 0, 0, 0, 1'b0);
@@ -1616,6 +1797,8 @@
     logic [31:0] value;
     logic [31:0] status;
     logic [31:0] counters [0:3];
+    logic [7:0] address;
+    logic [31:0] data;
     real phase;
     wait (tests_go);
     if (test_name == "reg_reset") begin
@@ -1704,6 +1887,34 @@
       configure();
       load_images(1'b0);
       rerun_tile();
+
+      // A register reset that falls between the handshake edge of a write and
+      // the next edge drops the write. A START so dropped runs no tile on the
+      // loaded images, and no row is expected.
+      for (int trial = 0; trial < drop_trials; trial++) begin
+        address = trial < 3 ? LAYER : trial < 6 ? 8'(BIAS + 4 * trial) : CTRL;
+        data = trial < 3 ? 32'h0000_0105 : trial < 6 ? 32'h1234_5678 : 32'h1;
+        phase = 0.1 + 0.4 * (trial % 3);
+        fork
+          axi_write_detail(address, data, 4'hF, 0, 0, 0, response);
+          begin
+            do @(posedge reg_clock); while (!(axi_awvalid && axi_awready && axi_wvalid && axi_wready));
+            pulse_reg_reset(phase * 2.0 * period_ns, 10 * period_ns);
+          end
+        join
+        if (response != ABORTED)
+          fail($sformatf("write to %h answered %0d through a register reset %.1f register cycles after its handshake", address, response,
+                         phase));
+        if (address == CTRL) begin
+          core_step(600);
+          read_status(status);
+          if (status !== 32'h0) fail($sformatf("STATUS %h after CTRL.START dropped by a register reset", status));
+        end else begin
+          read_expect(address, 32'h0, 32'hFFFF_FFFF);
+          reg_step(20);
+          read_expect(address, 32'h0, 32'hFFFF_FFFF);
+        end
+      end
       test_done = 1'b1;
     end
   end
@@ -1765,12 +1976,12 @@
     done = status[1];
     if (core) begin
       fall_edge = edge_after(core_fall_time);
-      release_edge = edge_after(core_rise_time) + 1;
-      if (trial_response != ABORTED && write_taken_cycle >= fall_edge && write_taken_cycle <= release_edge && trial_response != SLVERR)
-        fail($sformatf("CTRL.START at edge %0d of a core reset held from edge %0d to %0d answered %0d", write_taken_cycle, fall_edge,
-                       release_edge, trial_response));
-      if (trial_response != ABORTED && write_taken_cycle > release_edge && (trial_response != OKAY || !done))
-        fail($sformatf("CTRL.START at edge %0d, after a core reset held to edge %0d, answered %0d, STATUS %h", write_taken_cycle,
+      release_edge = edge_after(core_rise_time) + 2;
+      if (trial_response != ABORTED && write_applied_cycle >= fall_edge && write_applied_cycle <= release_edge && trial_response != SLVERR)
+        fail($sformatf("CTRL.START applied at edge %0d of a core reset held from edge %0d to %0d answered %0d", write_applied_cycle,
+                       fall_edge, release_edge, trial_response));
+      if (trial_response != ABORTED && write_applied_cycle > release_edge && (trial_response != OKAY || !done))
+        fail($sformatf("CTRL.START applied at edge %0d, after a core reset held to edge %0d, answered %0d, STATUS %h", write_applied_cycle,
                        release_edge, trial_response, status));
       if (trial_response == SLVERR && status !== 32'h0)
         fail($sformatf("CTRL.START answered SLVERR and STATUS is %h", status));
@@ -1874,7 +2085,7 @@
 
       // across the CTRL.START transfer from reg_clk to clk
       for (int kind = 1; kind < counter_registers; kind++)
-        for (int offset = -2; offset <= 2 * counter_registers; offset++) start_trial(kind[0], kind[1], offset);
+        for (int offset = -2; offset <= 2 * counter_registers + 2; offset++) start_trial(kind[0], kind[1], offset);
 
       // across the completion transfer from clk to reg_clk
       for (int core = 0; core < counter_registers / 2; core++)
@@ -1913,6 +2124,19 @@
     bit found;
     int found_read_lag;
     int found_write_lag;
+    int index;
+    int offset;
+    int coincided;
+    int write_response;
+    int read_lags [0:2];
+    int write_lags [0:2];
+    longint applied;
+    longint done_edge;
+    logic [7:0] address;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] wrong;
+    logic [31:0] nodes;
     wait (tests_go);
     if (test_name == "axi") begin
       parse_cases("corners,single");
@@ -2051,6 +2275,189 @@
 
       // the tile once more, after the refused writes
       rerun_tile();
+
+      // back-to-back writes, each after the response before and then pipelined
+      axi_read(NODES, nodes, response);
+      for (int pipelined = 0; pipelined < burst_modes; pipelined++) begin
+        for (int i = 0; i < channels / 2; i++) burst_set(i, 8'(BIAS + 4 * (i + 8 * pipelined)), $urandom, 4'hF);
+        burst_set(8, 8'(SCALE + 8 * pipelined), $urandom, 4'hF);
+        burst_set(9, 8'(SCALE + 8 * pipelined + 4), $urandom, 4'hF);
+        burst_set(10, LAYER, $urandom & 32'h0000_013F, 4'hF);
+        burst_set(11, 8'h24 + 8'(4 * pipelined), $urandom, 4'hF);
+        burst_set(12, STATUS, DONE_BIT | PERR_BIT, 4'hF);
+        burst_set(13, NODES, $urandom, 4'hF);
+        burst_set(14, CTRL, 32'hFFFF_FFFE, 4'hF);
+        burst_set(15, 8'(BIAS + 4 * (3 + 8 * pipelined)), $urandom, 4'b0101);
+        write_burst(burst_length, pipelined[0]);
+        for (int i = 0; i < burst_length; i++) begin
+          if (burst_response[i] != (i == 11 ? SLVERR : OKAY))
+            fail($sformatf("back-to-back write %0d to %h answered %0d", i, burst_address[i], burst_response[i]));
+          if (i > 0 && pipelined == 1 && burst_taken[i] - burst_taken[i - 1] != 4)
+            fail($sformatf("pipelined write %0d taken %0d edges after the one before, expected 4", i, burst_taken[i] - burst_taken[i - 1]));
+        end
+        $display("back-to-back writes, pipelined %0d: taken %0d edges apart, response accepted %0d edges after the handshake", pipelined,
+                 burst_taken[1] - burst_taken[0], burst_answered[0] - burst_taken[0]);
+        for (int i = 0; i < channels / 2; i++)
+          read_expect(burst_address[i], i == 3 ? merge(burst_data[i], burst_data[15], 4'b0101) : burst_data[i], 32'hFFFF_FFFF);
+        read_expect(burst_address[8], burst_data[8], 32'hFFFF_FFFF);
+        read_expect(burst_address[9], burst_data[9], 32'hFFFF_FFFF);
+        read_expect(LAYER, burst_data[10], 32'hFFFF_FFFF);
+        read_expect(NODES, nodes, 32'hFFFF_FFFF);
+        read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
+      end
+
+      // A setup write followed at once by CTRL.START, then CTRL.START followed
+      // at once by a setup write, which is refused. Each wrong value is one that
+      // changes the row of the single-voxel tile.
+      read_case("single");
+      model_default_rows();
+      clear_status();
+      configure();
+      load_images(1'b0);
+      for (int trial = 0; trial < setup_trials; trial++) begin
+        index = trial % 3 == 0 ? 0 : trial % 3 == 1 ? 1 + $urandom_range(15) : 17 + $urandom_range(7);
+        address = index == 0 ? LAYER : index < 17 ? 8'(BIAS + 4 * (index - 1)) : 8'(SCALE + 4 * (index - 17));
+        wrong = index == 0 ? case_registers[0] ^ 32'h0000_0107 : index < 17 ? case_registers[index] + 32'h0100_0000 : 32'h0;
+        if (row_with(index, wrong) === case_rows[0]) fatal($sformatf("%h written to %h leaves the row as it is", wrong, address));
+
+        write_expect(address, wrong, OKAY);
+        clear_status();
+        expect_case_rows();
+        burst_set(0, address, case_registers[index], 4'hF);
+        burst_set(1, CTRL, 32'h1, 4'h1);
+        write_burst(2, trial >= setup_trials / 2);
+        start_cycle = burst_taken_cycle[1];
+        tile_window = 1'b1;
+        if (burst_response[0] != OKAY || burst_response[1] != OKAY)
+          fail($sformatf("write to %h and CTRL.START at once answered %0d and %0d", address, burst_response[0], burst_response[1]));
+        wait_done(0);
+        finish_tile(1'b0);
+
+        clear_status();
+        expect_case_rows();
+        ready_percent = 0;
+        burst_set(0, CTRL, 32'h1, 4'h1);
+        burst_set(1, address, wrong, 4'hF);
+        write_burst(2, trial >= setup_trials / 2);
+        start_cycle = burst_taken_cycle[0];
+        tile_window = 1'b1;
+        if (burst_response[0] != OKAY || burst_response[1] != SLVERR)
+          fail($sformatf("CTRL.START and a write to %h at once answered %0d and %0d", address, burst_response[0], burst_response[1]));
+        read_expect(address, case_registers[index], 32'hFFFF_FFFF);
+        read_status(status);
+        if (status !== BUSY_BIT) fail($sformatf("STATUS %h after CTRL.START was answered", status));
+        ready_percent = 100;
+        wait_done(0);
+        finish_tile(1'b0);
+      end
+
+      // W1C of DONE at ten edges around the edge that sets DONE, which is
+      // found from the rise of irq
+      write_expect(IRQ_ENABLE, DONE_BIT, OKAY);
+      coincided = 0;
+      for (int slot = 0; slot < w1c_slots; slot++) begin
+        clear_status();
+        expect_case_rows();
+        ready_percent = 0;
+        start_tile();
+        wait (out_valid);
+        core_step(3);
+        irq_rise_edge = -1;
+        fork
+          begin
+            #(15 * period_ns);
+            ready_percent = 100;
+          end
+          begin
+            #(2 * slot * period_ns);
+            axi_write(STATUS, DONE_BIT, response);
+          end
+        join
+        core_step(40);
+        read_status(status);
+        applied = write_taken_edge + 1;
+        done_edge = irq_rise_edge - 1;
+        $display("W1C of DONE applied at edge %0d, DONE set at edge %0d: STATUS %h", applied, done_edge, status);
+        if (rows_taken != expect_count) fail($sformatf("%0d of %0d rows after the W1C trial", rows_taken, expect_count));
+        else if (irq_rise_edge < 0) fail($sformatf("tile done but irq never rose, with a W1C of DONE applied at edge %0d", applied));
+        else begin
+          if (status[1] !== (done_edge >= applied))
+            fail($sformatf("STATUS.DONE %0b after DONE was set at edge %0d and a W1C of DONE applied at edge %0d", status[1], done_edge,
+                           applied));
+          if (done_edge == applied) coincided++;
+        end
+        rows_open = 1'b0;
+        tile_window = 1'b0;
+      end
+      if (coincided == 0) fail("no W1C of DONE was applied at the edge that set DONE");
+      clear_status();
+      write_expect(IRQ_ENABLE, case_registers[25], OKAY);
+
+      // Reads against a write, by the edge of the read from the handshake edge
+      // T. Reads at T and T+1 return the old value.
+      foreach (read_lags[i]) read_lags[i] = -1;
+      for (int attempt = 0; attempt < read_attempts; attempt++) begin
+        address = 8'(BIAS + 4 * attempt);
+        old_value = $urandom;
+        new_value = ~old_value;
+        write_expect(address, old_value, OKAY);
+        fork
+          axi_read_detail(address, attempt % 6, 0, value, response);
+          axi_write_detail(address, new_value, 4'hF, attempt / 6, attempt / 6, 0, write_response);
+        join
+        offset = int'(read_taken_edge - write_taken_edge);
+        expected = offset <= 1 ? old_value : new_value;
+        if (response != OKAY || write_response != OKAY || value !== expected)
+          fail($sformatf("read taken %0d edges after the handshake of a write to %h returned %h (response %0d), expected %h", offset,
+                         address, value, response, expected));
+        if (offset >= 0 && offset <= 2 && read_lags[offset] < 0) begin
+          read_lags[offset] = attempt % 6;
+          write_lags[offset] = attempt / 6;
+        end
+      end
+
+      // the same for a W1C of STATUS
+      configure();
+      for (int target = 0; target < read_offsets; target++) begin
+        if (read_lags[target] < 0) begin
+          fail($sformatf("no read was taken at edge T+%0d of a write", target));
+          continue;
+        end
+        clear_status();
+        expect_case_rows();
+        start_tile();
+        wait_done(0);
+        rows_open = 1'b0;
+        tile_window = 1'b0;
+        fork
+          axi_read_detail(STATUS, read_lags[target], 0, value, response);
+          axi_write_detail(STATUS, DONE_BIT, 4'hF, write_lags[target], write_lags[target], 0, write_response);
+        join
+        offset = int'(read_taken_edge - write_taken_edge);
+        if (offset != target) fail($sformatf("STATUS read taken %0d edges after the handshake of its W1C, aimed at %0d", offset, target));
+        else if (value !== (target <= 1 ? DONE_BIT : 32'h0))
+          fail($sformatf("STATUS read taken at edge T+%0d of a W1C of DONE returned %h", target, value));
+        read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
+      end
+
+      // a read presented at the drive point at which bvalid is first seen, bready held back or not
+      for (int lag = 0; lag < bvalid_reads; lag++) begin
+        address = 8'(BIAS + 4 * (14 + lag));
+        old_value = $urandom;
+        new_value = ~old_value;
+        write_expect(address, old_value, OKAY);
+        fork
+          axi_write_detail(address, new_value, 4'hF, 0, 0, 5 * lag, write_response);
+          begin
+            do reg_step(1); while (!axi_bvalid);
+            read_at_once = 1'b1;
+            axi_read_detail(address, 0, 0, value, response);
+          end
+        join
+        $display("read issued once bvalid was seen, taken %0d edges after the handshake", read_taken_edge - write_taken_edge);
+        if (response != OKAY || value !== new_value)
+          fail($sformatf("read issued after bvalid returned %h (response %0d), not the new value %h", value, response, new_value));
+      end
       test_done = 1'b1;
     end
   end
@@ -2236,6 +2643,17 @@
     end
     for (int c = 0; c < channels; c++) read_expect(8'(BIAS + 4 * c), 32'h0101_0101 * c, 32'hFFFF_FFFF);
     for (int j = 0; j < scale_words; j++) read_expect(8'(SCALE + 4 * j), merge(32'h0001_0001, 32'hFFFF_FFFF, 4'(j + 1)), 32'hFFFF_FFFF);
+
+    // pipelined writes on clk
+    for (int c = 0; c < channels; c++) burst_set(c, 8'(BIAS + 4 * c), $urandom, 4'hF);
+    write_burst(channels, 1'b1);
+    for (int c = 0; c < channels; c++) begin
+      if (burst_response[c] != OKAY)
+        fail($sformatf("pipelined write to %h answered %0d in test mode", burst_address[c], burst_response[c]));
+      if (c > 0 && burst_taken[c] - burst_taken[c - 1] != 4)
+        fail($sformatf("pipelined write %0d taken %0d edges after the one before in test mode", c, burst_taken[c] - burst_taken[c - 1]));
+      read_expect(burst_address[c], burst_data[c], 32'hFFFF_FFFF);
+    end
     write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
     read_expect(IRQ_ENABLE, 32'h6, 32'hFFFF_FFFF);
     found = 1'b0;
@@ -2326,6 +2744,7 @@
       wait (test_mode_done);
     end
     core_step(20);
+    $display("%0d writes taken, %0d responses timed at the edge after the handshake", write_handshakes, responses_timed);
     conclude();
   end
 endmodule
