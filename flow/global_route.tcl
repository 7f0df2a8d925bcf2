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
