// Lahore-SCE top-level testbench
module lahore_sce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] LAYER = 8'h0C;
  localparam logic [7:0] HWCFG = 8'h10;
  localparam logic [7:0] NODES = 8'h14;
  localparam logic [7:0] VOXELS = 8'h18;
  localparam logic [7:0] HITS = 8'h1C;
  localparam logic [7:0] CYCLES = 8'h20;
  localparam logic [7:0] BIAS = 8'h40;
  localparam logic [7:0] SCALE = 8'h80;

  localparam logic [31:0] BUSY_BIT = 32'h01;
  localparam logic [31:0] DONE_BIT = 32'h02;
  localparam logic [31:0] PERR_BIT = 32'h04;
  localparam logic [31:0] CORE_RESET_BIT = 32'h08;
  localparam logic [31:0] PENDING_BIT = 32'h10;
  localparam logic [31:0] INJECT_BIT = 32'h0001_0000;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // ports
  logic clk = 1'b0;
  logic reg_phase = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic load_valid = 1'b0;
  wire load_ready;
  logic [127:0] load_data = '0;
  logic [1:0] load_dest = '0;
  logic load_last = 1'b0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [127:0] out_data;
  wire out_last;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  lahore_sce dut (
    .clk(clk), .reg_phase(reg_phase), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .load_valid(load_valid), .load_ready(load_ready), .load_data(load_data), .load_dest(load_dest), .load_last(load_last),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .irq(irq), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // The simulator copies a task into every place that calls it and unrolls
  // loops with constant bounds. Each AXI channel, the load port and the tile
  // steps therefore run in a process of their own that takes requests, and
  // loops around accesses use bounds held in variables.
  int channels = 16;
  int offsets = 27;
  int scale_words = 8;
  int counter_registers = 4;
  int address_span = 256;
  int strobe_patterns = 16;
  int edge_pairs = 8;
  int face_blocks = 4;
  int edge_patterns = 2;
  int empty_tiles = 16;

  // ------------------------------------------------------------------
  // Clocks

  real period_ns = 0.9375;
  real drive_ns = 0.1875;
  logic reg_clock = 1'b0;
  logic fabric_clock = 1'b0;
  bit clocks_running = 1'b0;

  // test mode: the register clock follows clk, and reg_phase is random
  bit test_clocking = 1'b0;
  bit phase_random = 1'b0;

  // Edges are placed from absolute times so that rounding to the time
  // precision never accumulates into the period.
  initial begin : clocks
    longint k;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    drive_ns = 0.2 * period_ns;
    clocks_running = 1'b1;
    k = 1;
    forever begin
      #(k * period_ns - $realtime);
      clk = 1'b1;
      fabric_clock = k % 2 == 0;
      reg_clock = fabric_clock || test_clocking;
      #(k * period_ns + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      if (test_clocking) reg_clock = 1'b0;
      k++;
    end
  end

  // fabric phase register, high while the fabric's register clock is high
  always @(posedge clk) begin
    #(drive_ns);
    reg_phase = phase_random ? 1'($urandom_range(1)) : fabric_clock;
  end

  function automatic longint core_cycle();
    return longint'($rtoi($realtime / period_ns + 0.5));
  endfunction

  function automatic longint reg_cycle();
    return test_clocking ? core_cycle() : core_cycle() / 2;
  endfunction

  // first core edge after time t, for times between edges
  function automatic longint edge_after(real t);
    return longint'($rtoi(t / period_ns)) + 1;
  endfunction

  task automatic core_step(int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic reg_step(int count);
    repeat (count) @(posedge reg_clock);
    #(drive_ns);
  endtask

  // ------------------------------------------------------------------
  // Verdict

  int errors = 0;
  string test_name = "workload";
  string case_name = "-";
  longint watchdog_cycles = 250000;
  longint idle_cycles_judged = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("MISMATCH cycle %0d test %s case %s: %s", core_cycle(), test_name, case_name, message);
  endfunction

  task automatic conclude();
    if (errors == 0 && idle_cycles_judged < 100) fail($sformatf("SRAM enables judged in %0d idle cycles only", idle_cycles_judged));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    conclude();
  endtask

  // ------------------------------------------------------------------
  // Case files

  logic [31:0] info [0:15];
  logic [127:0] occ_image [0:63];
  logic [127:0] weight_image [0:431];
  logic [127:0] feature_image [0:511];
  logic [31:0] case_registers [0:25];
  logic [127:0] case_rows [0:512];
  int occ_beats = 0;
  int feature_beats = 0;
  int row_count = 0;
  int inject_beat = -1;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Accumulators and requantizer, for rows under other register values

  logic [127:0] model_rows [0:511];
  int model_voxels = 0;
  int model_nodes = 0;
  int model_hits = 0;
  int voxel_x [0:511];
  int voxel_y [0:511];
  int voxel_z [0:511];
  int voxel_at [0:32767];
  int node_level [0:1023];
  int node_x [0:1023];
  int node_y [0:1023];
  int node_z [0:1023];
  longint accumulator [0:511][0:15];

  function automatic logic [7:0] occ_byte(int node);
    return occ_image[node / 16][8 * (node % 16) +: 8];
  endfunction

  function automatic void model_accumulate();
    int nodes;
    int child;
    int size;
    int x;
    int y;
    int z;
    int u;
    logic [7:0] value;
    logic [255:0] word;
    nodes = 1;
    for (int i = 0; i < 1024; i++) if (occ_byte(i) != 0) nodes = i + 1;
    model_nodes = nodes;
    model_hits = 0;
    foreach (voxel_at[i]) voxel_at[i] = -1;
    model_voxels = 0;
    node_level[0] = 0;
    node_x[0] = 0;
    node_y[0] = 0;
    node_z[0] = 0;
    child = 1;

    // breadth-first decode
    for (int i = 0; i < nodes; i++) begin
      value = occ_byte(i);
      size = 16 >> node_level[i];
      for (int n = 0; n < channels / 2; n++) begin
        if (!value[n]) continue;
        x = node_x[i] + (n & 1) * size;
        y = node_y[i] + ((n >> 1) & 1) * size;
        z = node_z[i] + ((n >> 2) & 1) * size;
        if (node_level[i] == 4) begin
          if (child - nodes >= 0 && child - nodes < 512) begin
            voxel_x[child - nodes] = x;
            voxel_y[child - nodes] = y;
            voxel_z[child - nodes] = z;
            voxel_at[32 * 32 * z + 32 * y + x] = child - nodes;
            model_voxels++;
          end
        end else if (child < 1024) begin
          node_level[child] = node_level[i] + 1;
          node_x[child] = x;
          node_y[child] = y;
          node_z[child] = z;
        end
        child++;
      end
    end

    // neighbor sums
    for (int v = 0; v < model_voxels; v++) begin
      for (int o = 0; o < channels; o++) accumulator[v][o] = 0;
      for (int k = 0; k < offsets; k++) begin
        x = voxel_x[v] + k % 3 - 1;
        y = voxel_y[v] + (k / 3) % 3 - 1;
        z = voxel_z[v] + k / 9 - 1;
        if (x < 0 || x > 31 || y < 0 || y > 31 || z < 0 || z > 31) continue;
        u = voxel_at[32 * 32 * z + 32 * y + x];
        if (u < 0) continue;
        model_hits++;
        for (int a = 8 * k; a < 8 * k + 8; a++) begin
          word = {weight_image[2 * a + 1], weight_image[2 * a]};
          for (int o = 0; o < channels / 4; o++)
            for (int i = 0; i < channels / 2; i++)
              accumulator[v][4 * (a % 4) + o] += longint'($signed(word[8 * (8 * o + i) +: 8]))
                                                * longint'($signed(feature_image[u][8 * (8 * ((a / 4) % 2) + i) +: 8]));
        end
      end
    end
  endfunction

  function automatic logic [7:0] requantize(longint acc, logic [31:0] bias, logic [15:0] scale, logic [5:0] shift, logic relu);
    longint product;
    longint floor;
    longint remainder;
    longint half;
    longint q;
    product = (acc + longint'($signed(bias))) * longint'(scale);
    if (shift == 0) q = product;
    else if (shift >= 56) q = 0;
    else begin
      floor = product >>> shift;
      remainder = product - (floor <<< shift);
      half = longint'(1) <<< (shift - 1);
      q = remainder > half || (remainder == half && floor[0]) ? floor + 1 : floor;
    end
    if (relu && q < 0) q = 0;
    if (q > 127) q = 127;
    if (q < -128) q = -128;
    return q[7:0];
  endfunction

  // rows of the case, or rows with the reset values of BIAS, SCALE and LAYER
  function automatic void model_requantize(bit defaults);
    logic [31:0] bias;
    logic [15:0] scale;
    logic [31:0] layer;
    layer = defaults ? 32'd0 : case_registers[0];
    for (int v = 0; v < model_voxels; v++)
      for (int o = 0; o < channels; o++) begin
        bias = defaults ? 32'd0 : case_registers[1 + o];
        scale = defaults ? 16'd1 : case_registers[17 + o / 2][16 * (o % 2) +: 16];
        model_rows[v][8 * o +: 8] = requantize(accumulator[v][o], bias, scale, layer[5:0], layer[8]);
      end
  endfunction

  // Breadth-first occupancy image of the voxels marked in a map indexed by
  // Morton code. Within a level, breadth-first order is Morton order.
  bit [32767:0] voxel_map = '0;

  function automatic int morton_code(int x, int y, int z);
    int code;
    code = 0;
    for (int b = 0; b < 5; b++) code |= ((x >> b) & 1) << 3 * b | ((y >> b) & 1) << 3 * b + 1 | ((z >> b) & 1) << 3 * b + 2;
    return code;
  endfunction

  function automatic int build_image();
    bit [32767:0] present [0:5];
    logic [7:0] value;
    int node;
    present[5] = voxel_map;
    for (int depth = 4; depth >= 0; depth--) begin
      present[depth] = '0;
      for (int q = 0; q < 1 << 3 * (depth + 1); q++) if (present[depth + 1][q]) present[depth][q >> 3] = 1'b1;
    end
    foreach (occ_image[i]) occ_image[i] = '0;
    node = 0;
    for (int level = 0; level < 5; level++)
      for (int p = 0; p < 1 << 3 * level; p++)
        if (level == 0 || present[level][p]) begin
          for (int n = 0; n < 8; n++) value[n] = present[level + 1][8 * p + n];
          occ_image[node / 16][8 * (node % 16) +: 8] = value;
          node++;
        end
    return node;
  endfunction

  // ------------------------------------------------------------------
  // Core port monitor

  logic [127:0] expect_rows [0:512];
  int expect_count = 0;
  int rows_taken = 0;
  bit rows_open = 1'b0;
  bit rows_ignored = 1'b0;
  bit other_allowed = 1'b0;
  bit switched = 1'b0;
  longint other_from_cycle = 0;
  longint first_row_cycle = -1;
  longint last_row_cycle = -1;
  bit tile_window = 1'b0;
  bit checks_on = 1'b0;
  int core_resets = 0;
  int reg_resets = 0;
  bit core_reset_fell = 1'b0;
  int core_edges_released = 99;
  int idle_edges = 2;
  longint beats_taken = 0;
  longint discard_taken_cycle = -1;
  logic previous_out_valid = 1'b0;
  logic previous_out_ready = 1'b0;
  logic previous_out_last = 1'b0;
  logic [127:0] previous_out_data = '0;

  // a core reset ends the tile
  always @(negedge rst_n) begin
    core_resets++;
    core_reset_fell = 1'b1;
    tile_window = 1'b0;
    rows_open = 1'b0;
  end

  function automatic void take_row();
    bit matches_case;
    bit matches_other;
    bit good;
    if (rows_ignored) return;
    if (!rows_open) begin
      fail($sformatf("unexpected row %h (out_last %0b), no tile is expected to send one", out_data, out_last));
      return;
    end
    if (rows_taken >= expect_count) begin
      fail($sformatf("extra row %0d: %h, the tile has %0d rows", rows_taken, out_data, expect_count));
      rows_taken++;
      return;
    end
    matches_case = out_data === expect_rows[rows_taken];
    matches_other = other_allowed && out_data === model_rows[rows_taken];
    if (other_allowed && (switched || core_cycle() >= other_from_cycle)) good = matches_other;
    else good = matches_case || matches_other;
    if (matches_other && !matches_case) switched = 1'b1;
    if (!good && other_allowed)
      fail($sformatf("row %0d expected %h (or %h with reset registers) got %h", rows_taken, expect_rows[rows_taken],
                     model_rows[rows_taken], out_data));
    else if (!good)
      fail($sformatf("row %0d expected %h got %h", rows_taken, expect_rows[rows_taken], out_data));
    if (out_last !== (rows_taken == expect_count - 1))
      fail($sformatf("row %0d of %0d has out_last %0b", rows_taken, expect_count, out_last));
    if (rows_taken == 0) first_row_cycle = core_cycle();
    if (out_last) begin
      last_row_cycle = core_cycle();
      tile_window = 1'b0;
    end else tile_window = 1'b1;
    rows_taken++;
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({load_ready, out_valid, irq}) || (out_valid && $isunknown({out_data, out_last})))
        fail("unknown value on a core output");
      if (!rst_n && (load_ready || out_valid)) fail($sformatf("load_ready %0b out_valid %0b while rst_n is low", load_ready, out_valid));
      if (rst_n && core_edges_released < idle_edges && (load_ready || out_valid))
        fail($sformatf("load_ready %0b out_valid %0b at edge %0d after the core reset release", load_ready, out_valid,
                       core_edges_released + 1));
      if (previous_out_valid && !previous_out_ready && rst_n && !core_reset_fell) begin
        if (!out_valid) fail("out_valid fell before its row was taken");
        else if (out_data !== previous_out_data || out_last !== previous_out_last) fail("row changed while waiting for out_ready");
      end
      if (tile_window && rst_n && load_ready) fail("load_ready is 1 while a tile runs");
      if (out_valid && out_ready) take_row();
      if (load_valid && load_ready && load_dest == 2'd3) discard_taken_cycle = core_cycle();
    end
    if (!rst_n) core_edges_released = 0;
    else if (core_edges_released < 99) core_edges_released++;
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data = out_data;
    previous_out_last = out_last;
    core_reset_fell = 1'b0;

    if (core_cycle() > watchdog_cycles)
      fatal($sformatf("watchdog: run not finished after %0d cycles, %0d of %0d rows taken", watchdog_cycles, rows_taken, expect_count));
    if (errors >= 25) conclude();
  end

  // ------------------------------------------------------------------
  // SRAM enables

  // Only the loader, in the cycles after a beat, and a running tile, during
  // which load_ready is 0, use the stores. Each macro model counts the edges
  // at which its chip enable is high. A cycle at least store_margin cycles
  // away from load_valid, a low load_ready and a core reset is idle, and no
  // macro may be enabled in it, since an enabled macro draws its full power.
  int store_macros = 8;
  int store_margin = 16;
  longint store_busy_cycle = 0;
  longint store_enables_before = 0;
  longint store_enables_at [0:63];

  always @(posedge clk) begin
    longint cycle;
    longint judged;
    cycle = core_cycle();
    if (!checks_on || !rst_n || !load_ready || load_valid) store_busy_cycle = cycle;

    // after the models have counted this edge
    #(drive_ns / 2);
    store_enables_at[cycle % 64] = lahore_sce_tb_pkg::store_enables - store_enables_before;
    store_enables_before = lahore_sce_tb_pkg::store_enables;
    judged = cycle - store_margin;
    if (store_busy_cycle < judged - store_margin) begin
      idle_cycles_judged++;
      if (store_enables_at[judged % 64] != 0)
        fail($sformatf("%0d SRAM macros enabled at edge %0d, with no load beat or tile within %0d cycles",
                       store_enables_at[judged % 64], judged, store_margin));
    end
  end

  // ------------------------------------------------------------------
  // Register port monitor

  int writes_open = 0;
  int reads_open = 0;
  bit reg_reset_fell = 1'b0;
  int reg_edges_released = 99;
  int reg_edges_in_reset = 0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  // IRQ_ENABLE as the register file holds it, with the edge of its last write
  logic [31:0] enable_now = '0;
  logic [31:0] enable_before = '0;
  longint enable_edge = -1;

  always @(negedge reg_rst_n) begin
    reg_resets++;
    reg_reset_fell = 1'b1;
    enable_now = '0;
    enable_before = '0;
    enable_edge = -1;
  end

  always @(posedge reg_clock) begin
    if (checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq})
          || (axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rdata, axi_rresp})))
        fail("unknown value on a register port output");
      if (!reg_rst_n && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail("AXI ready or valid up while reg_rst_n is low");
      if (!reg_rst_n && reg_edges_in_reset >= 2 && irq) fail("irq is 1 during the register reset");
      if (reg_rst_n && reg_edges_released < idle_edges && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail($sformatf("AXI ready or valid up at edge %0d after the register reset release", reg_edges_released + 1));
      if (previous_bvalid && !previous_bready && reg_rst_n && !reg_reset_fell && (!axi_bvalid || axi_bresp !== previous_bresp))
        fail("write response dropped or changed before bready");
      if (previous_rvalid && !previous_rready && reg_rst_n && !reg_reset_fell
          && (!axi_rvalid || axi_rresp !== previous_rresp || axi_rdata !== previous_rdata))
        fail("read response dropped or changed before rready");
      if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready))
        fail("write address and write data taken at different edges");
      if (axi_bvalid && writes_open == 0) fail("write response without a write");
      if (axi_rvalid && reads_open == 0) fail("read response without a read");
    end
    if (axi_bvalid && axi_bready && writes_open > 0) writes_open--;
    if (axi_rvalid && axi_rready && reads_open > 0) reads_open--;
    if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) writes_open++;
    if (axi_arvalid && axi_arready) reads_open++;
    if (!reg_rst_n) begin
      writes_open = 0;
      reads_open = 0;
      reg_edges_released = 0;
      reg_edges_in_reset++;
    end else begin
      reg_edges_in_reset = 0;
      if (reg_edges_released < 99) reg_edges_released++;
    end
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rresp = axi_rresp;
    previous_rdata = axi_rdata;
    reg_reset_fell = 1'b0;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master, one process for each direction

  longint write_taken_cycle = -1;
  longint read_taken_cycle = -1;
  logic irq_after_write = 1'b0;
  int response_limit = 200000;

  bit write_claimed = 1'b0;
  bit write_go = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_address_lag = 0;
  int write_data_lag = 0;
  int write_response_lag = 0;
  int write_response = 0;

  bit read_claimed = 1'b0;
  bit read_go = 1'b0;
  logic [7:0] read_address = '0;
  int read_address_lag = 0;
  int read_response_lag = 0;
  int read_response = 0;
  logic [31:0] read_data = '0;

  initial begin : write_master
    int cycle;
    int resets;
    bit address_done;
    bit data_done;
    longint taken;
    forever begin
      wait (write_go);
      write_response = ABORTED;
      reg_step(1);
      while (!reg_rst_n) reg_step(1);
      resets = reg_resets;
      cycle = 0;
      address_done = 1'b0;
      data_done = 1'b0;

      // address and data
      forever begin
        if (!address_done && cycle >= write_address_lag) begin
          axi_awvalid = 1'b1;
          axi_awaddr = write_address;
        end
        if (!data_done && cycle >= write_data_lag) begin
          axi_wvalid = 1'b1;
          axi_wdata = write_data;
          axi_wstrb = write_strobe;
        end
        @(posedge reg_clock);
        if (axi_awvalid && axi_awready) address_done = 1'b1;
        if (axi_wvalid && axi_wready) data_done = 1'b1;
        if (address_done && data_done) break;
        if (resets != reg_resets) break;
        cycle++;
        if (cycle > response_limit) fatal($sformatf("write to %h never taken", write_address));
        #(drive_ns);
        if (address_done) axi_awvalid = 1'b0;
        if (data_done) axi_wvalid = 1'b0;
      end
      taken = reg_cycle();
      if (resets == reg_resets) begin
        write_taken_cycle = core_cycle();
        if (write_address[7:2] == IRQ_ENABLE[7:2]) begin
          enable_before = enable_now;
          for (int b = 0; b < 4; b++) if (write_strobe[b]) enable_now[8 * b +: 8] = write_data[8 * b +: 8];
          enable_now &= 32'h6;
          enable_edge = taken;
        end
      end
      #(drive_ns);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;

      // response
      cycle = 0;
      while (resets == reg_resets) begin
        axi_bready = cycle >= write_response_lag;
        @(posedge reg_clock);
        if (reg_cycle() == taken + 2) irq_after_write = irq;
        if (resets != reg_resets) break;
        if (axi_bvalid && axi_bready) begin
          write_response = int'(axi_bresp);
          break;
        end
        cycle++;
        if (cycle > response_limit) fatal($sformatf("no write response from %h", write_address));
        #(drive_ns);
      end
      if (resets == reg_resets) #(drive_ns);
      axi_bready = 1'b0;
      if (resets == reg_resets && reg_cycle() < taken + 2) begin
        @(posedge reg_clock);
        irq_after_write = irq;
        #(drive_ns);
      end
      write_go = 1'b0;
    end
  end

  initial begin : read_master
    int cycle;
    int resets;
    longint taken;
    logic irq_next;
    logic [31:0] enable;
    forever begin
      wait (read_go);
      read_response = ABORTED;
      read_data = '0;
      reg_step(1);
      while (!reg_rst_n) reg_step(1);
      resets = reg_resets;
      cycle = 0;

      // address
      forever begin
        if (cycle >= read_address_lag) begin
          axi_arvalid = 1'b1;
          axi_araddr = read_address;
        end
        @(posedge reg_clock);
        if (axi_arvalid && axi_arready) break;
        if (resets != reg_resets) break;
        cycle++;
        if (cycle > response_limit) fatal($sformatf("read of %h never taken", read_address));
        #(drive_ns);
      end
      taken = reg_cycle();
      if (resets == reg_resets) read_taken_cycle = core_cycle();
      enable = enable_edge < taken ? enable_now : enable_before;
      #(drive_ns);
      axi_arvalid = 1'b0;

      // data
      cycle = 0;
      irq_next = 1'b0;
      while (resets == reg_resets) begin
        axi_rready = cycle >= read_response_lag;
        @(posedge reg_clock);
        if (reg_cycle() == taken + 1) irq_next = irq;
        if (resets != reg_resets) break;
        if (axi_rvalid && axi_rready) begin
          read_response = int'(axi_rresp);
          read_data = axi_rdata;
          break;
        end
        cycle++;
        if (cycle > response_limit) fatal($sformatf("no read response from %h", read_address));
        #(drive_ns);
      end
      if (resets == reg_resets) #(drive_ns);
      axi_rready = 1'b0;

      // irq is registered from the STATUS value that this read returned
      if (resets == reg_resets && read_address[7:2] == STATUS[7:2] && read_response == OKAY && reg_edges_released > 4
          && irq_next !== |(read_data & enable & 32'h6))
        fail($sformatf("irq %0b in the register cycle after a STATUS read of %h with IRQ_ENABLE %h", irq_next, read_data, enable));
      read_go = 1'b0;
    end
  end

  task automatic axi_write_detail(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_lag, input int data_lag, input int response_lag, output int response);
    wait (!write_claimed);
    write_claimed = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_lag = address_lag;
    write_data_lag = data_lag;
    write_response_lag = response_lag;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
    write_claimed = 1'b0;
  endtask

  task automatic axi_read_detail(input logic [7:0] address, input int address_lag, input int response_lag,
                                 output logic [31:0] data, output int response);
    wait (!read_claimed);
    read_claimed = 1'b1;
    read_address = address;
    read_address_lag = address_lag;
    read_response_lag = response_lag;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    read_claimed = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output int response);
    axi_write_detail(address, data, 4'hF, 0, 0, 0, response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response);
    axi_read_detail(address, 0, 0, data, response);
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write_detail(address, data, 4'hF, 0, 0, 0, response);
    if (response != expected) fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    int response;
    axi_read_detail(address, 0, 0, value, response);
    if (response != OKAY || (value & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h (response %0d), expected %h under mask %h", address, value, response, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    int response;
    axi_read_detail(STATUS, 0, 0, status, response);
    if (response != OKAY) fail($sformatf("STATUS read answered %0d", response));
    if (status[1] && rows_open && !rows_ignored && rows_taken < expect_count)
      fail($sformatf("STATUS.DONE set after %0d of %0d rows", rows_taken, expect_count));
  endtask

  task automatic check_irq_after_write(logic expected, string what);
    if (irq_after_write !== expected) fail($sformatf("irq %0b two register cycles after %s, expected %0b", irq_after_write, what, expected));
  endtask

  // ------------------------------------------------------------------
  // Load port

  int plan_count = 0;
  int plan_action [0:1535];
  logic [1:0] plan_dest [0:1535];
  logic plan_last [0:1535];
  logic [127:0] plan_data [0:1535];
  int load_gap_percent = 0;
  int discard_percent = 0;
  int feature_extra = 0;
  logic [31:0] layer_value = '0;

  localparam int PLAN = 1;
  localparam int SEND = 2;

  bit load_claimed = 1'b0;
  bit load_go = 1'b0;
  int load_operation = 0;
  int load_arguments [0:4];
  bit load_aborted = 1'b0;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void plan_add(int action, logic [1:0] dest, logic [127:0] data, logic last);
    plan_action[plan_count] = action;
    plan_dest[plan_count] = dest;
    plan_data[plan_count] = data;
    plan_last[plan_count] = last;
    plan_count++;
  endfunction

  // Beats of the case, one image after the other from first_store, or
  // interleaved at random. Beats past an image send random data.
  function automatic void plan_beats(bit interleave, int first_store, int occ_extra, int weight_extra, bit with_weights);
    int next [0:2];
    int total [0:2];
    int store;
    logic [127:0] data;
    plan_count = 0;
    next[0] = 0;
    next[1] = 0;
    next[2] = 0;
    total[0] = occ_beats + occ_extra;
    total[1] = with_weights ? 432 + weight_extra : 0;
    total[2] = feature_beats + feature_extra;
    while (next[0] < total[0] || next[1] < total[1] || next[2] < total[2]) begin
      if (interleave) begin
        do store = $urandom_range(2); while (next[store] >= total[store]);
      end else begin
        store = first_store;
        while (next[store] >= total[store]) store = (store + 1) % 3;
      end
      if (store == 0) data = next[0] < occ_beats ? occ_image[next[0]] : random_beat() | 128'h1;
      else if (store == 1) data = next[1] < 432 ? weight_image[next[1]] : random_beat();
      else if (next[2] < feature_beats) data = feature_image[next[2]];
      else data = random_beat();
      if (store == 0 && next[0] == inject_beat) plan_add(1, 2'd0, '0, 1'b0);
      plan_add(0, 2'(store), data, next[store] == total[store] - 1);
      if (store == 0 && next[0] == inject_beat) plan_add(2, 2'd0, '0, 1'b0);
      next[store]++;
      if (interleave && $urandom_range(99) < discard_percent) plan_add(0, 2'd3, random_beat(), 1'b1);
    end
  endfunction

  // The write of one occupancy beat ends within four cycles of its handshake,
  // so PERR_INJECT is cleared eight cycles after it.
  task automatic set_inject(bit on);
    int response;
    if (!on) core_step(8);
    axi_write_detail(LAYER, on ? layer_value | INJECT_BIT : layer_value, 4'hF, 0, 0, 0, response);
    if (response != OKAY) fail($sformatf("LAYER.PERR_INJECT write answered %0d", response));
    core_step(1);
  endtask

  // Entries first to stop-1 of the plan. A core reset aborts the image and drops load_valid.
  task automatic send_beats(int first, int stop);
    int resets;
    longint waited;
    resets = core_resets;
    load_aborted = 1'b0;
    core_step(1);
    for (int i = first; i < stop && !load_aborted; i++) begin
      if (resets != core_resets) begin
        load_aborted = 1'b1;
        break;
      end
      if (plan_action[i] != 0) begin
        load_valid = 1'b0;
        set_inject(plan_action[i] == 1);
        continue;
      end
      while ($urandom_range(99) < load_gap_percent && resets == core_resets) begin
        load_valid = 1'b0;
        core_step(1);
      end
      if (resets != core_resets) begin
        load_aborted = 1'b1;
        break;
      end
      load_valid = 1'b1;
      load_dest = plan_dest[i];
      load_data = plan_data[i];
      load_last = plan_last[i];
      waited = 0;
      forever begin
        @(posedge clk);
        if (load_ready) break;
        if (resets != core_resets) begin
          load_aborted = 1'b1;
          break;
        end
        waited++;
        if (waited > 200000) fatal($sformatf("load beat %0d not taken, load_ready stays low", i));
        #(drive_ns);
      end
      if (!load_aborted) beats_taken++;
      #(drive_ns);
    end
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  initial begin : load_master
    forever begin
      wait (load_go);
      if (load_operation == PLAN)
        plan_beats(load_arguments[0] != 0, load_arguments[1], load_arguments[2], load_arguments[3], load_arguments[4] != 0);
      else send_beats(load_arguments[0], load_arguments[1]);
      load_go = 1'b0;
    end
  end

  task automatic load_request(int operation, int argument0, int argument1, int argument2, int argument3, int argument4);
    wait (!load_claimed);
    load_claimed = 1'b1;
    load_operation = operation;
    load_arguments[0] = argument0;
    load_arguments[1] = argument1;
    load_arguments[2] = argument2;
    load_arguments[3] = argument3;
    load_arguments[4] = argument4;
    load_go = 1'b1;
    wait (!load_go);
    load_claimed = 1'b0;
  endtask

  task automatic plan_case(bit interleave, int first_store, int occ_extra, int weight_extra, bit with_weights);
    load_request(PLAN, interleave, first_store, occ_extra, weight_extra, with_weights);
  endtask

  task automatic send_plan(input int first, input int stop, output bit aborted);
    load_request(SEND, first, stop, 0, 0, 0);
    aborted = load_aborted;
  endtask

  // out_ready at random or held
  int ready_percent = 100;

  always @(posedge clk) begin
    #(drive_ns);
    out_ready = $urandom_range(99) < ready_percent;
  end

  // ------------------------------------------------------------------
  // Resets

  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real reg_fall_time = 0.0;
  real reg_rise_time = 0.0;

  task automatic pulse_core_reset(real delay_ns, real length_ns);
    #(delay_ns);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic pulse_reg_reset(real delay_ns, real length_ns);
    #(delay_ns);
    reg_rst_n = 1'b0;
    reg_fall_time = $realtime;
    layer_value = '0;
    #(length_ns);
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
  endtask

  // Resets of the chosen kinds at their minimum length, after a delay, the
  // register reset skew core cycles after the core reset
  task automatic minimum_resets(real delay_ns, bit core, bit registers, int skew);
    fork
      if (core) pulse_core_reset(delay_ns + (skew < 0 ? -skew : 0) * period_ns, 4 * period_ns);
      if (registers) pulse_reg_reset(delay_ns + (skew > 0 ? skew : 0) * period_ns, 8 * period_ns);
    join
  endtask

  // ------------------------------------------------------------------
  // Tile steps, served by one process

  localparam int READ_CASE = 1;
  localparam int CONFIGURE = 2;
  localparam int CLEAR_STATUS = 3;
  localparam int LOAD_IMAGES = 4;
  localparam int CHECK_COUNTS = 5;
  localparam int EXPECT_ROWS = 6;
  localparam int START_TILE = 7;
  localparam int WAIT_DONE = 8;
  localparam int FINISH_TILE = 9;
  localparam int MODEL_ROWS = 10;
  localparam int EDGE_TILE = 11;

  bit step_claimed = 1'b0;
  bit step_go = 1'b0;
  int step_operation = 0;
  int step_argument = 0;
  string step_text = "";

  longint start_cycle = 0;
  longint tile_cycles = 0;

  initial begin : steps
    logic [31:0] status;
    logic [31:0] cycles;
    longint begin_cycle;
    int response;
    int nodes;
    int voxels;
    bit aborted;
    string folder;
    forever begin
      wait (step_go);
      case (step_operation)

        // case files
        READ_CASE: begin
          folder = {"tests/cases/", step_text, "/"};
          case_name = step_text;
          foreach (info[i]) info[i] = '0;
          foreach (occ_image[i]) occ_image[i] = '0;
          foreach (weight_image[i]) weight_image[i] = '0;
          foreach (feature_image[i]) feature_image[i] = '0;
          foreach (case_registers[i]) case_registers[i] = '0;
          foreach (case_rows[i]) case_rows[i] = '0;
          if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "occ.hex"}) || !file_exists({folder, "wgt.hex"})
              || !file_exists({folder, "regs.hex"}))
            fatal({"case files missing in ", folder});
          $readmemh({folder, "info.hex"}, info);
          $readmemh({folder, "occ.hex"}, occ_image);
          $readmemh({folder, "wgt.hex"}, weight_image);
          $readmemh({folder, "regs.hex"}, case_registers);
          occ_beats = info[0];
          feature_beats = info[1];
          row_count = info[2];
          inject_beat = info[7] == 32'hFFFF_FFFF ? -1 : int'(info[7]);
          if (occ_beats < 1 || occ_beats > 64 || feature_beats > 512 || row_count > 513)
            fatal($sformatf("case %s has bad sizes in info.hex", step_text));
          if ((feature_beats > 0) != file_exists({folder, "feat.hex"}) || (row_count > 0) != file_exists({folder, "expect.hex"}))
            fatal($sformatf("case %s: feat.hex or expect.hex does not match info.hex", step_text));
          if (feature_beats > 0) $readmemh({folder, "feat.hex"}, feature_image);
          if (row_count > 0) $readmemh({folder, "expect.hex"}, case_rows);
        end

        // registers of the case
        CONFIGURE: begin
          layer_value = case_registers[0];
          write_expect(LAYER, case_registers[0], OKAY);
          for (int c = 0; c < channels; c++) write_expect(8'(BIAS + 4 * c), case_registers[1 + c], OKAY);
          for (int j = 0; j < scale_words; j++) write_expect(8'(SCALE + 4 * j), case_registers[17 + j], OKAY);
          write_expect(IRQ_ENABLE, case_registers[25], OKAY);
        end

        CLEAR_STATUS: write_expect(STATUS, DONE_BIT | PERR_BIT, OKAY);

        LOAD_IMAGES: begin
          plan_case(step_argument[0], 0, 0, 0, 1'b1);
          send_plan(0, plan_count, aborted);
          if (aborted) fatal("image load aborted");
        end

        CHECK_COUNTS: begin
          read_expect(NODES, info[3], 32'hFFFF_FFFF);
          read_expect(VOXELS, info[4], 32'hFFFF_FFFF);
        end

        EXPECT_ROWS: begin
          for (int r = 0; r < row_count; r++) expect_rows[r] = case_rows[r];
          expect_count = row_count;
          rows_taken = 0;
          rows_open = 1'b1;
          rows_ignored = 1'b0;
          other_allowed = 1'b0;
          switched = 1'b0;
          first_row_cycle = -1;
          last_row_cycle = -1;
        end

        START_TILE: begin
          axi_write_detail(CTRL, 32'h1, 4'hF, 0, 0, 0, response);
          start_cycle = write_taken_cycle;
          if (response != OKAY) fail($sformatf("CTRL.START answered %0d while the core is idle", response));
          if (expect_count > 0 && rows_taken < expect_count) tile_window = 1'b1;
        end

        // polls STATUS until DONE, for about twice the array time of the case
        WAIT_DONE: begin
          begin_cycle = core_cycle();
          if (step_argument == 0) step_argument = 20000 + 16 * int'(info[5]);
          forever begin
            read_status(status);
            if (status[1]) break;
            if (core_cycle() - begin_cycle > step_argument)
              fatal($sformatf("STATUS.DONE not set %0d cycles after the start, STATUS %h, %0d of %0d rows taken", step_argument, status,
                              rows_taken, expect_count));
            reg_step(24);
          end
          if (rows_taken != expect_count) fail($sformatf("tile done after %0d of %0d rows", rows_taken, expect_count));
        end

        // status, counters and interrupt after a tile, then DONE and PERR cleared
        FINISH_TILE: begin
          read_status(status);
          if (status !== (DONE_BIT | (info[6] != 0 ? PERR_BIT : 32'h0)))
            fail($sformatf("STATUS after the tile is %h, expected DONE and PERR %0d alone", status, info[6]));
          tile_cycles = last_row_cycle - start_cycle;
          read_expect(NODES, info[3], 32'hFFFF_FFFF);
          read_expect(VOXELS, info[4], 32'hFFFF_FFFF);
          read_expect(HITS, info[5], 32'hFFFF_FFFF);
          axi_read_detail(CYCLES, 0, 0, cycles, response);
          if (response != OKAY || (expect_count > 0 && (cycles == 0 || longint'(cycles) > tile_cycles + 2
                                                        || (step_argument[0] && longint'(cycles) + 64 < tile_cycles))))
            fail($sformatf("CYCLES reads %0d for a tile of %0d cycles from the START write", cycles, tile_cycles));
          write_expect(IRQ_ENABLE, 32'h0, OKAY);
          check_irq_after_write(1'b0, "IRQ_ENABLE cleared");
          write_expect(IRQ_ENABLE, DONE_BIT | PERR_BIT, OKAY);
          check_irq_after_write(1'b1, "IRQ_ENABLE set with DONE pending");
          write_expect(STATUS, DONE_BIT | PERR_BIT, OKAY);
          check_irq_after_write(1'b0, "DONE and PERR cleared");
          read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
          write_expect(IRQ_ENABLE, case_registers[25], OKAY);
          rows_open = 1'b0;
          tile_window = 1'b0;
        end

        // The bench's rows for the reset register values are trusted once its
        // rows for the case's own registers match the case.
        MODEL_ROWS: begin
          model_accumulate();
          model_requantize(1'b0);
          if (model_voxels != row_count) fatal($sformatf("bench model finds %0d voxels, the case has %0d rows", model_voxels, row_count));
          for (int r = 0; r < row_count; r++)
            if (model_rows[r] !== case_rows[r])
              fatal($sformatf("bench model row %0d is %h, expect.hex has %h", r, model_rows[r], case_rows[r]));
          model_requantize(1'b1);
        end

        // Voxel pairs along the edge at y = z = 31, split by a lone voxel so
        // that pairs fall at both voxel parities. A voxel on that edge has no
        // neighbour above offset 14, so its lookup of offset 5 is among the
        // last issued, and the hit reaches a hit list that the sequencer has
        // already emptied. Pattern 1 puts the pairs on the face at z = 31
        // instead, one voxel at offset 11 of the other, with a lone voxel
        // after every other pair. With no offset above 17 in the cube, offset
        // 11 then goes to lane 1 late and its hit also finds an emptied list.
        // Weights and registers stay those of the case read before, against
        // which the bench model was checked.
        EDGE_TILE: begin
          voxel_map = '0;
          if (step_argument == 0) begin
            for (int i = 0; i < edge_pairs; i++) begin
              voxel_map[morton_code(4 * i, 31, 31)] = 1'b1;
              voxel_map[morton_code(4 * i + 1, 31, 30)] = 1'b1;
            end
            voxel_map[morton_code(16, 28, 31)] = 1'b1;
          end else begin
            for (int i = 0; i < face_blocks; i++)
              for (int j = 0; j < face_blocks; j++) begin
                voxel_map[morton_code(8 * i + 1, 8 * j, 31)] = 1'b1;
                voxel_map[morton_code(8 * i, 8 * j + 1, 31)] = 1'b1;
                if ((i + j) % 2 == 1) voxel_map[morton_code(8 * i + 4, 8 * j + 4, 31)] = 1'b1;
              end
          end
          voxels = $countones(voxel_map);
          nodes = build_image();
          foreach (feature_image[i]) feature_image[i] = i < voxels ? random_beat() : '0;
          model_accumulate();
          model_requantize(1'b0);
          if (model_nodes != nodes || model_voxels != voxels)
            fatal($sformatf("edge tile decodes to %0d nodes and %0d voxels, built with %0d nodes and %0d voxels", model_nodes,
                            model_voxels, nodes, voxels));
          case_name = step_argument == 0 ? "edge" : "face";
          occ_beats = (nodes + 15) / 16;
          feature_beats = model_voxels;
          row_count = model_voxels;
          inject_beat = -1;
          for (int r = 0; r < row_count; r++) case_rows[r] = model_rows[r];
          info[0] = occ_beats;
          info[1] = feature_beats;
          info[2] = row_count;
          info[3] = model_nodes;
          info[4] = model_voxels;
          info[5] = model_hits;
          info[6] = 0;
          info[7] = 32'hFFFF_FFFF;
          info[8] = 0;
        end

        default: fatal($sformatf("unknown step %0d", step_operation));
      endcase
      step_go = 1'b0;
    end
  end

  task automatic step(int operation, int argument, string text);
    wait (!step_claimed);
    step_claimed = 1'b1;
    step_operation = operation;
    step_argument = argument;
    step_text = text;
    step_go = 1'b1;
    wait (!step_go);
    step_claimed = 1'b0;
  endtask

  task automatic read_case(string name);
    step(READ_CASE, 0, name);
  endtask

  task automatic configure();
    step(CONFIGURE, 0, "");
  endtask

  task automatic clear_status();
    step(CLEAR_STATUS, 0, "");
  endtask

  task automatic load_images(bit interleave);
    step(LOAD_IMAGES, interleave, "");
  endtask

  task automatic check_loader_counts();
    step(CHECK_COUNTS, 0, "");
  endtask

  task automatic expect_case_rows();
    step(EXPECT_ROWS, 0, "");
  endtask

  task automatic start_tile();
    step(START_TILE, 0, "");
  endtask

  task automatic wait_done(int limit);
    step(WAIT_DONE, limit, "");
  endtask

  task automatic finish_tile(bit strict_cycles);
    step(FINISH_TILE, strict_cycles, "");
  endtask

  task automatic model_default_rows();
    step(MODEL_ROWS, 0, "");
  endtask

  task automatic edge_tile(int pattern);
    step(EDGE_TILE, pattern, "");
  endtask

  // A tile on the images as they stand
  task automatic rerun_tile();
    clear_status();
    check_loader_counts();
    expect_case_rows();
    start_tile();
    wait_done(0);
    finish_tile(1'b0);
  endtask

  task automatic run_case(string name, bit interleave, bit strict_cycles);
    read_case(name);
    clear_status();
    configure();
    load_images(interleave);
    check_loader_counts();
    expect_case_rows();
    start_tile();
    wait_done(0);
    finish_tile(strict_cycles);
  endtask

  // ------------------------------------------------------------------
  // Run helpers

  string case_list [$];

  function automatic void parse_cases(string fallback);
    string text;
    string item;
    if (!$value$plusargs("cases=%s", text)) text = fallback;
    item = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (item.len() > 0) case_list.push_back(item);
        item = "";
      end else item = {item, text.substr(i, i)};
    end
    if (item.len() > 0) case_list.push_back(item);
  endfunction

  task automatic read_columns(output int columns);
    logic [31:0] value;
    int response;
    axi_read(HWCFG, value, response);
    columns = int'(value[3:0]);
    if (response != OKAY || value[31:4] != 0 || (columns != 2 && columns != 4))
      fail($sformatf("HWCFG reads %h (response %0d)", value, response));
  endtask

  task automatic check_cleared_counters();
    for (int i = 0; i < counter_registers; i++) read_expect(8'(NODES + 4 * i), 32'h0, 32'hFFFF_FFFF);
  endtask

  function automatic bit defined_address(logic [7:0] address);
    return address <= CYCLES || (address >= BIAS && address <= SCALE + 8'h1C);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) if (strobe[b]) old[8 * b +: 8] = data[8 * b +: 8];
    return old;
  endfunction

  bit tests_go = 1'b0;
  bit test_done = 1'b0;

  // ------------------------------------------------------------------
  // Workload

  initial begin : workload_run
    int columns;
    wait (tests_go);
    if (test_name == "workload") begin
      parse_cases("workload");
      read_columns(columns);
      ready_percent = 97;
      run_case(case_list[0], 1'b0, 1'b0);
      if (info[8] != 1) fail("the workload run did not get the workload case");
      $display("FIGURE tile_cycles %0d", tile_cycles);
      $display("FIGURE tile_neighbors %0d", info[5]);
      $display("FIGURE tile_voxels %0d", info[4]);
      $display("FIGURE columns %0d", columns);
      $display("tile rate %.4f of the array bound", real'(tile_cycles) * columns / (32.0 * info[5]));
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Random tiles, interleaved images and back-pressure on both streams

  initial begin : random_run
    wait (tests_go);
    if (test_name == "random") begin
      parse_cases("random_sparse,random_clustered,corners");
      foreach (case_list[n]) begin
        load_gap_percent = $urandom_range(40);
        discard_percent = $urandom_range(4);
        ready_percent = 20 + $urandom_range(70);
        $display("case %s: load gaps %0d%%, out_ready %0d%%", case_list[n], load_gap_percent, ready_percent);
        run_case(case_list[n], 1'b1, 1'b0);
      end
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Corner tiles, with beats past each store's capacity on the full image

  initial begin : corners_run
    bit aborted;
    wait (tests_go);
    if (test_name == "corners") begin
      parse_cases("empty,single,corners,full_image");
      foreach (case_list[n]) begin
        ready_percent = n % 2 == 0 ? 100 : 60;
        if (case_list[n] != "full_image") run_case(case_list[n], 1'b0, ready_percent == 100);
        else begin
          read_case(case_list[n]);
          clear_status();
          configure();
          feature_extra = 514 - feature_beats;
          plan_case(1'b1, 0, occ_beats == 64 ? 2 : 0, 2, 1'b1);
          feature_extra = 0;
          send_plan(0, plan_count, aborted);
          check_loader_counts();
          expect_case_rows();
          start_tile();
          wait_done(0);
          finish_tile(1'b0);
        end
      end

      // the edge and face tiles under the weights and registers of the corners case
      read_case("corners");
      model_default_rows();
      for (int pattern = 0; pattern < edge_patterns; pattern++) begin
        edge_tile(pattern);
        clear_status();
        configure();
        load_images(1'b0);
        check_loader_counts();
        expect_case_rows();
        start_tile();
        wait_done(0);
        finish_tile(1'b1);
      end
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Requantizer extremes and parity errors

  initial begin : extremes_run
    wait (tests_go);
    if (test_name == "extremes") begin
      parse_cases("extremes_shift0,extremes_shift48,extremes_shift63,extremes_ties_shift1,extremes_ties_shift17,extremes_ties_shift33");
      foreach (case_list[n]) begin
        ready_percent = 100 - 10 * (n % 3);
        run_case(case_list[n], n % 2 == 1, 1'b0);
      end
      test_done = 1'b1;
    end
  end

  initial begin : parity_run
    wait (tests_go);
    if (test_name == "parity") begin
      parse_cases("parity_walk_early,parity_walk_late,parity_root,single");
      foreach (case_list[n]) begin
        ready_percent = 90;
        run_case(case_list[n], 1'b0, 1'b0);
        $display("case %s: PERR %0d, %0d rows", case_list[n], info[6], rows_taken);
      end
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Core reset alone on every port, then CTRL.START around a core reset

  initial begin : core_reset_run
    bit aborted;
    int split;
    int response;
    real phase;
    logic [31:0] status;
    logic [31:0] value;
    longint taken;
    longint fall_edge;
    longint release_edge;
    real origin;
    wait (tests_go);
    if (test_name == "core_reset") begin
      parse_cases("random_sparse");
      read_case(case_list[0]);
      clear_status();
      configure();
      ready_percent = 100;

      // load port, reset at several points of an image
      for (int trial = 0; trial < counter_registers; trial++) begin
        load_gap_percent = trial == 1 ? 50 : 0;
        plan_case(1'b1, 0, 0, 0, 1'b1);
        split = trial == 0 ? 3 : 5 + $urandom_range(plan_count - 10);
        split += int'(beats_taken);
        phase = (0.1 + 0.25 * trial) * period_ns;
        fork
          send_plan(0, plan_count, aborted);
          begin
            wait (beats_taken >= split);
            pulse_core_reset(phase, (4 + $urandom_range(6)) * period_ns);
          end
        join
        if (!aborted) fail("load completed through a core reset");
        if (trial == 3) begin
          core_step(3);
          check_cleared_counters();
          read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
        end
      end

      // reload from the first cycle after a reset, then compute
      load_gap_percent = 10;
      fork
        pulse_core_reset(0.3 * period_ns, 6 * period_ns);
        begin
          core_step(5);
          load_images(1'b1);
        end
      join
      rerun_tile();

      // output port, reset while rows stream and while a row waits
      for (int trial = 0; trial < counter_registers - 1; trial++) begin
        load_images(1'b0);
        clear_status();
        expect_case_rows();
        ready_percent = trial == 1 ? 50 : 100;
        start_tile();
        wait (rows_taken >= 3 + 7 * trial);
        if (trial == 2) begin
          ready_percent = 0;
          core_step(2);
          wait (out_valid);
          core_step(3);
        end
        pulse_core_reset((0.15 + 0.3 * trial) * period_ns, 16 * period_ns);
        ready_percent = 100;
        core_step(4);
        read_status(status);
        if (status !== 32'h0) fail($sformatf("STATUS %h after a core reset that aborted a tile", status));
        check_cleared_counters();
      end
      load_images(1'b1);
      rerun_tile();

      // AXI traffic goes on through a core reset during a tile
      clear_status();
      expect_case_rows();
      start_tile();
      fork
        begin
          core_step(100 + $urandom_range(300));
          fork
            pulse_core_reset(0.6 * period_ns, 40 * period_ns);
            begin
              core_step(6);
              axi_read(STATUS, value, response);
              taken = read_taken_cycle;
            end
          join
          if (response != OKAY || (taken > edge_after(core_fall_time) + 2 && taken < edge_after(core_rise_time) && !value[3]))
            fail($sformatf("STATUS %h (response %0d) taken at cycle %0d of a core reset from %0d to %0d", value, response, taken,
                           edge_after(core_fall_time), edge_after(core_rise_time)));
        end
        for (int i = 0; i < 10 * counter_registers; i++) begin
          logic [31:0] data;
          int answer;
          case (i % 4)
            0: begin
              axi_read_detail(STATUS, $urandom_range(2), $urandom_range(3), data, answer);
              if (answer != OKAY) fail($sformatf("STATUS read answered %0d around a core reset", answer));
            end
            1: begin
              axi_read_detail(LAYER, 0, $urandom_range(3), data, answer);
              if (answer != OKAY || data !== layer_value) fail($sformatf("LAYER read %h (%0d) around a core reset", data, answer));
            end
            2: begin
              axi_write_detail(IRQ_ENABLE, 32'h0, 4'hF, $urandom_range(2), $urandom_range(2), $urandom_range(3), answer);
              if (answer != OKAY) fail($sformatf("IRQ_ENABLE write answered %0d around a core reset", answer));
            end
            default: core_step($urandom_range(3));
          endcase
        end
      join
      read_status(status);
      if (status !== 32'h0) fail($sformatf("STATUS %h after a core reset that aborted a tile", status));
      write_expect(IRQ_ENABLE, case_registers[25], OKAY);
      load_images(1'b0);
      rerun_tile();

      // CTRL.START in every cycle of a core reset and just after it, on an empty tile
      read_case("empty");
      configure();
      load_images(1'b0);
      for (int length = 4; length <= counter_registers + 2; length += 2)
        for (int fall_phase = 0; fall_phase < counter_registers / 2; fall_phase++)
          for (int slot = -2; slot <= length / 2 + 2; slot++) begin
            clear_status();
            reg_step(1);
            origin = $realtime + 8 * period_ns;
            fork
              pulse_core_reset(origin + (fall_phase + 0.4) * period_ns - $realtime, length * period_ns);
              begin
                #(origin + (2 * slot - 1.5) * period_ns - $realtime);
                axi_write(CTRL, 32'h1, response);
              end
            join
            fall_edge = edge_after(core_fall_time);
            // the register file sees the core leave reset one core edge late
            release_edge = edge_after(core_rise_time) + 2;
            core_step(60);
            read_status(status);
            $display("START taken at edge %0d of a core reset over edges %0d to %0d: response %0d, STATUS %h",
                     write_taken_cycle - fall_edge, 0, release_edge - fall_edge, response, status);
            if (write_taken_cycle >= fall_edge && write_taken_cycle <= release_edge && response != SLVERR)
              fail($sformatf("CTRL.START at edge %0d of a core reset held from edge %0d to %0d answered %0d", write_taken_cycle,
                             fall_edge, release_edge, response));
            if (write_taken_cycle > release_edge && (response != OKAY || !status[1]))
              fail($sformatf("CTRL.START at edge %0d, %0d edges after a core reset held from edge %0d to %0d, answered %0d, STATUS %h",
                             write_taken_cycle, write_taken_cycle - release_edge, fall_edge, release_edge, response, status));
            if (response == SLVERR && status !== 32'h0) fail($sformatf("CTRL.START answered SLVERR and STATUS is %h", status));
            if (response != OKAY && response != SLVERR) fail($sformatf("CTRL.START answered %0d", response));
            plan_case(1'b0, 0, 0, 0, 1'b0);
            send_plan(0, plan_count, aborted);
          end
      clear_status();
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Register reset alone, on the register port and under a running tile

  initial begin : reg_reset_run
    int response;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] counters [0:3];
    real phase;
    wait (tests_go);
    if (test_name == "reg_reset") begin
      parse_cases("corners,single");

      // AXI transfers cut at several points
      for (int trial = 0; trial < 10 + channels - 16; trial++) begin
        phase = (0.15 + 0.37 * trial) - $floor(0.15 + 0.37 * trial);
        fork
          case (trial % 5)
            0: axi_write_detail(8'(BIAS + 4 * trial), 32'h5A5A_0000 + trial, 4'hF, 0, 6, 0, response);
            1: axi_write_detail(8'(BIAS + 4 * trial), 32'h5A5A_0000 + trial, 4'hF, 0, 0, 12, response);
            2: axi_read_detail(IRQ_ENABLE, 0, 12, value, response);
            3: axi_read_detail(HWCFG, 0, 0, value, response);
            default: axi_write_detail(LAYER, 32'h0000_0105, 4'hF, 0, 0, 0, response);
          endcase
          begin
            reg_step(1 + trial / 2);
            pulse_reg_reset(phase * 2.0 * period_ns, (8 + $urandom_range(4)) * period_ns);
            read_expect(LAYER, 32'h0, 32'hFFFF_FFFF);
          end
        join
        $display("register reset trial %0d: transfer answered %0d", trial, response);
      end

      // every register after a register reset
      read_case(case_list[1]);
      clear_status();
      configure();
      load_images(1'b0);
      expect_case_rows();
      start_tile();
      wait_done(0);
      for (int i = 0; i < counter_registers; i++) axi_read(8'(NODES + 4 * i), counters[i], response);
      pulse_reg_reset(0.35 * period_ns, 8 * period_ns);
      read_expect(CTRL, 32'h0, 32'hFFFF_FFFF);
      read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
      read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
      read_expect(LAYER, 32'h0, 32'hFFFF_FFFF);
      for (int c = 0; c < channels; c++) read_expect(8'(BIAS + 4 * c), 32'h0, 32'hFFFF_FFFF);
      for (int j = 0; j < scale_words; j++) read_expect(8'(SCALE + 4 * j), 32'h0001_0001, 32'hFFFF_FFFF);

      // NODES, VOXELS, HITS and CYCLES may keep their values or read 0
      for (int i = 0; i < counter_registers; i++) begin
        axi_read(8'(NODES + 4 * i), value, response);
        $display("register %h after a register reset: %h, before it %h", NODES + 4 * i, value, counters[i]);
        if (response != OKAY || (value !== 32'h0 && value !== counters[i]))
          fail($sformatf("register %h reads %h after a register reset, before it %h", NODES + 4 * i, value, counters[i]));
      end
      configure();
      load_images(1'b0);
      rerun_tile();

      // a running tile finishes under the reset values
      read_case(case_list[0]);
      model_default_rows();
      clear_status();
      configure();
      load_images(1'b0);
      check_loader_counts();
      expect_case_rows();
      other_allowed = 1'b1;
      other_from_cycle = longint'(1) << 40;
      ready_percent = 90;
      start_tile();
      wait (rows_taken >= expect_count / 3);
      fork
        pulse_reg_reset(0.55 * period_ns, (8 + $urandom_range(8)) * period_ns);
        begin
          #(0.6 * period_ns);
          other_from_cycle = core_cycle() + 64;
        end
      join
      read_status(status);
      if (!status[0]) fail($sformatf("STATUS %h just after a register reset during a tile", status));
      write_expect(LAYER, 32'h3, SLVERR);
      wait_done(0);
      if (!switched) fail("no row after the register reset used the reset values");
      read_status(status);
      if (status !== DONE_BIT) fail($sformatf("STATUS %h after a tile that ran through a register reset", status));
      read_expect(HITS, info[5], 32'hFFFF_FFFF);
      if (irq) fail("irq is 1 with IRQ_ENABLE at its reset value");
      clear_status();
      other_allowed = 1'b0;
      rows_open = 1'b0;
      configure();
      load_images(1'b0);
      rerun_tile();
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Resets at their minimum length

  int trial_response;

  // Puts the single-voxel tile back after a trial and checks that it computes.
  task automatic full_check();
    logic [31:0] status;
    int waited;
    rows_ignored = 1'b0;
    other_allowed = 1'b0;
    rows_open = 1'b0;
    ready_percent = 100;
    waited = 0;
    do begin
      read_status(status);
      waited++;
      if (waited > 2000) fatal($sformatf("STATUS stays %h after a reset trial", status));
    end while (status[0]);
    read_case(case_list[0]);
    clear_status();
    configure();
    load_images(1'b0);
    rerun_tile();
  endtask

  // START written at one edge, the resets a given number of core cycles on.
  // A tile started after a core reset would run on images that were not
  // loaded again, so trials with a core reset start the empty tile.
  task automatic start_trial(bit core, bit registers, int offset);
    logic [31:0] status;
    longint fall_edge;
    longint release_edge;
    bit aborted;
    bit done;
    real origin;
    $display("START trial: core reset %0d, register reset %0d, offset %0d", core, registers, offset);
    if (core) begin
      read_case("empty");
      plan_case(1'b0, 0, 0, 0, 1'b0);
      send_plan(0, plan_count, aborted);
    end
    clear_status();
    expect_case_rows();
    other_allowed = 1'b1;
    other_from_cycle = longint'(1) << 40;
    reg_step(1);
    origin = $realtime;
    fork
      axi_write(CTRL, 32'h1, trial_response);
      minimum_resets(origin + (2 + offset + 0.45) * period_ns - $realtime, core, registers, 0);
    join
    core_step(400);
    read_status(status);
    done = status[1];
    if (core) begin
      fall_edge = edge_after(core_fall_time);
      release_edge = edge_after(core_rise_time) + 1;
      if (trial_response != ABORTED && write_taken_cycle >= fall_edge && write_taken_cycle <= release_edge && trial_response != SLVERR)
        fail($sformatf("CTRL.START at edge %0d of a core reset held from edge %0d to %0d answered %0d", write_taken_cycle, fall_edge,
                       release_edge, trial_response));
      if (trial_response != ABORTED && write_taken_cycle > release_edge && (trial_response != OKAY || !done))
        fail($sformatf("CTRL.START at edge %0d, after a core reset held to edge %0d, answered %0d, STATUS %h", write_taken_cycle,
                       release_edge, trial_response, status));
      if (trial_response == SLVERR && status !== 32'h0)
        fail($sformatf("CTRL.START answered SLVERR and STATUS is %h", status));
    end else begin
      if (trial_response == SLVERR) fail("CTRL.START answered SLVERR on an idle core");
      if (trial_response == OKAY && (rows_taken != expect_count || !done))
        fail($sformatf("CTRL.START answered OKAY, then %0d rows and STATUS %h", rows_taken, status));
      if (trial_response == ABORTED && !(rows_taken == expect_count && done) && !(rows_taken == 0 && status == 32'h0))
        fail($sformatf("START cut by a register reset half ran: %0d rows, STATUS %h", rows_taken, status));
    end
    full_check();
  endtask

  // The last row taken at a known edge, the reset a given number of core cycles from it
  task automatic done_trial(bit core, int offset);
    logic [31:0] status;
    $display("completion trial: core reset %0d, offset %0d", core, offset);
    clear_status();
    expect_case_rows();
    other_allowed = 1'b1;
    other_from_cycle = longint'(1) << 40;
    ready_percent = 0;
    start_tile();
    wait (out_valid);
    core_step(3);
    #(0.3 * period_ns);

    // out_ready rises at the drive point three cycles on, so the row is taken 4.5 cycles from here
    fork
      begin
        #(3 * period_ns);
        ready_percent = 100;
      end
      minimum_resets((4.5 + offset + 0.45) * period_ns, core, !core, 0);
    join
    core_step(200);
    read_status(status);
    if (core && offset < 0 && (rows_taken != 0 || status[1]))
      fail($sformatf("core reset before the last row: %0d rows, STATUS %h", rows_taken, status));
    if (!core && offset < 0 && status !== DONE_BIT)
      fail($sformatf("tile completed during a register reset, STATUS %h after it", status));
    full_check();
  endtask

  task automatic random_trial();
    int kind;
    int scenario;
    int response;
    bit aborted;
    logic [31:0] value;
    logic [31:0] status;
    kind = 1 + $urandom_range(2);
    scenario = $urandom_range(3);
    $display("random trial: core reset %0d, register reset %0d, traffic %0d", kind[0], kind[1], scenario);
    load_gap_percent = 30;
    rows_ignored = 1'b1;
    if (scenario == 1) begin
      load_images(1'b1);
      ready_percent = 30;
      clear_status();
      start_tile();
      tile_window = 1'b0;
    end
    fork
      if (scenario == 0 || scenario == 3) begin
        plan_case(1'b1, 0, 0, 0, 1'b1);
        send_plan(0, plan_count, aborted);
      end
      if (scenario >= 2)
        for (int i = 0; i < 3 * counter_registers; i++) begin
          if ($urandom_range(1))
            axi_write_detail(8'(BIAS + 4 * $urandom_range(15)), $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3),
                             $urandom_range(4), response);
          else axi_read_detail(8'(4 * $urandom_range(63)), $urandom_range(2), $urandom_range(4), value, response);
        end
      begin
        core_step(20 + $urandom_range(200));

        // A pin that falls at the very time of a clock edge races the port
        // monitors, so the phase is kept off whole periods from the drive point.
        minimum_resets(($urandom_range(98) + 0.5) * 0.01 * period_ns, kind[0], kind[1], $urandom_range(6) - 3);
      end
    join
    load_gap_percent = 0;
    ready_percent = 100;
    do read_status(status); while (status[0]);
    full_check();
  endtask

  initial begin : min_reset_run
    int trials;
    wait (tests_go);
    if (test_name == "min_reset") begin
      parse_cases("single");
      read_case(case_list[0]);
      model_default_rows();
      clear_status();
      configure();
      load_images(1'b0);
      rerun_tile();

      // across the CTRL.START transfer from reg_clk to clk
      for (int kind = 1; kind < counter_registers; kind++)
        for (int offset = -2; offset <= 2 * counter_registers; offset++) start_trial(kind[0], kind[1], offset);

      // across the completion transfer from clk to reg_clk
      for (int core = 0; core < counter_registers / 2; core++)
        for (int offset = -3; offset <= counter_registers; offset++) done_trial(core[0], offset);

      // from random traffic
      if (!$value$plusargs("trials=%d", trials)) trials = 8;
      for (int i = 0; i < trials; i++) random_trial();
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Register port

  // A read and a write presented in one cycle; tells whether both were taken at one edge.
  task automatic read_with_write(input logic [7:0] read_address, input logic [7:0] write_address, input logic [31:0] data,
                                 input int read_lag, input int write_lag, output logic [31:0] value, output bit same_edge);
    int read_response;
    int write_response;
    fork
      axi_read_detail(read_address, read_lag, 0, value, read_response);
      axi_write_detail(write_address, data, 4'hF, write_lag, write_lag, 0, write_response);
    join
    same_edge = read_taken_cycle == write_taken_cycle;
    if (read_response != OKAY || write_response != OKAY) fail("read beside a write answered an error");
  endtask

  initial begin : axi_run
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] status;
    int response;
    int columns;
    bit same_edge;
    bit found;
    int found_read_lag;
    int found_write_lag;
    wait (tests_go);
    if (test_name == "axi") begin
      parse_cases("corners,single");
      read_columns(columns);

      // reset values, undefined addresses
      for (int a = 0; a < address_span; a += 4) begin
        axi_read(8'(a), value, response);
        expected = a == HWCFG ? 32'(columns) : a >= SCALE && a <= SCALE + 8'h1C ? 32'h0001_0001 : 32'h0;
        if (defined_address(8'(a)) && (response != OKAY || value !== expected))
          fail($sformatf("reset value of %h is %h (response %0d), expected %h", a, value, response, expected));
        if (!defined_address(8'(a)) && (response != SLVERR || value !== 32'h0))
          fail($sformatf("read of undefined %h gave %h with response %0d", a, value, response));
      end

      // access types, all ones
      read_case(case_list[1]);
      load_images(1'b0);
      write_expect(CTRL, 32'hFFFF_FFFE, OKAY);
      write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
      for (int a = 8; a < address_span - 96; a += 4) if (defined_address(8'(a))) write_expect(8'(a), 32'hFFFF_FFFF, OKAY);
      read_expect(CTRL, 32'h0, 32'hFFFF_FFFF);
      read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
      read_expect(IRQ_ENABLE, 32'h6, 32'hFFFF_FFFF);
      read_expect(LAYER, 32'h0001_013F, 32'hFFFF_FFFF);
      read_expect(HWCFG, columns, 32'hFFFF_FFFF);
      read_expect(NODES, info[3], 32'hFFFF_FFFF);
      read_expect(VOXELS, info[4], 32'hFFFF_FFFF);
      read_expect(HITS, 32'h0, 32'hFFFF_FFFF);
      read_expect(CYCLES, 32'h0, 32'hFFFF_FFFF);
      for (int c = 0; c < channels; c++) read_expect(8'(BIAS + 4 * c), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      for (int j = 0; j < scale_words; j++) read_expect(8'(SCALE + 4 * j), 32'hFFFF_FFFF, 32'hFFFF_FFFF);

      // byte strobes
      for (int strobe = 0; strobe < strobe_patterns; strobe++) begin
        write_expect(8'(BIAS + 4 * strobe), 32'h0, OKAY);
        axi_write_detail(8'(BIAS + 4 * strobe), 32'hA1B2_C3D4, 4'(strobe), 0, 0, 0, response);
        read_expect(8'(BIAS + 4 * strobe), merge(32'h0, 32'hA1B2_C3D4, 4'(strobe)), 32'hFFFF_FFFF);
        write_expect(8'(SCALE + 4 * (strobe % 8)), 32'h1234_5678, OKAY);
        axi_write_detail(8'(SCALE + 4 * (strobe % 8)), 32'hFEDC_BA98, 4'(strobe), 0, 0, 0, response);
        read_expect(8'(SCALE + 4 * (strobe % 8)), merge(32'h1234_5678, 32'hFEDC_BA98, 4'(strobe)), 32'hFFFF_FFFF);
        write_expect(LAYER, 32'h0, OKAY);
        axi_write_detail(LAYER, 32'hFFFF_FFFF, 4'(strobe), 0, 0, 0, response);
        read_expect(LAYER, merge(32'h0, 32'hFFFF_FFFF, 4'(strobe)) & 32'h0001_013F, 32'hFFFF_FFFF);
        write_expect(IRQ_ENABLE, 32'h0, OKAY);
        axi_write_detail(IRQ_ENABLE, 32'hFFFF_FFFF, 4'(strobe), 0, 0, 0, response);
        read_expect(IRQ_ENABLE, merge(32'h0, 32'hFFFF_FFFF, 4'(strobe)) & 32'h6, 32'hFFFF_FFFF);
      end
      write_expect(LAYER, 32'h0, OKAY);

      // START needs strobe 0
      write_expect(IRQ_ENABLE, 32'h0, OKAY);
      axi_write_detail(CTRL, 32'hFFFF_FFFF, 4'b1110, 0, 0, 0, response);
      if (response != OKAY) fail($sformatf("CTRL write without strobe 0 answered %0d", response));
      axi_write_detail(CTRL, 32'h1, 4'b0000, 0, 0, 0, response);
      if (response != OKAY) fail($sformatf("CTRL write without strobes answered %0d", response));
      core_step(200);
      read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);

      // address bits 1:0, undefined addresses have no effect
      write_expect(8'(BIAS + 8'h0B), 32'h0BAD_F00D, OKAY);
      read_expect(8'(BIAS + 8'h09), 32'h0BAD_F00D, 32'hFFFF_FFFF);
      read_expect(8'(LAYER + 8'h02), 32'h0, 32'hFFFF_FFFF);
      for (int a = 0; a < address_span; a += 4) if (!defined_address(8'(a))) write_expect(8'(a + a / 4 % 4), 32'hFFFF_FFFF, SLVERR);
      read_expect(8'(BIAS + 8'h08), 32'h0BAD_F00D, 32'hFFFF_FFFF);
      read_expect(LAYER, 32'h0, 32'hFFFF_FFFF);
      read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
      read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);

      // address and data in different cycles, held responses
      axi_write_detail(8'(BIAS + 8'h14), 32'h1111_2222, 4'hF, 0, 3, 0, response);
      read_expect(8'(BIAS + 8'h14), 32'h1111_2222, 32'hFFFF_FFFF);
      axi_write_detail(8'(BIAS + 8'h14), 32'h3333_4444, 4'hF, 2, 0, 5, response);
      if (response != OKAY) fail("write with address after data answered an error");
      axi_read_detail(8'(BIAS + 8'h14), 1, 6, value, response);
      if (value !== 32'h3333_4444) fail($sformatf("write with address after data left %h", value));
      fork
        axi_write_detail(8'(BIAS + 8'h18), 32'h5555_6666, 4'hF, 0, 1, 9, response);
        begin
          reg_step(2);
          read_expect(8'(BIAS + 8'h14), 32'h3333_4444, 32'hFFFF_FFFF);
        end
      join
      read_expect(8'(BIAS + 8'h18), 32'h5555_6666, 32'hFFFF_FFFF);

      // read and write at the same edge
      found = 1'b0;
      for (int attempt = 0; attempt < 9 + channels - 16 && !found; attempt++) begin
        write_expect(LAYER, 32'h0000_0011, OKAY);
        read_with_write(LAYER, LAYER, 32'h0000_0022, attempt % 3, attempt / 3, value, same_edge);
        if (same_edge) begin
          found = 1'b1;
          found_read_lag = attempt % 3;
          found_write_lag = attempt / 3;
          if (value !== 32'h0000_0011) fail($sformatf("read taken with a write at one edge returned %h, not the old value", value));
        end
        read_expect(LAYER, 32'h0000_0022, 32'hFFFF_FFFF);
      end
      if (!found) fail("no read and write were taken at the same edge, so read-before-write was not checked");

      // LAYER, BIAS and SCALE are locked while busy
      read_case(case_list[0]);
      clear_status();
      configure();
      load_images(1'b1);
      expect_case_rows();
      ready_percent = 0;
      start_tile();
      read_status(status);
      if (status !== BUSY_BIT) fail($sformatf("STATUS %h while a tile is held by out_ready", status));
      write_expect(LAYER, 32'h0000_0100, SLVERR);
      write_expect(8'(BIAS + 8'h1C), 32'h7FFF_0000, SLVERR);
      write_expect(8'(SCALE + 8'h08), 32'h0, SLVERR);
      write_expect(CTRL, 32'h1, SLVERR);
      write_expect(IRQ_ENABLE, 32'h2, OKAY);
      write_expect(STATUS, 32'h6, OKAY);
      write_expect(NODES, 32'h0, OKAY);
      read_expect(LAYER, case_registers[0], 32'hFFFF_FFFF);
      read_expect(8'(BIAS + 8'h1C), case_registers[8], 32'hFFFF_FFFF);
      read_expect(8'(SCALE + 8'h08), case_registers[19], 32'hFFFF_FFFF);
      ready_percent = 70;
      wait_done(0);

      // W1C, and the STATUS read at the clearing edge
      write_expect(STATUS, 32'h0, OKAY);
      axi_write_detail(STATUS, 32'hFFFF_FFFF, 4'b1110, 0, 0, 0, response);
      write_expect(STATUS, PERR_BIT, OKAY);
      read_expect(STATUS, DONE_BIT, 32'hFFFF_FFFF);
      if (found) begin
        read_with_write(STATUS, STATUS, DONE_BIT, found_read_lag, found_write_lag, value, same_edge);
        if (!same_edge) fail("the read and write did not meet at one edge on the second try");
        else if (value !== DONE_BIT) fail($sformatf("STATUS read at the W1C edge returned %h", value));
        read_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
      end
      write_expect(IRQ_ENABLE, case_registers[25], OKAY);

      // the tile once more, after the refused writes
      rerun_tile();
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // START while images are still open

  // A beat for no store, which opens and closes no image. It is driven beside
  // the load master, which is idle while this waits.
  task automatic send_discard(bit last);
    load_valid = 1'b1;
    load_dest = 2'd3;
    load_last = last;
    load_data = random_beat();
    discard_taken_cycle = -1;
    wait (discard_taken_cycle >= 0);
    #(drive_ns);
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  initial begin : pending_run
    bit aborted;
    int split;
    int response;
    int second_response;
    longint response_cycle;
    longint last_beat_cycle;
    logic [31:0] status;
    wait (tests_go);
    if (test_name == "pending") begin
      parse_cases("random_sparse");
      read_case(case_list[0]);
      clear_status();
      configure();
      for (int variant = 0; variant < counter_registers; variant++) begin
        load_gap_percent = 20;
        ready_percent = 80;
        clear_status();

        // open images: occupancy, weights, features, then all three
        if (variant < 3) plan_case(1'b0, (variant + 1) % 3, 0, 0, 1'b1);
        else plan_case(1'b1, 0, 0, 0, 1'b1);
        split = variant == 0 ? plan_count - 6 : variant == 1 ? plan_count - 200 : variant == 2 ? plan_count - 30 : plan_count / 2;
        send_plan(0, split, aborted);
        expect_case_rows();
        tile_window = 1'b0;
        response_cycle = -1;
        fork
          begin
            axi_write(CTRL, 32'h1, response);
            start_cycle = write_taken_cycle;
            response_cycle = core_cycle();
          end
          begin
            core_step(12);
            read_status(status);
            if (status !== (BUSY_BIT | PENDING_BIT)) fail($sformatf("STATUS %h with a start held for an open image", status));
            axi_write(CTRL, 32'h1, second_response);
            if (second_response != SLVERR) fail($sformatf("second CTRL.START answered %0d", second_response));
          end
          begin
            core_step(40);

            // a discarded last beat leaves the open image open
            send_discard(1'b1);
            core_step(4);
            read_status(status);
            if (status !== (BUSY_BIT | PENDING_BIT))
              fail($sformatf("STATUS %h after a discarded last beat while a start is held for an open image", status));

            send_plan(split, plan_count, aborted);
            last_beat_cycle = core_cycle();
            fork

              // a discarded beat waits until the tile is done
              send_discard(1'b1);

              // load_ready stays low once the held start is taken
              begin
                do read_status(status); while (status[4]);
                if (!status[0] && !status[1]) fail($sformatf("STATUS %h after the last beat of a held start", status));
                if (status[0] && rows_taken < expect_count) tile_window = 1'b1;
              end
            join
          end
        join
        if (response != OKAY) fail($sformatf("CTRL.START with an open image answered %0d", response));
        $display("variant %0d: START answered %s the last beat", variant, response_cycle < last_beat_cycle ? "before" : "after");
        wait_done(0);
        if (first_row_cycle >= 0 && first_row_cycle <= last_beat_cycle)
          fail($sformatf("first row at cycle %0d, before the last beat of the open image at %0d", first_row_cycle, last_beat_cycle));
        if (discard_taken_cycle >= first_row_cycle && discard_taken_cycle <= last_row_cycle)
          fail($sformatf("load beat taken at cycle %0d while the tile sent rows from %0d to %0d", discard_taken_cycle, first_row_cycle,
                         last_row_cycle));
        finish_tile(1'b0);
      end
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Two tiles back to back on the same images

  initial begin : repeat_run
    wait (tests_go);
    if (test_name == "repeat") begin
      parse_cases("random_clustered");
      ready_percent = 100;
      load_gap_percent = 10;
      run_case(case_list[0], 1'b1, 1'b1);
      $display("first tile: %0d cycles", tile_cycles);
      ready_percent = 75;
      rerun_tile();
      $display("second tile: %0d cycles", tile_cycles);
      test_done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Test mode with scan_en at 0, after the run's own test

  bit test_mode_go = 1'b0;
  bit test_mode_done = 1'b0;

  // test_mode changes under both resets
  task automatic switch_test_mode(bit on);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_step(4);
    test_mode = on;
    test_clocking = on;
    phase_random = on;
    idle_edges = on ? 1 : 2;
    core_step(8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  initial begin : test_mode_run
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] status;
    int response;
    int columns;
    bit same_edge;
    bit found;
    longint released;
    wait (test_mode_go);
    case_name = "-";
    response_limit = 2000;
    ready_percent = 100;
    switch_test_mode(1'b1);
    released = core_cycle();

    // without synchronizers both ports open at the second edge
    fork
      begin
        repeat (2) @(posedge clk);
        if (!load_ready) fail("load_ready low at the second edge after the resets rose in test mode");
      end
      begin
        axi_read(HWCFG, value, response);
        if (read_taken_cycle > released + 3)
          fail($sformatf("first read taken %0d core edges after the resets rose in test mode", read_taken_cycle - released));
      end
    join

    // register file on clk while reg_phase toggles
    read_columns(columns);
    for (int a = 0; a < address_span; a += 4) begin
      axi_read(8'(a), value, response);
      expected = a == HWCFG ? 32'(columns) : a >= SCALE && a <= SCALE + 8'h1C ? 32'h0001_0001 : 32'h0;
      if (defined_address(8'(a)) && (response != OKAY || value !== expected))
        fail($sformatf("reset value of %h in test mode is %h (response %0d), expected %h", a, value, response, expected));
      if (!defined_address(8'(a)) && (response != SLVERR || value !== 32'h0))
        fail($sformatf("read of undefined %h in test mode gave %h with response %0d", a, value, response));
    end
    for (int c = 0; c < channels; c++) write_expect(8'(BIAS + 4 * c), 32'h0101_0101 * c, OKAY);
    for (int j = 0; j < scale_words; j++) begin
      axi_write_detail(8'(SCALE + 4 * j), 32'hFFFF_FFFF, 4'(j + 1), j % 3, j % 2, j % 4, response);
      if (response != OKAY) fail($sformatf("SCALE write with strobes %h answered %0d in test mode", j + 1, response));
    end
    for (int c = 0; c < channels; c++) read_expect(8'(BIAS + 4 * c), 32'h0101_0101 * c, 32'hFFFF_FFFF);
    for (int j = 0; j < scale_words; j++) read_expect(8'(SCALE + 4 * j), merge(32'h0001_0001, 32'hFFFF_FFFF, 4'(j + 1)), 32'hFFFF_FFFF);
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_expect(IRQ_ENABLE, 32'h6, 32'hFFFF_FFFF);
    found = 1'b0;
    for (int attempt = 0; attempt < 9 + channels - 16 && !found; attempt++) begin
      write_expect(LAYER, 32'h0000_0011, OKAY);
      read_with_write(LAYER, LAYER, 32'h0000_0022, attempt % 3, attempt / 3, value, same_edge);
      if (same_edge) begin
        found = 1'b1;
        if (value !== 32'h0000_0011) fail($sformatf("read taken with a write at one edge in test mode returned %h", value));
      end
      read_expect(LAYER, 32'h0000_0022, 32'hFFFF_FFFF);
    end
    if (!found) fail("no read and write were taken at the same edge in test mode");

    // tiles, with reg_phase still random around each start and STATUS read
    read_case("empty");
    configure();
    load_images(1'b0);
    for (int i = 0; i < empty_tiles; i++) rerun_tile();
    run_case("random_sparse", 1'b0, 1'b1);

    // a core reset aborts the tile and is released at once
    clear_status();
    expect_case_rows();
    ready_percent = 60;
    start_tile();
    wait (rows_taken >= row_count / 4);
    pulse_core_reset(0.3 * period_ns, 4 * period_ns);
    ready_percent = 100;
    repeat (2) @(posedge clk);
    if (!load_ready) fail("load_ready low at the second edge after a core reset in test mode");
    #(drive_ns);
    read_status(status);
    if (status !== 32'h0) fail($sformatf("STATUS %h after a core reset that aborted a tile in test mode", status));
    check_cleared_counters();
    load_images(1'b1);
    rerun_tile();

    // a register reset alone, released at once
    pulse_reg_reset(0.3 * period_ns, 8 * period_ns);
    axi_read(LAYER, value, response);
    if (read_taken_cycle > edge_after(reg_rise_time) + 2)
      fail($sformatf("first read taken %0d core edges after a register reset in test mode", read_taken_cycle - edge_after(reg_rise_time)));
    if (response != OKAY || value !== 32'h0) fail($sformatf("LAYER reads %h (response %0d) after a register reset in test mode", value, response));
    for (int j = 0; j < scale_words; j++) read_expect(8'(SCALE + 4 * j), 32'h0001_0001, 32'hFFFF_FFFF);
    configure();
    rerun_tile();

    // back to functional operation
    switch_test_mode(1'b0);
    core_step(4);
    configure();
    load_images(1'b0);
    rerun_tile();
    test_mode_done = 1'b1;
  end

  // ------------------------------------------------------------------

  initial begin : main
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    drive_ns = 0.2 * period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (test_name == "workload") watchdog_cycles = 80000;

    // both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait (clocks_running);
    core_step(16);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_step(4);
    checks_on = 1'b1;
    if (lahore_sce_tb_pkg::store_macros != store_macros)
      fatal($sformatf("%0d SRAM macro models report their enables, the block has %0d", lahore_sce_tb_pkg::store_macros, store_macros));

    if (!(test_name inside {"workload", "random", "corners", "extremes", "parity", "core_reset", "reg_reset", "min_reset", "axi",
                            "pending", "repeat"}))
      fatal({"unknown test ", test_name});
    tests_go = 1'b1;
    wait (test_done);
    if ($test$plusargs("test_mode")) begin
      test_mode_go = 1'b1;
      wait (test_mode_done);
    end
    core_step(20);
    conclude();
  end
endmodule
