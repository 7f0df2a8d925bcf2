diff -ruN a/tb/lahore_sce_store_tb.sv b/tb/lahore_sce_store_tb.sv
--- a/tb/lahore_sce_store_tb.sv
+++ b/tb/lahore_sce_store_tb.sv
@@ -0,0 +1,19 @@
+// Lahore-SCE testbench with a view of the occupancy macros' contents
+module lahore_sce_store_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  lahore_sce_tb bench ();
+
+  initial begin
+    lahore_sce_tb_pkg::store_view = 1'b1;
+    forever begin
+      wait (lahore_sce_tb_pkg::store_view_requests != lahore_sce_tb_pkg::store_view_served);
+      for (int address = 0; address < 256; address++) begin
+        lahore_sce_tb_pkg::store_words[0][address] = bench.dut.u_occ0.u_macro.mem[address];
+        lahore_sce_tb_pkg::store_words[1][address] = bench.dut.u_occ1.u_macro.mem[address];
+      end
+      lahore_sce_tb_pkg::store_view_served = lahore_sce_tb_pkg::store_view_requests;
+    end
+  end
+endmodule
diff -ruN a/tb/lahore_sce_tb.sv b/tb/lahore_sce_tb.sv
--- a/tb/lahore_sce_tb.sv
+++ b/tb/lahore_sce_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [31:0] CORE_RESET_BIT = 32'h08;
   localparam logic [31:0] PENDING_BIT = 32'h10;
   localparam logic [31:0] INJECT_BIT = 32'h0001_0000;
+  localparam logic [31:0] LAYER_FIELDS = 32'h000F_013F;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -596,9 +597,43 @@
   logic previous_irq = 1'b0;
   longint irq_rise_edge = -1;
 
+  // A START write is answered at T+2, or at T+3 in test mode, but at T+1
+  // with SLVERR when it finds the core in reset at T+1. Just after a core
+  // reset falls the register file may not see it yet, so either edge is
+  // allowed there, and in test mode at any edge near a core reset.
+  localparam int START_EDGE = 2;
+  localparam int START_EDGE_TEST = 3;
+  localparam int START_EDGE_RESET = 1;
+  localparam int FALL_EDGES_UNSEEN = 3;
+  localparam int START_OUT_OF_RESET = 0;
+  localparam int START_IN_RESET = 1;
+  localparam int START_EITHER = 2;
+  real core_pin_fall_time = -1.0;
+  real core_pin_rise_time = -1.0;
+  int start_class = START_OUT_OF_RESET;
+  bit start_answered = 1'b0;
+  longint start_responses_timed [0:2] = '{0, 0, 0};
+
+  always @(negedge rst_n) core_pin_fall_time = $realtime;
+  always @(posedge rst_n) core_pin_rise_time = $realtime;
+
+  // the core's reset as the register file sees it at core edge c
+  function automatic int core_reset_class(longint c);
+    longint fall_edge;
+    longint release_edge;
+    if (core_pin_fall_time < 0.0) return START_OUT_OF_RESET;
+    fall_edge = edge_after(core_pin_fall_time);
+    release_edge = core_pin_rise_time > core_pin_fall_time ? edge_after(core_pin_rise_time) + 2 : longint'(1) << 40;
+    if (test_clocking) return c <= release_edge + 4 ? START_EITHER : START_OUT_OF_RESET;
+    if (c > release_edge) return START_OUT_OF_RESET;
+    return c - fall_edge >= FALL_EDGES_UNSEEN ? START_IN_RESET : START_EITHER;
+  endfunction
+
   always @(posedge reg_clock) begin
     longint edge_now;
     bit handshake;
+    int latest;
+    int rise;
     edge_now = reg_cycle();
     handshake = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
     if (open_resets != reg_resets || !reg_rst_n) write_open = 1'b0;
@@ -617,6 +652,27 @@
         if (!axi_bvalid) fail($sformatf("bvalid still low one edge after the handshake of the write to %h", open_address));
         else responses_timed++;
       end
