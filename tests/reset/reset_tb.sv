// Minimum-length resets from an unknown state
`timescale 1ns/1ps

module reset_tb;
  localparam int CoreResetEdges = 4;
  localparam int RegisterResetEdges = 8;
  localparam int IdleEdges = 2;
  localparam int SettleEdges = 40;

  logic clk = 0;
  logic reg_phase = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq;
  wire load_ready, out_valid, out_last;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [127:0] out_data;
  wire [7:0] scan_out;

  lahore_sce dut (
    .clk(clk), .reg_phase(reg_phase), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out),
    .load_valid(1'b0), .load_ready(load_ready), .load_data(128'b0), .load_dest(2'b0), .load_last(1'b0),
    .out_valid(out_valid), .out_ready(1'b0), .out_data(out_data), .out_last(out_last),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(8'b0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'b0), .axi_wstrb(4'b0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(8'b0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .irq(irq)
  );

  always #5 clk = ~clk;

  // The fabric's register clock rises at every second core edge.
  always @(posedge clk) reg_phase <= ~reg_phase;

  // Core edges counted from the first
  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // Pins
  // Both pins fall together before the first edge, while every flop is still
  // unknown, and each rises after its minimum number of core edges.
  initial begin
    #2 {rst_n, reg_rst_n} = 2'b00;
    #1 sample();
    wait (edge_count == CoreResetEdges);
    @(negedge clk) rst_n = 1;
    wait (edge_count == RegisterResetEdges);
    @(negedge clk) reg_rst_n = 1;
  end

  // Checks
  // Ready and valid are 0 from the fall until the port's second edge after
  // the rise. The register port is checked up to the second core edge after
  // its rise, which comes before its second register edge. Every control
  // output is known once its domain's minimum length is over.
  int checks = 0;
  int errors = 0;

  task automatic expect_low(string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      if (errors < 10) $display("%0t edge %0d: %s is %b during reset", $time, edge_count, name, value);
      errors++;
    end
  endtask

  task automatic expect_known(string name, logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (errors < 10) $display("%0t edge %0d: %s is unknown", $time, edge_count, name);
      errors++;
    end
  endtask

  task automatic sample;
    if (edge_count < CoreResetEdges + IdleEdges) begin
      expect_low("load_ready", load_ready);
      expect_low("out_valid", out_valid);
    end
    if (edge_count < RegisterResetEdges + IdleEdges) begin
      expect_low("axi_awready", axi_awready);
      expect_low("axi_wready", axi_wready);
      expect_low("axi_bvalid", axi_bvalid);
      expect_low("axi_arready", axi_arready);
      expect_low("axi_rvalid", axi_rvalid);
    end
    if (edge_count >= CoreResetEdges) begin
      expect_known("load_ready", load_ready);
      expect_known("out_valid", out_valid);
      expect_known("out_last", out_last);
    end
    if (edge_count >= RegisterResetEdges) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("irq", irq);
    end
    expect_known("scan_out", scan_out);
  endtask

  // Samples just after each edge and just before the next
  initial begin
    wait (edge_count == 1);
    repeat (RegisterResetEdges + SettleEdges) begin
      #1 sample();
      #8 sample();
      @(posedge clk);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0) begin
      $display("FAIL: control outputs after minimum resets");
      $fatal(1);
    end
    $display("PASS: control outputs after minimum resets");
    $finish;
  end
endmodule
