// Register file beside a copy with mutant 96
module mutant96_miter (
  input  logic        reg_rst,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_rready,
  input  logic        start_taken,
  input  logic        start_refused,
  input  logic        status_busy,
  input  logic        status_pending,
  input  logic        status_core_reset,
  input  logic        done_held,
  input  logic        perr_held,
  input  logic [31:0] hits,
  input  logic [31:0] cycles,
  input  logic [10:0] tile_nodes,
  input  logic [10:0] tile_voxels
);

  logic reg_clk = 1'b0;

  always @($global_clock) begin
    reg_clk <= !reg_clk;
  end

  // everything the register file drives
  localparam int WIDTH = 4 + 2 + 32 + 2 + 1 + 1 + 4 + 512 + 256 + 6 + 1 + 1 + 3;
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
    logic [511:0] bias;
    logic [255:0] scale;
    logic [5:0]   shift;
    logic         relu;
    logic         perr_inject;
    logic [2:0]   perr_lane;

    if (copy == 0) begin : g_regs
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
        .relu (relu), .perr_inject (perr_inject), .perr_lane (perr_lane)
      );
    end else begin : g_regs
      lahore_regs_mutant u_regs (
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
        .relu (relu), .perr_inject (perr_inject), .perr_lane (perr_lane)
      );
    end

    assign seen[copy] = {axi_awready, axi_wready, axi_arready, axi_rvalid, axi_bresp, axi_rdata, axi_rresp, axi_bvalid,
                         irq, start_request, done_clear, perr_clear, regs_reset, bias, scale, shift, relu, perr_inject,
                         perr_lane};
  end

  always @($global_clock) assert (seen[0] == seen[1]);

  // Write address held until its transfer
  // Lahore-SCE interface, Ports: a valid must not fall before its transfer,
  // and reg_rst_n is the master's ARESETn. reg_rst rises with the pin and
  // stays high until two reg_clk edges after the pin rises (Resets), so the
  // rule binds at each edge where reg_rst is low at that edge and at the one
  // before. The flops take the inputs of the step before a rising reg_clk,
  // which is where the assumption applies.
  logic address_waiting = 1'b0;

  always @(posedge reg_clk) begin
    address_waiting <= axi_awvalid & !g_copy[0].axi_awready & !reg_rst;
  end

  always @($global_clock) begin
    if (!reg_clk && address_waiting && !reg_rst) assume (axi_awvalid);
  end

endmodule
