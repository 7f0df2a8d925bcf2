# Global routing
source flow/platform.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_modes
set_parasitics

set_routing_layers -signal M1-$::env(SIGNAL_TOP_LAYER) -clock M1-$::env(SIGNAL_TOP_LAYER)
set_global_routing_layer_adjustment M1-$::env(SIGNAL_TOP_LAYER) 0.25

set reports $build/reports/global_route
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Timing on the routed estimates
estimate_parasitics -global_routing
source flow/report.tcl
report_mode func
report_mode shift
tee -file $reports/clock_skew.txt -quiet {report_clock_skew -setup -scenes {func_ss func_ff shift_ss shift_ff}}
tee -file $reports/clock_skew.txt -append -quiet {report_clock_skew -hold -scenes {func_ss func_ff shift_ss shift_ff}}

write_db $build/global_route.odb
