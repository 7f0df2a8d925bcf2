# Global routing and repair
# Repair here sees the functional mode only. The shift mode was repaired after
# the tree and is timed again on the extracted layout.
source flow/platform.tcl
source flow/mode.tcl
read_db $build/cts.odb
load_mode func
set_parasitics
set_cell_limits
set_routing

# Clock wires
# CLOCK_NDR=spacing gives the nets above the leaves double spacing on M4 to
# M7, at the default width, which lowers their coupling without the wide
# shapes that left RECTONLY faults in run 016.
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) eq "spacing"} {
  create_ndr -name clock_spacing -spacing {M4:M7 *2}
  set block [ord::get_db_block]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ne "clk"} continue
    set drives_tree 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} { set drives_tree 1 }
    }
    if {$drives_tree} {
      assign_ndr -ndr clock_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "clock nets at double spacing: $spaced"
}

set reports $build/reports/global_route
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Timing before repair
source flow/report.tcl
estimate_parasitics -global_routing
report_mode func
file rename -force $reports/timing_func.txt $reports/timing_func_unrepaired.txt
file rename -force $reports/paths_func.txt $reports/paths_func_unrepaired.txt

# Repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# Reports
estimate_parasitics -global_routing
report_mode func
report_design
tee -file $reports/clock_skew_func.txt -quiet {report_clock_skew -setup -scenes {func_ss func_ff}}
tee -file $reports/clock_skew_func.txt -append -quiet {report_clock_skew -hold -scenes {func_ss func_ff}}

write_db $build/global_route.odb
