# Timing repair on the clock tree
# This runs in a session of its own, because OpenSTA crashes on a second
# read_sdc into a mode. The constraints are read with the tree built, so the
# clocks propagate and the port delays count from the registers' mean arrival.
source flow/platform.tcl
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_modes
set_parasitics
set_cell_limits
estimate_parasitics -placement

set reports $build/reports/cts
file mkdir $reports
source flow/report.tcl
report_mode func
file rename -force $reports/timing_func.txt $reports/timing_func_unrepaired.txt
report_mode shift
file rename -force $reports/timing_shift.txt $reports/timing_shift_unrepaired.txt

# Repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_mode func
report_mode shift
report_design
tee -file $reports/clock_skew.txt -quiet {report_clock_skew -setup -scenes {func_ss func_ff shift_ss shift_ff}}
tee -file $reports/clock_skew.txt -append -quiet {report_clock_skew -hold -scenes {func_ss func_ff shift_ss shift_ff}}
tee -file $reports/clock_latency.txt -quiet {report_clock_latency -scenes {func_ss func_ff shift_ss shift_ff}}

write_db $build/cts.odb
