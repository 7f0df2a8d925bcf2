// Weight images of odd length on the load port
module weight_tail_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] LAYER = 8'h0C;
  localparam logic [7:0] HWCFG = 8'h10;
  localparam logic [7:0] NODES = 8'h14;
  localparam logic [7:0] VOXELS = 8'h18;
  localparam logic [7:0] BIAS = 8'h40;
  localparam logic [7:0] SCALE = 8'h80;

  localparam logic [31:0] DONE_BIT = 32'h02;
  localparam logic [31:0] PERR_BIT = 32'h04;
  localparam logic [1:0] OKAY = 2'd0;

  // stores
  localparam logic [1:0] OCCUPANCY = 2'd0;
  localparam logic [1:0] WEIGHTS = 2'd1;
  localparam logic [1:0] FEATURES = 2'd2;
  localparam int WEIGHT_WORDS = 216;
  localparam int WEIGHT_BEATS = 432;

  localparam int CHANNELS = 16;
  localparam int OFFSETS = 27;
  localparam int MAX_VOXELS = 2;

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
  logic out_ready = 1'b1;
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
    .irq(irq), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks

  // The fabric's register clock rises at the even core edges, and reg_phase
  // is 1 in the core cycle after each of them (Lahore-SCE interface, Clocks).
  real period_ns = 0.9375;
  real drive_ns = 0.1875;
  logic reg_clock = 1'b0;
  longint core_edges = 0;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((core_edges + 1) * period_ns - $realtime);
      core_edges++;
      clk = 1'b1;
      reg_clock = core_edges % 2 == 0;
      #((core_edges + 0.5) * period_ns - $realtime);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    #(drive_ns);
    reg_phase = reg_clock;
  end

  task automatic core_wait(int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic reg_wait(int count);
    repeat (count) @(posedge reg_clock);
    #(drive_ns);
  endtask

  // ------------------------------------------------------------------
  // Verdict

  int checks = 0;
  int failures = 0;
  longint edge_limit = 40000;

  function automatic void conclude();
    if (checks == 0) begin
      $display("FAIL no check was made");
      failures++;
    end
    if (failures == 0) begin
      $display("WEIGHT TAIL PASS: %0d checks", checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("WEIGHT TAIL FAIL: %0d of %0d checks", failures, checks);
      $display("BENCH FAIL");
      $fatal(1, "weight tail test failed");
    end
  endfunction

  function automatic void stop(string message);
    $display("FAIL %s", message);
    failures++;
    conclude();
  endfunction

  function automatic void judge(bit good, string message);
    checks++;
    if (!good) failures++;
    $display("%s %s", good ? "PASS" : "FAIL", message);
  endfunction

  always @(posedge clk)
    if (core_edges > edge_limit) stop($sformatf("timeout: the run is not over after %0d core edges", edge_limit));

  // ------------------------------------------------------------------
  // Register port

  int response_limit = 2000;
  longint handshake_edge = 0;

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    int waited;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    waited = 0;
    do begin
      @(posedge reg_clock);
      if (++waited > response_limit) stop($sformatf("timeout: write of %h to %h never taken", data, address));
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    handshake_edge = core_edges;
    #(drive_ns);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clock);
      if (++waited > response_limit) stop($sformatf("timeout: no response to the write of %h to %h", data, address));
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== OKAY) stop($sformatf("write of %h to %h answered %0d", data, address, axi_bresp));
    #(drive_ns);
    axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge reg_clock);
      if (++waited > response_limit) stop($sformatf("timeout: read of %h never taken", address));
    end while (axi_arready !== 1'b1);
    #(drive_ns);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clock);
      if (++waited > response_limit) stop($sformatf("timeout: no response to the read of %h", address));
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    if (axi_rresp !== OKAY) stop($sformatf("read of %h answered %0d", address, axi_rresp));
    #(drive_ns);
    axi_rready = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Load port and the stores as the interface fills them

  int beats_accepted = 0;
  longint accepted_edge = 0;
  logic [255:0] weight_store [0:WEIGHT_WORDS - 1];
  bit weight_written [0:WEIGHT_WORDS - 1];

  task automatic send_beat(logic [1:0] dest, logic [127:0] data, logic last);
    int waited;
    load_valid = 1'b1;
    load_dest = dest;
    load_data = data;
    load_last = last;
    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > response_limit) stop($sformatf("timeout: beat %0d of store %0d not accepted", beats_accepted, dest));
    end while (load_ready !== 1'b1);
    accepted_edge = core_edges;
    beats_accepted++;
    #(drive_ns);
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  // Beat n goes to half n%2 of word n/2, and every other word keeps its
  // value (Lahore-SCE interface, Load port).
  task automatic load_weights(int beats, logic [7:0] value);
    int first;
    string unit;
    first = beats_accepted;
    for (int n = 0; n < beats; n++) begin
      send_beat(WEIGHTS, {16{value}}, n == beats - 1);
      weight_store[n / 2][128 * (n % 2) +: 128] = {16{value}};
      weight_written[n / 2] = 1'b1;
    end
    unit = "beats";
    if (beats == 1) unit = "beat";
    $display("weight image of %0d %s of %0d: %0d accepted", beats, unit, value, beats_accepted - first);
  endtask

  // tile: voxel points, and feature rows of sixteen 1s
  int voxel_count = 0;
  int voxel_x [0:MAX_VOXELS - 1];
  int voxel_y [0:MAX_VOXELS - 1];
  int voxel_z [0:MAX_VOXELS - 1];
  logic [127:0] feature_rows [0:MAX_VOXELS - 1];

  task automatic load_tile(logic [127:0] occupancy, int nodes);
    logic [31:0] value;
    send_beat(OCCUPANCY, occupancy, 1'b1);
    for (int v = 0; v < voxel_count; v++) begin
      feature_rows[v] = {16{8'h01}};
      send_beat(FEATURES, feature_rows[v], v == voxel_count - 1);
    end
    read_register(NODES, value);
    judge(value == nodes, $sformatf("NODES after the occupancy image: seen %0d, expected %0d", value, nodes));
    read_register(VOXELS, value);
    judge(value == voxel_count, $sformatf("VOXELS after the occupancy image: seen %0d, expected %0d", value, voxel_count));
  endtask

  // ------------------------------------------------------------------
  // Expected rows with BIAS 0, SCALE 1, SHIFT 0 and RELU 0 (Lahore-SCE
  // interface, Computation)

  function automatic logic [127:0] model_row(int v);
    longint accumulator [0:CHANNELS - 1];
    logic [255:0] word;
    logic [127:0] row;
    int x;
    int y;
    int z;
    int u;
    foreach (accumulator[o]) accumulator[o] = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      x = voxel_x[v] + k % 3 - 1;
      y = voxel_y[v] + k / 3 % 3 - 1;
      z = voxel_z[v] + k / 9 - 1;
      u = -1;
      for (int w = 0; w < voxel_count; w++) if (voxel_x[w] == x && voxel_y[w] == y && voxel_z[w] == z) u = w;
      if (u < 0) continue;
      for (int a = 8 * k; a < 8 * k + 8; a++) begin
        if (!weight_written[a]) stop($sformatf("the rows depend on weight word %0d, which no image has written", a));
        word = weight_store[a];
        for (int o = 0; o < 4; o++)
          for (int i = 0; i < 8; i++)
            accumulator[4 * (a % 4) + o] += longint'($signed(word[8 * (8 * o + i) +: 8]))
                                            * longint'($signed(feature_rows[u][8 * (8 * (a / 4 % 2) + i) +: 8]));
      end
    end
    foreach (accumulator[o]) row[8 * o +: 8] = accumulator[o] > 127 ? 8'sd127 : accumulator[o] < -128 ? -8'sd128 : 8'(accumulator[o]);
    return row;
  endfunction

  function automatic string row_text(logic [127:0] row);
    string text;
    text = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (c > 0) text = {text, " "};
      text = {text, $sformatf("%0d", $signed(row[8 * c +: 8]))};
    end
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Tiles

  int rows_taken = 0;
  logic [127:0] rows_seen [0:MAX_VOXELS - 1];
  logic lasts_seen [0:MAX_VOXELS - 1];

  always @(posedge clk)
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      if (rows_taken < MAX_VOXELS) begin
        rows_seen[rows_taken] = out_data;
        lasts_seen[rows_taken] = out_last;
      end
      rows_taken++;
    end

  task automatic start_tile();
    rows_taken = 0;
    write_register(CTRL, 32'h1);
  endtask

  // STATUS is polled until DONE, then every row is judged against the model.
  task automatic finish_tile(string name);
    logic [31:0] status;
    logic [127:0] expected;
    longint begun;
    string seen;
    begun = core_edges;
    do begin
      reg_wait(8);
      read_register(STATUS, status);
      if (core_edges - begun > 8000)
        stop($sformatf("%s: timeout, STATUS.DONE not set %0d core edges after the start, STATUS %h, %0d rows seen", name,
                       core_edges - begun, status, rows_taken));
    end while (status[1] !== 1'b1);
    judge(status === DONE_BIT, $sformatf("%s, STATUS: seen %h, expected %h", name, status, DONE_BIT));
    if (rows_taken == 0) judge(1'b0, $sformatf("%s: no row arrived", name));
    else judge(rows_taken == voxel_count, $sformatf("%s, rows: seen %0d, expected %0d", name, rows_taken, voxel_count));
    for (int v = 0; v < voxel_count; v++) begin
      expected = model_row(v);
      seen = "none";
      if (v < rows_taken) seen = row_text(rows_seen[v]);
      judge(v < rows_taken && rows_seen[v] === expected && lasts_seen[v] === (v == voxel_count - 1),
            $sformatf("%s, row %0d: seen %s, expected %s", name, v, seen, row_text(expected)));
    end
    write_register(STATUS, DONE_BIT | PERR_BIT);
  endtask

  task automatic run_tile(string name);
    start_tile();
    finish_tile(name);
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    int columns;
    logic [31:0] value;
    logic [127:0] expected;
    if (!$value$plusargs("columns=%d", columns)) stop("no +columns= given");
    foreach (weight_written[a]) weight_written[a] = 1'b0;

    // both resets
    core_wait(16);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_wait(8);
    read_register(HWCFG, value);
    judge(value == columns, $sformatf("HWCFG: seen %0d columns, expected %0d", value, columns));

    // registers of the case
    write_register(LAYER, 32'h0);
    for (int c = 0; c < CHANNELS; c++) write_register(8'(BIAS + 4 * c), 32'h0);
    for (int j = 0; j < CHANNELS / 2; j++) write_register(8'(SCALE + 4 * j), 32'h0001_0001);

    // one voxel at (0,0,0)
    voxel_count = 1;
    voxel_x[0] = 0;
    voxel_y[0] = 0;
    voxel_z[0] = 0;
    load_tile(128'h01_01_01_01_01, 5);
    load_weights(WEIGHT_BEATS, 8'd1);
    run_tile("full image of 1s");

    // Beat 208 is bits 127:0 of word 104, offset 13 with input channels 0
    // to 7 and output channels 0 and 1.
    load_weights(209, 8'd2);
    expected = model_row(0);
    if (row_text(expected) != "24 24 16 16 16 16 16 16 16 16 16 16 16 16 16 16")
      stop($sformatf("the model gives %s for the odd image of 209 beats", row_text(expected)));
    run_tile("odd image of 209 beats");

    load_weights(WEIGHT_BEATS, 8'd3);
    run_tile("full image of 3s");

    // Voxels at (0,0,0) and (1,1,1), which see each other at offsets 26 and 0
    voxel_count = 2;
    voxel_x[1] = 1;
    voxel_y[1] = 1;
    voxel_z[1] = 1;
    load_tile(128'h81_01_01_01_01, 5);
    run_tile("two voxels on the full image of 3s");

    // word 0, in weight macro 0
    load_weights(1, 8'd2);
    run_tile("one-beat image");

    // word 208, in weight macro 3
    load_weights(417, 8'd1);
    run_tile("odd image of 417 beats");

    load_weights(WEIGHT_BEATS, 8'd2);
    run_tile("full image of 2s");

    // A START write presented 1 to 4 core cycles ahead of a one-beat image
    // is taken after the beat is accepted, and with the longer leads before
    // the beat's word has been read back and written. The start is then held
    // until the write (Lahore-SCE interface, Starting), so each image changes
    // the word and the tile must see the new value.
    for (int lead = 1; lead <= 4; lead++) begin
      fork
        start_tile();
        begin
          core_wait(lead);
          load_weights(1, lead % 2 == 1 ? 8'd1 : 8'd3);
        end
      join
      $display("START handshake at edge %0d, beat accepted at edge %0d", handshake_edge, accepted_edge);
      finish_tile($sformatf("one-beat image after START, lead %0d", lead));
    end
    conclude();
  end
endmodule