+
+      // START response by the core's state at T+1
+      latest = test_clocking ? START_EDGE_TEST : START_EDGE;
+      if (write_open && open_start && edge_now == open_edge + 1)
+        start_class = core_reset_class(core_cycle());
+      if (write_open && open_start && !start_answered && axi_bvalid) begin
+        start_answered = 1'b1;
+        rise = int'(edge_now - 1 - open_edge);
+        if (start_class == START_OUT_OF_RESET && rise != latest)
+          fail($sformatf("bvalid of a START write rose at edge T+%0d, expected T+%0d with the core out of reset", rise, latest));
+        else if (start_class == START_IN_RESET && (rise != START_EDGE_RESET || axi_bresp !== 2'(SLVERR)))
+          fail($sformatf("bvalid of a START write rose at edge T+%0d with response %0d, expected T+%0d and SLVERR with the core in reset",
+                         rise, axi_bresp, START_EDGE_RESET));
+        else if (rise < START_EDGE_RESET || rise > latest)
+          fail($sformatf("bvalid of a START write rose at edge T+%0d near a core reset", rise));
+        else start_responses_timed[start_class]++;
+      end
+      if (write_open && open_start && !start_answered && edge_now > open_edge + latest) begin
+        fail($sformatf("bvalid of a START write still low at edge T+%0d", edge_now - 1 - open_edge));
+        start_answered = 1'b1;
+      end
     end
     if (axi_bvalid && axi_bready) write_open = 1'b0;
     if (handshake && reg_rst_n) begin
@@ -624,6 +680,7 @@
       open_edge = edge_now;
       open_address = axi_awaddr;
       open_start = axi_awaddr[7:2] == CTRL[7:2] && axi_wstrb[0] && axi_wdata[0];
+      start_answered = 1'b0;
       open_resets = reg_resets;
       write_handshakes++;
     end
@@ -2161,7 +2218,7 @@
       read_expect(CTRL, 32'h0, 32'hFFFF_FFFF);
       read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
       read_expect(IRQ_ENABLE, 32'h6, 32'hFFFF_FFFF);
-      read_expect(LAYER, 32'h0001_013F, 32'hFFFF_FFFF);
+      read_expect(LAYER, LAYER_FIELDS, 32'hFFFF_FFFF);
       read_expect(HWCFG, columns, 32'hFFFF_FFFF);
       read_expect(NODES, info[3], 32'hFFFF_FFFF);
       read_expect(VOXELS, info[4], 32'hFFFF_FFFF);
@@ -2180,7 +2237,7 @@
         read_expect(8'(SCALE + 4 * (strobe % 8)), merge(32'h1234_5678, 32'hFEDC_BA98, 4'(strobe)), 32'hFFFF_FFFF);
         write_expect(LAYER, 32'h0, OKAY);
         axi_write_detail(LAYER, 32'hFFFF_FFFF, 4'(strobe), 0, 0, 0, response);
-        read_expect(LAYER, merge(32'h0, 32'hFFFF_FFFF, 4'(strobe)) & 32'h0001_013F, 32'hFFFF_FFFF);
+        read_expect(LAYER, merge(32'h0, 32'hFFFF_FFFF, 4'(strobe)) & LAYER_FIELDS, 32'hFFFF_FFFF);
         write_expect(IRQ_ENABLE, 32'h0, OKAY);
         axi_write_detail(IRQ_ENABLE, 32'hFFFF_FFFF, 4'(strobe), 0, 0, 0, response);
         read_expect(IRQ_ENABLE, merge(32'h0, 32'hFFFF_FFFF, 4'(strobe)) & 32'h6, 32'hFFFF_FFFF);
@@ -2578,6 +2635,401 @@
   end
 
   // ------------------------------------------------------------------
+  // Release 1.3 tests
+  // Sign-off takes twelve runs at most, and release 1.2 has twelve, so each
+  // added test runs after the release 1.2 test of its area, and alone when
+  // it is named.
+
+  bit added_go = 1'b0;
+  bit added_done = 1'b0;
+  string added_name = "";
+
+  // ------------------------------------------------------------------
+  // PERR_LANE chooses the parity bit that PERR_INJECT inverts
+
+  int lanes = 8;
+  int parity_bits = 6;
+  int stored_checks = 0;
+
+  // store word w of the occupancy image read last, as the loader forms it
+  function automatic logic [63:0] occ_word(int w);
+    logic [63:0] word;
+    int count;
+    count = 1;
+    for (int i = 0; i < 4 * w; i++) count += $countones(occ_byte(i));
+    word = '0;
+    for (int j = 0; j < 4; j++) word[8 * j +: 8] = occ_byte(4 * w + j);
+    word[47:32] = 16'(count);
+    for (int b = 0; b < parity_bits; b++) word[48 + b] = ^word[8 * b +: 8];
+    return word;
+  endfunction
+
+  // Both occupancy copies hold the image, with bit 48 + lane inverted in the
+  // four words of the injected beat. The sign-off bench may not reach into
+  // the block, so only the wrapper testbench lahore_sce_store_tb copies the
+  // macros' contents, and the main testbench alone skips this check.
+  task automatic check_stored_words(int lane, bit inject);
+    logic [63:0] expected;
+    logic [63:0] flip;
+    if (!lahore_sce_tb_pkg::store_view) return;
+    core_step(8);
+    lahore_sce_tb_pkg::store_view_requests++;
+    wait (lahore_sce_tb_pkg::store_view_served == lahore_sce_tb_pkg::store_view_requests);
+    for (int w = 0; w < 4 * occ_beats; w++) begin
+      flip = inject && w / 4 == inject_beat && lane < parity_bits ? 64'(1) << (48 + lane) : 64'(0);
+      expected = occ_word(w) ^ flip;
+      for (int copy = 0; copy < 2; copy++)
+        if (lahore_sce_tb_pkg::store_words[copy][w] !== expected)
+          fail($sformatf("occupancy copy %0d word %0d holds %h, expected %h (differs in %h) with PERR_LANE %0d, PERR_INJECT %0b on beat %0d",
+                         copy, w, lahore_sce_tb_pkg::store_words[copy][w], expected, lahore_sce_tb_pkg::store_words[copy][w] ^ expected,
+                         lane, inject, inject_beat));
+    end
+    stored_checks++;
+  endtask
+
+  // A tile of the case read last with PERR_LANE set to lane, and PERR_INJECT
+  // set while inject_beat is loaded. The case's rows, HITS and PERR are those
+  // that the tile must give.
+  task automatic lane_tile(int lane, bit inject);
+    case_registers[0] = case_registers[0] & ~32'h000E_0000 | 32'(lane) << 17;
+    if (!inject) inject_beat = -1;
+    clear_status();
+    configure();
+    load_images(1'b0);
+    check_loader_counts();
+    check_stored_words(lane, inject);
+    expect_case_rows();
+    start_tile();
+    wait_done(0);
+    finish_tile(1'b0);
+  endtask
+
+  // PERR_LANE moved from 2 to 4 by a LAYER write while a one-beat image with
+  // PERR_INJECT is being written. With the loader free, word j of a beat
+  // accepted at core edge A takes the lane at edge A + 3 + j, and a LAYER
+  // write applied at edge T+1 is seen from the next core edge on, so the
+  // words taken up to T+1 keep lane 2. The write is swept across the beat
+  // until one, two and three words have kept it.
+  int sampling_delays = 10;
+  localparam int FIRST_WORD_EDGE = 3;
+
+  task automatic lane_sampling();
+    logic [63:0] expected;
+    longint accepted;
+    longint applied;
+    int kept;
+    int response;
+    bit [4:0] splits;
+    read_case("single");
+    splits = '0;
+    for (int delay = 0; delay < sampling_delays; delay++) begin
+      write_expect(LAYER, 32'd2 << 17 | INJECT_BIT, OKAY);
+      core_step(2);
+      fork
+        axi_write(LAYER, 32'd4 << 17 | INJECT_BIT, response);
+        begin
+          core_step(delay);
+          load_valid = 1'b1;
+          load_dest = 2'd0;
+          load_last = 1'b1;
+          load_data = occ_image[0];
+          do @(posedge clk); while (!load_ready);
+          accepted = core_cycle();
+          #(drive_ns);
+          load_valid = 1'b0;
+          load_last = 1'b0;
+        end
+      join
+      applied = write_applied_cycle;
+      core_step(12);
+      write_expect(LAYER, 32'h0, OKAY);
+      kept = int'(applied - accepted) - FIRST_WORD_EDGE + 1;
+      kept = kept < 0 ? 0 : kept > 4 ? 4 : kept;
+      splits[kept] = 1'b1;
+      lahore_sce_tb_pkg::store_view_requests++;
+      wait (lahore_sce_tb_pkg::store_view_served == lahore_sce_tb_pkg::store_view_requests);
+      $display("LAYER write applied %0d core edges after the beat: %0d words with PERR_LANE 2", applied - accepted, kept);
+      for (int w = 0; w < 4; w++) begin
+        expected = occ_word(w) ^ 64'(1) << (w < kept ? 50 : 52);
+        for (int copy = 0; copy < 2; copy++)
+          if (lahore_sce_tb_pkg::store_words[copy][w] !== expected)
+            fail($sformatf("occupancy copy %0d word %0d holds %h, expected %h with PERR_LANE moved from 2 to 4 %0d edges after its beat",
+                           copy, w, lahore_sce_tb_pkg::store_words[copy][w], expected, applied - accepted));
+      end
+      stored_checks++;
+    end
+    if (splits[3:1] != 3'b111) fail($sformatf("the LAYER write split the words of a beat only as %b", splits));
+  endtask
+
+  initial begin : perr_lane_run
+    logic [31:0] layer;
+    logic [31:0] cycles;
+    longint first_offset [0:15];
+    longint last_offset [0:15];
+    longint cycles_read [0:15];
+    int response;
+    int lane;
+    int index;
+    int reference;
+    wait (added_go);
+    if (added_name == "perr_lane") begin
+      ready_percent = 100;
+      load_gap_percent = 0;
+
+      // reset value, then every lane with PERR_INJECT off and on
+      pulse_reg_reset(0.3 * period_ns, 8 * period_ns);
+      read_expect(LAYER, 32'h0, 32'hFFFF_FFFF);
+      for (int l = 0; l < lanes; l++)
+        for (int inject = 0; inject < 2; inject++) begin
+          layer = 32'(l) << 17 | (inject ? INJECT_BIT : 32'h0) | 32'h0000_0125;
+          write_expect(LAYER, layer, OKAY);
+          read_expect(LAYER, layer, 32'hFFFF_FFFF);
+        end
+      write_expect(LAYER, 32'hFFFF_FFFF, OKAY);
+      read_expect(LAYER, LAYER_FIELDS, 32'hFFFF_FFFF);
+      write_expect(LAYER, 32'h0, OKAY);
+
+      // The single-voxel tile with its only beat injected, on every lane.
+      // Lanes 0 to 5 spoil the root's word, so the walk stops at once and
+      // sends the closing row of zeros alone, with PERR set. Lanes 6 and 7
+      // flip no bit and must leave the tile as it is without injection.
+      for (int inject = 0; inject < 2; inject++)
+        for (int l = 0; l < lanes; l++) begin
+          read_case("single");
+          inject_beat = 0;
+          if (inject && l < parity_bits) begin
+            case_rows[0] = '0;
+            info[5] = 0;
+            info[6] = 1;
+          end
+          lane_tile(l, inject[0]);
+          axi_read(CYCLES, cycles, response);
+          index = lanes * inject + l;
+          first_offset[index] = first_row_cycle - start_cycle;
+          last_offset[index] = last_row_cycle - start_cycle;
+          cycles_read[index] = longint'(cycles);
+          $display("single tile, PERR_LANE %0d, PERR_INJECT %0d: first row %0d and last row %0d cycles after START, CYCLES %0d", l, inject,
+                   first_offset[index], last_offset[index], cycles_read[index]);
+        end
+
+      // Lane 0 is release 1.2's injection, and a lane that flips the same
+      // word or none must not move any row by a cycle.
+      for (index = 0; index < 2 * lanes; index++) begin
+        reference = index >= lanes && index % lanes < parity_bits ? lanes : 0;
+        if (first_offset[index] != first_offset[reference] || last_offset[index] != last_offset[reference]
+            || cycles_read[index] != cycles_read[reference])
+          fail($sformatf("PERR_LANE %0d with PERR_INJECT %0d: rows at %0d and %0d, CYCLES %0d, where PERR_LANE 0 gives %0d, %0d and %0d",
+                         index % lanes, index / lanes, first_offset[index], last_offset[index], cycles_read[index],
+                         first_offset[reference], last_offset[reference], cycles_read[reference]));
+      end
+
+      // walks stopped by a word spoilt on a lane other than 0
+      lane = 1 + $urandom_range(parity_bits - 3);
+      read_case("parity_walk_early");
+      lane_tile(lane, 1'b1);
+      $display("case %s, PERR_LANE %0d: PERR %0d, %0d rows", case_name, lane, info[6], rows_taken);
+      read_case("parity_walk_late");
+      lane_tile(parity_bits - 1, 1'b1);
+      $display("case %s, PERR_LANE %0d: PERR %0d, %0d rows", case_name, parity_bits - 1, info[6], rows_taken);
+
+      // a full tile with a middle beat injected on a lane that flips nothing
+      lane = parity_bits + $urandom_range(lanes - parity_bits - 1);
+      read_case("random_sparse");
+      inject_beat = 1 + $urandom_range(occ_beats - 2);
+      lane_tile(lane, 1'b1);
+      $display("case %s, PERR_LANE %0d, beat %0d injected: PERR %0d, %0d rows", case_name, lane, inject_beat, info[6], rows_taken);
+
+      if (lahore_sce_tb_pkg::store_view) lane_sampling();
+      write_expect(LAYER, 32'h0, OKAY);
+      if (lahore_sce_tb_pkg::store_view && stored_checks == 0) fail("the occupancy macros can be seen, but no stored word was checked");
+      if (lahore_sce_tb_pkg::store_view) $display("stored occupancy words checked after %0d loads", stored_checks);
+      else $display("stored occupancy words not checked, since this testbench does not see the macros");
+      added_done = 1'b1;
+    end
+  end
+
+  // ------------------------------------------------------------------
+  // STATUS around the last row, and a register reset after a START
+
+  // Register edges counted from E0, the core edge that transfers the row
+  // with out_last. R1 and R2 are the first and second register edges after
+  // it, and the last register edge up to E0 is called R0 here.
+  localparam int LAST_BUSY_EDGE = 0;
+  localparam int BUSY_CLEAR_EDGE = 1;
+  localparam int DONE_SET_EDGE = 1;
+  localparam int DONE_SEEN_EDGE = 2;
+  localparam int IRQ_RISE_EDGE = 2;
+  int completion_positions = 3;
+  int completion_delays = 9;
+
+  // register edge index of core edge c from E0: 0 for R0, 1 for R1, and so on
+  function automatic int completion_index(longint c, longint last_edge);
+    if (test_clocking) return int'(c - last_edge);
+    return int'((c - (last_edge - last_edge % 2)) / 2);
+  endfunction
+
+  // The single-voxel tile holds its row until out_ready rises at a known
+  // point, while a STATUS read, a BIAS write or a W1C of DONE is issued at
+  // a swept delay from it. Each access is judged by its register edge from
+  // E0, and every kind must meet R0, R1 and R2 at both parities of E0.
+  task automatic completion_trials();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] old_bias;
+    logic [31:0] new_bias;
+    longint edge_at;
+    int position;
+    int response;
+    int seen [0:2][0:1][0:2];
+    int missing;
+    foreach (seen[k, p, i]) seen[k][p][i] = 0;
+    read_case("single");
+    clear_status();
+    configure();
+    load_images(1'b0);
+    write_expect(IRQ_ENABLE, DONE_BIT, OKAY);
+    for (int kind = 0; kind < 3; kind++)
+      for (int parity = 0; parity < 2; parity++)
+        for (int delay = 0; delay < completion_delays; delay++) begin
+          clear_status();
+          expect_case_rows();
+          ready_percent = 0;
+          start_tile();
+          wait (out_valid);
+          core_step(4);
+          irq_rise_edge = -1;
+          old_bias = case_registers[16];
+          new_bias = old_bias ^ 32'h0000_5A00;
+          fork
+            begin
+              #((0.3 + 4 + parity + (kind == 0 ? 0 : 3)) * period_ns);
+              ready_percent = 100;
+            end
+            begin
+              #((0.5 + delay) * period_ns);
+              case (kind)
+                0: begin
+                  axi_read(STATUS, status, response);
+                  edge_at = read_taken_cycle;
+                end
+                1: begin
+                  axi_write(8'(BIAS + 4 * 15), new_bias, response);
+                  edge_at = write_applied_cycle;
+                end
+                default: begin
+                  axi_write(STATUS, DONE_BIT, response);
+                  edge_at = write_applied_cycle;
+                end
+              endcase
+            end
+          join
+          core_step(12);
+          position = completion_index(edge_at, last_row_cycle);
+          $display("completion trial %0d: E0 %0d, access at core edge %0d, register edge R%0d", kind, last_row_cycle, edge_at, position);
+          if (position >= 0 && position < completion_positions) seen[kind][test_clocking ? 0 : last_row_cycle % 2][position]++;
+          if (rows_taken != 1) fail($sformatf("%0d rows after a completion trial", rows_taken));
+          else if (irq_rise_edge < 0) fail("irq never rose after the last row with IRQ_ENABLE.DONE set");
+          else if (completion_index(test_clocking ? irq_rise_edge : 2 * irq_rise_edge, last_row_cycle) != IRQ_RISE_EDGE)
+            fail($sformatf("irq rose at register edge R%0d after the last row at core edge %0d, expected R%0d",
+                           completion_index(test_clocking ? irq_rise_edge : 2 * irq_rise_edge, last_row_cycle), last_row_cycle,
+                           IRQ_RISE_EDGE));
+          case (kind)
+            0:
+              if (response != OKAY || status[0] !== (position <= LAST_BUSY_EDGE) || status[1] !== (position >= DONE_SEEN_EDGE))
+                fail($sformatf("STATUS read at R%0d of the last row reads %h (response %0d)", position, status, response));
+            1: begin
+              if (response != (position < BUSY_CLEAR_EDGE ? SLVERR : OKAY))
+                fail($sformatf("BIAS write applied at R%0d of the last row answered %0d", position, response));
+              axi_read(8'(BIAS + 4 * 15), value, response);
+              if (value !== (position < BUSY_CLEAR_EDGE ? old_bias : new_bias))
+                fail($sformatf("BIAS reads %h after a write of %h applied at R%0d of the last row", value, new_bias, position));
+              write_expect(8'(BIAS + 4 * 15), old_bias, OKAY);
+            end
+            default: begin
+              read_status(status);
+              if (response != OKAY || status[1] !== (position <= DONE_SET_EDGE))
+                fail($sformatf("STATUS %h after a W1C of DONE applied at R%0d of the last row (response %0d)", status, position, response));
+            end
+          endcase
+          rows_open = 1'b0;
+          tile_window = 1'b0;
+        end
+    missing = 0;
+    foreach (seen[k, p, i]) if ((k < 2 || i > 0) && (p == 0 || !test_clocking) && seen[k][p][i] == 0) missing++;
+    if (missing > 0) fail($sformatf("%0d of the access kinds, E0 parities and edges R0 to R2 were never met", missing));
+    clear_status();
+    write_expect(IRQ_ENABLE, case_registers[25], OKAY);
+  endtask
+
+  initial begin : completion_run
+    wait (added_go);
+    if (added_name == "completion") begin
+      ready_percent = 100;
+      completion_trials();
+      added_done = 1'b1;
+    end
+  end
+
+  // A register reset that falls after edge T+1 of a START write leaves the
+  // start to the core, so the tile runs under the reset register values and
+  // the write gets no response. The phases reach from just after T+1 to just
+  // before T+3, at which the response would be accepted.
+  int start_reset_trials = 6;
+
+  initial begin : start_reset_run
+    int response;
+    logic [31:0] status;
+    real phase;
+    wait (added_go);
+    if (added_name == "start_reset") begin
+      read_case("single");
+      model_default_rows();
+      ready_percent = 100;
+      clear_status();
+      configure();
+      load_images(1'b0);
+      for (int trial = 0; trial < start_reset_trials; trial++) begin
+        phase = 0.2 + 0.65 * trial;
+        clear_status();
+        expect_case_rows();
+        other_allowed = 1'b1;
+        other_from_cycle = longint'(1) << 40;
+        fork
+          axi_write(CTRL, 32'h1, response);
+          begin
+            do @(posedge reg_clock); while (!(axi_awvalid && axi_awready && axi_wvalid && axi_wready));
+            @(posedge reg_clock);
+            fork
+              pulse_reg_reset(phase * period_ns, 8 * period_ns);
+              begin
+                #(phase * period_ns);
+                other_from_cycle = core_cycle();
+              end
+            join
+          end
+        join
+        tile_window = 1'b1;
+        if (response != ABORTED) fail($sformatf("START answered %0d through a register reset %.1f core cycles after T+1", response, phase));
+        wait_done(0);
+        read_status(status);
+        $display("register reset %.1f core cycles after T+1 of START: %0d rows, STATUS %h", phase, rows_taken, status);
+        if (!switched) fail("the row after a register reset did not use the reset register values");
+        if (status !== DONE_BIT) fail($sformatf("STATUS %h after a START cut by a register reset after T+1", status));
+        read_expect(HITS, info[5], 32'hFFFF_FFFF);
+        if (irq) fail("irq is 1 with IRQ_ENABLE at its reset value");
+        core_step(400);
+        if (rows_taken != expect_count) fail($sformatf("%0d rows after a START cut by a register reset after T+1", rows_taken));
+        rows_open = 1'b0;
+        tile_window = 1'b0;
+        other_allowed = 1'b0;
+        configure();
+      end
+      clear_status();
+      added_done = 1'b1;
+    end
+  end
+
+  // ------------------------------------------------------------------
   // Test mode with scan_en at 0, after the run's own test
 
   bit test_mode_go = 1'b0;
@@ -2702,6 +3154,9 @@
     configure();
     rerun_tile();
 
+    // STATUS around the last row with every core edge a register edge
+    completion_trials();
+
     // back to functional operation
     switch_test_mode(1'b0);
     core_step(4);
@@ -2735,16 +3190,29 @@
       fatal($sformatf("%0d SRAM macro models report their enables, the block has %0d", lahore_sce_tb_pkg::store_macros, store_macros));
 
     if (!(test_name inside {"workload", "random", "corners", "extremes", "parity", "core_reset", "reg_reset", "min_reset", "axi",
-                            "pending", "repeat"}))
+                            "pending", "repeat", "perr_lane", "completion", "start_reset"}))
       fatal({"unknown test ", test_name});
-    tests_go = 1'b1;
-    wait (test_done);
+
+    // A release 1.3 test runs alone when named, and otherwise after the test of its area.
+    if (test_name inside {"perr_lane", "completion", "start_reset"}) added_name = test_name;
+    else begin
+      added_name = test_name == "parity" ? "perr_lane" : test_name == "repeat" ? "completion" : test_name == "reg_reset" ? "start_reset" : "";
+      tests_go = 1'b1;
+      wait (test_done);
+    end
+    if (added_name != "") begin
+      test_name = added_name;
+      added_go = 1'b1;
+      wait (added_done);
+    end
     if ($test$plusargs("test_mode")) begin
       test_mode_go = 1'b1;
       wait (test_mode_done);
     end
     core_step(20);
     $display("%0d writes taken, %0d responses timed at the edge after the handshake", write_handshakes, responses_timed);
+    $display("START responses timed: %0d with the core out of reset, %0d in reset, %0d near a reset", start_responses_timed[0],
+             start_responses_timed[1], start_responses_timed[2]);
     conclude();
   end
 endmodule
diff -ruN a/tb/lahore_sce_tb_pkg.sv b/tb/lahore_sce_tb_pkg.sv
--- a/tb/lahore_sce_tb_pkg.sv
+++ b/tb/lahore_sce_tb_pkg.sv
@@ -2,4 +2,10 @@
 package lahore_sce_tb_pkg;
   int store_macros = 0;
   longint store_enables = 0;
+
+  // occupancy words as stored, copied on request by the wrapper testbench
+  bit store_view = 1'b0;
+  int store_view_requests = 0;
+  int store_view_served = 0;
+  logic [63:0] store_words [0:1][0:255];
 endpackage
