// Chip top with release 1.3's macro and the four-column derivative side by side
`timescale 1ns/1ps

module chip_library_tb;
  localparam int CoreResetEdges = 16;
  localparam int RegisterResetEdges = 32;
  localparam int SettleEdges = 40;

  logic clk = 0;
  logic reg_phase = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // Outputs of each macro, release first
  wire [1:0] load_ready, out_valid, out_last, irq;
  wire [1:0] axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp [2];
  wire [1:0] axi_rresp [2];
  wire [31:0] axi_rdata [2];
  wire [127:0] out_data [2];
  wire [7:0] scan_out [2];

  lahore_sce release_macro (
    .clk(clk), .reg_phase(reg_phase), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out[0]),
    .load_valid(1'b0), .load_ready(load_ready[0]), .load_data(128'b0), .load_dest(2'b0), .load_last(1'b0),
    .out_valid(out_valid[0]), .out_ready(1'b0), .out_data(out_data[0]), .out_last(out_last[0]),
    .axi_awvalid(1'b0), .axi_awready(axi_awready[0]), .axi_awaddr(8'b0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready[0]), .axi_wdata(32'b0), .axi_wstrb(4'b0),
    .axi_bvalid(axi_bvalid[0]), .axi_bready(1'b0), .axi_bresp(axi_bresp[0]),
    .axi_arvalid(1'b0), .axi_arready(axi_arready[0]), .axi_araddr(8'b0),
    .axi_rvalid(axi_rvalid[0]), .axi_rready(1'b0), .axi_rdata(axi_rdata[0]), .axi_rresp(axi_rresp[0]),
    .irq(irq[0])
  );

  lahore_sce_c4 derivative_macro (
    .clk(clk), .reg_phase(reg_phase), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out[1]),
    .load_valid(1'b0), .load_ready(load_ready[1]), .load_data(128'b0), .load_dest(2'b0), .load_last(1'b0),
    .out_valid(out_valid[1]), .out_ready(1'b0), .out_data(out_data[1]), .out_last(out_last[1]),
    .axi_awvalid(1'b0), .axi_awready(axi_awready[1]), .axi_awaddr(8'b0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready[1]), .axi_wdata(32'b0), .axi_wstrb(4'b0),
    .axi_bvalid(axi_bvalid[1]), .axi_bready(1'b0), .axi_bresp(axi_bresp[1]),
    .axi_arvalid(1'b0), .axi_arready(axi_arready[1]), .axi_araddr(8'b0),
    .axi_rvalid(axi_rvalid[1]), .axi_rready(1'b0), .axi_rdata(axi_rdata[1]), .axi_rresp(axi_rresp[1]),
    .irq(irq[1])
  );

  always #5 clk = ~clk;
  always @(posedge clk) reg_phase <= ~reg_phase;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Resets, each released at a falling edge after its length
  initial begin
    wait (edge_count == CoreResetEdges);
    @(negedge clk) rst_n = 1;
    wait (edge_count == RegisterResetEdges);
    @(negedge clk) reg_rst_n = 1;
  end

  // Control outputs of both macros, which must be known once out of reset
  int checks = 0;
  int errors = 0;

  task automatic expect_known(string name, logic [1:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (errors < 10) $display("%0t edge %0d: %s is %b (release, derivative)", $time, edge_count, name, value);
      errors++;
    end
  endtask

  initial begin
    wait (edge_count == RegisterResetEdges + 2);
    repeat (SettleEdges) begin
      @(negedge clk);
      expect_known("load_ready", load_ready);
      expect_known("out_valid", out_valid);
      expect_known("out_last", out_last);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("irq", irq);
    end
    $display("chip library: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0) begin
      $display("chip library: FAIL, control outputs unknown after reset");
      $fatal(1);
    end
    $display("chip library: PASS");
    $finish;
  end
endmodule
