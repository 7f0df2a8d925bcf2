# Timing repair on the clock tree
# Each mode is repaired in a session of its own (MODE), func first. With the
# tree built, at_mean_arrival gives the port delays a reference pin, and OpenSTA
# crashes (enqueueRefPinInputDelays) once a second mode is read after such
# delays exist, whatever the order of reading and defining. The scenes are
# defined before the SDC is read, so that at_mean_arrival sees the tree.
source flow/platform.tcl
set mode $::env(MODE)
if {$mode eq "func"} {
  read_db $build/clock_tree.odb
  set target $build/cts_func.odb
} else {
  read_db $build/cts_func.odb
  set target $build/cts.odb
}
set ::clock_tree_built 1
set_mode $mode
foreach corner {ss ff} {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
}
set_parasitics
set_cell_limits
estimate_parasitics -placement
set log $reports/sdc_${mode}_tree.log
tee -file $log -quiet [list read_sdc -mode $mode $::env(CONSTRAINTS)/$mode.sdc]
set channel [open $log]
if {[regexp -line {^\[WARNING STA-\d+\].*not found} [read $channel]]} {
  error "$mode.sdc names objects that do not exist, see $log"
}
close $channel

set reports $build/reports/cts
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_unrepaired.txt

# Repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_mode $mode
set scenes [list ${mode}_ss ${mode}_ff]
tee -file $reports/clock_skew_$mode.txt -quiet [list report_clock_skew -setup -scenes $scenes]
tee -file $reports/clock_skew_$mode.txt -append -quiet [list report_clock_skew -hold -scenes $scenes]
tee -file $reports/clock_latency_$mode.txt -quiet [list report_clock_latency -scenes $scenes]
if {$mode eq "shift"} { report_design }

write_db $target
