// Lahore-SCE testbench with a trace of the macro's ports
module port_trace_tb;
  timeunit 1ps;
  timeprecision 1ps;

  lahore_sce_tb bench ();

  // values last written
  logic         clk_seen;
  logic         reg_phase_seen;
  logic         rst_n_seen;
  logic         reg_rst_n_seen;
  logic         axi_awvalid_seen;
  logic         axi_awready_seen;
  logic [7:0]   axi_awaddr_seen;
  logic         axi_wvalid_seen;
  logic         axi_wready_seen;
  logic [31:0]  axi_wdata_seen;
  logic [3:0]   axi_wstrb_seen;
  logic         axi_bvalid_seen;
  logic         axi_bready_seen;
  logic [1:0]   axi_bresp_seen;
  logic         axi_arvalid_seen;
  logic         axi_arready_seen;
  logic [7:0]   axi_araddr_seen;
  logic         axi_rvalid_seen;
  logic         axi_rready_seen;
  logic [31:0]  axi_rdata_seen;
  logic [1:0]   axi_rresp_seen;
  logic         irq_seen;
  logic         load_valid_seen;
  logic         load_ready_seen;
  logic [127:0] load_data_seen;
  logic [1:0]   load_dest_seen;
  logic         load_last_seen;
  logic         out_valid_seen;
  logic         out_ready_seen;
  logic [127:0] out_data_seen;
  logic         out_last_seen;
  logic         test_mode_seen;
  logic         scan_en_seen;
  logic [7:0]   scan_in_seen;
  logic [7:0]   scan_out_seen;

  integer trace = 0;
  integer sink = 0;
  bit written = 1'b0;
  longint stamped = -1;

  // The first record writes every port, so that a port that never changes
  // still appears once. The case equality keeps X and Z apart from 0 and 1.
`define TRACE_PORT(name) \
  if (!written || bench.dut.name !== name``_seen) begin \
    $fwrite(trace, "%0d %s %b\n", $time, `"name`", bench.dut.name); \
    name``_seen = bench.dut.name; \
  end

  function automatic int record();
    `TRACE_PORT(clk)
    `TRACE_PORT(reg_phase)
    `TRACE_PORT(rst_n)
    `TRACE_PORT(reg_rst_n)
    `TRACE_PORT(axi_awvalid)
    `TRACE_PORT(axi_awready)
    `TRACE_PORT(axi_awaddr)
    `TRACE_PORT(axi_wvalid)
    `TRACE_PORT(axi_wready)
    `TRACE_PORT(axi_wdata)
    `TRACE_PORT(axi_wstrb)
    `TRACE_PORT(axi_bvalid)
    `TRACE_PORT(axi_bready)
    `TRACE_PORT(axi_bresp)
    `TRACE_PORT(axi_arvalid)
    `TRACE_PORT(axi_arready)
    `TRACE_PORT(axi_araddr)
    `TRACE_PORT(axi_rvalid)
    `TRACE_PORT(axi_rready)
    `TRACE_PORT(axi_rdata)
    `TRACE_PORT(axi_rresp)
    `TRACE_PORT(irq)
    `TRACE_PORT(load_valid)
    `TRACE_PORT(load_ready)
    `TRACE_PORT(load_data)
    `TRACE_PORT(load_dest)
    `TRACE_PORT(load_last)
    `TRACE_PORT(out_valid)
    `TRACE_PORT(out_ready)
    `TRACE_PORT(out_data)
    `TRACE_PORT(out_last)
    `TRACE_PORT(test_mode)
    `TRACE_PORT(scan_en)
    `TRACE_PORT(scan_in)
    `TRACE_PORT(scan_out)
    written = 1'b1;
    return 0;
  endfunction

`undef TRACE_PORT

  // Ports are recorded once per time step, in the postponed region through a
  // strobe, so that the order in which the simulator settles a step can
  // differ between two builds without changing the trace. The strobe's own
  // line goes to /dev/null.
  initial begin
    string name;
    if (!$value$plusargs("trace=%s", name)) $fatal(1, "no trace file given, as in +trace=run.trace");
    trace = $fopen(name, "w");
    if (trace == 0) $fatal(1, "cannot write the trace file %s", name);
    sink = $fopen("/dev/null", "w");
    if (sink == 0) $fatal(1, "cannot open /dev/null");
    stamped = $time;
    $fstrobe(sink, "%0d", record());
  end

  always @(bench.dut.clk, bench.dut.reg_phase, bench.dut.rst_n, bench.dut.reg_rst_n,
           bench.dut.axi_awvalid, bench.dut.axi_awready, bench.dut.axi_awaddr,
           bench.dut.axi_wvalid, bench.dut.axi_wready, bench.dut.axi_wdata, bench.dut.axi_wstrb,
           bench.dut.axi_bvalid, bench.dut.axi_bready, bench.dut.axi_bresp,
           bench.dut.axi_arvalid, bench.dut.axi_arready, bench.dut.axi_araddr,
           bench.dut.axi_rvalid, bench.dut.axi_rready, bench.dut.axi_rdata, bench.dut.axi_rresp,
           bench.dut.irq,
           bench.dut.load_valid, bench.dut.load_ready, bench.dut.load_data, bench.dut.load_dest,
           bench.dut.load_last,
           bench.dut.out_valid, bench.dut.out_ready, bench.dut.out_data, bench.dut.out_last,
           bench.dut.test_mode, bench.dut.scan_en, bench.dut.scan_in, bench.dut.scan_out) begin
    if ($time != stamped) begin
      stamped = $time;
      $fstrobe(sink, "%0d", record());
    end
  end

  // The bench's $finish can end the last step before its strobe.
  final begin
    if (trace != 0) begin
      void'(record());
      $fclose(trace);
    end
  end
endmodule
