// Register file and run control beside a copy with mutant 94 in the run control
module start_taken_miter (
  input  logic        phase_choice,
  input  logic        core_fall,
  input  logic        core_rise,
  input  logic        register_fall,
  input  logic        register_rise,
  input  logic        mode_change,
  input  logic        axi_awvalid,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_rready,
  input  logic        image_open,
  input  logic        loader_idle,
  input  logic        walk_empty,
  input  logic        perr_event,
  input  logic        row_last_accepted,
  input  logic        hit_valid,
  input  logic        hit_ready,
  input  logic        hit_end,
  input  logic [10:0] tile_nodes,
  input  logic [10:0] tile_voxels
);

  // Pins as the interface specification allows them. clk toggles at every
  // step, reg_phase alternates at every core edge in functional operation,
  // each reset pin falls at any step and rises only after its minimum length
  // (4 core edges for rst_n, 8 for reg_rst_n), and test_mode changes only
  // while both resets are low. The lengths count from the last change of
  // test_mode, because changes of test_mode at every step can stop reg_clk
  // under the resets, and the two copies then answer a START differently.
  logic clk = 1'b0;
  logic reg_phase = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] core_low_edges = '0;
  logic [3:0] reg_low_edges = '0;

  always @($global_clock) begin
    clk <= !clk;
    if (!clk) reg_phase <= test_mode ? phase_choice : !reg_phase;
    if (!rst_n && !reg_rst_n && mode_change) test_mode <= !test_mode;
    if (rst_n) rst_n <= !core_fall;
    else if (core_rise && core_low_edges >= 4) rst_n <= 1'b1;
    if (reg_rst_n) reg_rst_n <= !register_fall;
    else if (register_rise && reg_low_edges >= 8) reg_rst_n <= 1'b1;
    if (rst_n || !rst_n && !reg_rst_n && mode_change) core_low_edges <= '0;
    else if (!clk && core_low_edges < 15) core_low_edges <= core_low_edges + 4'd1;
    if (reg_rst_n || !rst_n && !reg_rst_n && mode_change) reg_low_edges <= '0;
    else if (!clk && reg_low_edges < 15) reg_low_edges <= reg_low_edges + 4'd1;
  end

  logic reg_clk;
  logic reg_clk_rising;
  logic rst;
  logic reg_rst;

  lahore_clkgen u_clkgen (
    .clk            (clk),
    .reg_phase      (reg_phase),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_clk        (reg_clk),
    .reg_clk_rising (reg_clk_rising),
    .rst            (rst),
    .reg_rst        (reg_rst)
  );

  // what the pair drives at the ports and into the rest of the core
  localparam int WIDTH = 4 + 2 + 32 + 2 + 1 + 512 + 256 + 6 + 1 + 1 + 3 + 1 + 1 + 1;
  logic [WIDTH-1:0] seen [0:1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         axi_awready;
    logic         axi_wready;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arready;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         irq;
    logic         start_request;
    logic         done_clear;
    logic         perr_clear;
    logic         regs_reset;
    logic         start_taken;
    logic         start_refused;
    logic         status_busy;
    logic         status_pending;
    logic         status_core_reset;
    logic         done_held;
    logic         perr_held;
    logic [31:0]  hits;
    logic [31:0]  cycles;
    logic [511:0] bias;
    logic [255:0] scale;
    logic [5:0]   shift;
    logic         relu;
    logic         perr_inject;
    logic [2:0]   perr_lane;
    logic         load_hold;
    logic         tile_start;
    logic         busy;

    lahore_regs u_regs (
      .reg_clk (reg_clk), .reg_rst (reg_rst), .scan_en (scan_en),
      .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
      .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
      .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
      .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
      .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
      .irq (irq), .start_request (start_request), .done_clear (done_clear), .perr_clear (perr_clear),
      .regs_reset (regs_reset), .start_taken (start_taken), .start_refused (start_refused),
      .status_busy (status_busy), .status_pending (status_pending), .status_core_reset (status_core_reset),
      .done_held (done_held), .perr_held (perr_held), .hits (hits), .cycles (cycles),
      .tile_nodes (tile_nodes), .tile_voxels (tile_voxels), .bias (bias), .scale (scale), .shift (shift),
`ifdef PERR_LANE
      .relu (relu), .perr_inject (perr_inject), .perr_lane (perr_lane)
`else
      .relu (relu), .perr_inject (perr_inject)
`endif
    );

    // release 1.2 has no PERR_LANE
`ifndef PERR_LANE
    assign perr_lane = '0;
`endif

    if (copy == 0) begin : g_control
      lahore_control u_control (
        .clk (clk), .rst (rst), .reg_clk_rising (reg_clk_rising),
        .start_request (start_request), .done_clear (done_clear), .perr_clear (perr_clear), .regs_reset (regs_reset),
        .start_taken (start_taken), .start_refused (start_refused), .status_busy (status_busy),
        .status_pending (status_pending), .status_core_reset (status_core_reset), .done_held (done_held),
        .perr_held (perr_held), .hits (hits), .cycles (cycles), .load_hold (load_hold), .image_open (image_open),
        .loader_idle (loader_idle), .tile_start (tile_start), .busy (busy), .walk_empty (walk_empty),
        .perr_event (perr_event), .row_last_accepted (row_last_accepted), .hit_valid (hit_valid),
        .hit_ready (hit_ready), .hit_end (hit_end)
      );
    end else begin : g_control
      lahore_control_mutant u_control (
        .clk (clk), .rst (rst), .reg_clk_rising (reg_clk_rising),
        .start_request (start_request), .done_clear (done_clear), .perr_clear (perr_clear), .regs_reset (regs_reset),
        .start_taken (start_taken), .start_refused (start_refused), .status_busy (status_busy),
        .status_pending (status_pending), .status_core_reset (status_core_reset), .done_held (done_held),
        .perr_held (perr_held), .hits (hits), .cycles (cycles), .load_hold (load_hold), .image_open (image_open),
        .loader_idle (loader_idle), .tile_start (tile_start), .busy (busy), .walk_empty (walk_empty),
        .perr_event (perr_event), .row_last_accepted (row_last_accepted), .hit_valid (hit_valid),
        .hit_ready (hit_ready), .hit_end (hit_end)
      );
    end

    assign seen[copy] = {axi_awready, axi_wready, axi_arready, axi_rvalid, axi_bresp, axi_rdata, axi_rresp, axi_bvalid, bias, scale,
                         shift, relu, perr_inject, perr_lane, irq, load_hold, tile_start, busy};
  end

  always @($global_clock) assert (seen[0] == seen[1]);

endmodule

