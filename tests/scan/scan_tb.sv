// Scan shift through the eight chains of the placed netlist
`timescale 1ns/1ps

module scan_tb;
  localparam int Chains = 8;
  localparam int Cycles = 2400;
  localparam int RandomFrom = 1000;

  logic clk = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  wire axi_arready, axi_awready, axi_bvalid, axi_rvalid, axi_wready, irq;
  wire load_ready, out_valid, out_last;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [127:0] out_data;

  lahore_sce dut (
    .clk(clk), .reg_phase(1'b0), .rst_n(1'b1), .reg_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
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

  // Chain lengths and inversions
  int length [Chains];
  int inversions [Chains];
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $display("FAIL: no length or inversions given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] <= 0 || length[chain] + 100 > RandomFrom) begin
        $display("FAIL: chain %0d length %0d does not fit the pattern", chain, length[chain]);
        $fatal(1);
      end
    end
  end

  // Pattern
  // A single one per chain comes first, at a different cycle on each chain,
  // so a wrong length or a crossed chain cannot match. A pseudo-random stream follows.
  bit pattern [Chains][Cycles];
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      automatic logic [15:0] state = 16'hACE1 + 16'(chain * 4097);
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        if (cycle < RandomFrom) begin
          pattern[chain][cycle] = cycle == 20 + 7 * chain;
        end else begin
          pattern[chain][cycle] = state[0];
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
      end
    end
  end

  // Shift and compare
  int checked [Chains];
  int errors [Chains];
  initial begin
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          automatic bit expected = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        $display("chain %0d: length %0d, inversions %0d, %0d bits checked, %0d errors",
                 chain, length[chain], inversions[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] == 0) failed++;
      end
      if (failed) begin
        $display("FAIL: %0d of %0d chains", failed, Chains);
        $fatal(1);
      end
      $display("PASS: %0d chains shift", Chains);
      $finish;
    end
  end
endmodule
