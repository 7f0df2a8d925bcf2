// SRAM accesses of a bench run, over the run and over the tile
module sram_count_tb;
  timeunit 1ns;
  timeprecision 1ps;

  lahore_sce_tb bench ();

  // per-cycle counts
  // The bench's watchdog ends every run by cycle 250000, so a cycle past the
  // recorded span is counted as lost and the report fails on it.
  localparam int MACROS = 8;
  localparam int SPAN = 262144;

  string names [MACROS] = '{"u_occ0", "u_occ1", "u_feat0", "u_feat1", "u_wgt0", "u_wgt1", "u_wgt2", "u_wgt3"};
  int reads [MACROS][SPAN];
  int writes [MACROS][SPAN];
  longint lost = 0;

  function automatic void record(int index, logic write);
    longint cycle;
    cycle = longint'($rtoi($realtime / bench.period_ns + 0.5));
    if (cycle < 0 || cycle >= SPAN) lost++;
    else if (write) writes[index][cycle]++;
    else reads[index][cycle]++;
  endfunction

  // accesses at each macro's clock pin
  always @(posedge bench.dut.u_occ0.u_macro.clk)
    if (bench.dut.u_occ0.u_macro.ce_in) record(0, bench.dut.u_occ0.u_macro.we_in);

  always @(posedge bench.dut.u_occ1.u_macro.clk)
    if (bench.dut.u_occ1.u_macro.ce_in) record(1, bench.dut.u_occ1.u_macro.we_in);

  always @(posedge bench.dut.u_feat0.u_macro.clk)
    if (bench.dut.u_feat0.u_macro.ce_in) record(2, bench.dut.u_feat0.u_macro.we_in);

  always @(posedge bench.dut.u_feat1.u_macro.clk)
    if (bench.dut.u_feat1.u_macro.ce_in) record(3, bench.dut.u_feat1.u_macro.we_in);

  always @(posedge bench.dut.u_wgt0.u_macro.clk)
    if (bench.dut.u_wgt0.u_macro.ce_in) record(4, bench.dut.u_wgt0.u_macro.we_in);

  always @(posedge bench.dut.u_wgt1.u_macro.clk)
    if (bench.dut.u_wgt1.u_macro.ce_in) record(5, bench.dut.u_wgt1.u_macro.we_in);

  always @(posedge bench.dut.u_wgt2.u_macro.clk)
    if (bench.dut.u_wgt2.u_macro.ce_in) record(6, bench.dut.u_wgt2.u_macro.we_in);

  always @(posedge bench.dut.u_wgt3.u_macro.clk)
    if (bench.dut.u_wgt3.u_macro.ce_in) record(7, bench.dut.u_wgt3.u_macro.we_in);

  // The tile's window takes the edges after the START write up to the edge
  // that takes the last row, the bench's tile_cycles edges. The macro models'
  // own enable count is printed too, for the report to compare with ours.
  final begin
    longint first;
    longint last;
    longint tile_reads;
    longint tile_writes;
    longint run_reads;
    longint run_writes;
    first = bench.start_cycle + 1;
    last = bench.last_row_cycle;
    $display("SRAM_WINDOW first %0d last %0d cycles %0d bench_tile_cycles %0d lost %0d", first, last, last - first + 1,
             bench.tile_cycles, lost);
    $display("SRAM_MODELS macros %0d enables %0d", lahore_sce_tb_pkg::store_macros, lahore_sce_tb_pkg::store_enables);
    for (int m = 0; m < MACROS; m++) begin
      tile_reads = 0;
      tile_writes = 0;
      run_reads = 0;
      run_writes = 0;
      for (int c = 0; c < SPAN; c++) begin
        run_reads += reads[m][c];
        run_writes += writes[m][c];
        if (c >= first && c <= last) begin
          tile_reads += reads[m][c];
          tile_writes += writes[m][c];
        end
      end
      $display("SRAM %s tile_reads %0d tile_writes %0d run_reads %0d run_writes %0d", names[m], tile_reads, tile_writes,
               run_reads, run_writes);
    end
  end

endmodule
