# Timing after leakage recovery, in a fresh session
# Setup at SS and hold at both corners must be no worse than before the swap.
source flow/platform.tcl
source flow/mode.tcl
read_db $::env(RECOVERY_TARGET)
load_mode func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set reports $build/reports/recovery
source flow/report.tcl
report_mode func
set channel [open $reports/before.txt]
set failed 0
while {[gets $channel line] >= 0} {
  lassign $line scene side before
  set after [sta::worst_slack -scene $scene $side]
  puts [format "%-8s %-4s before %8.1f ps  after %8.1f ps" $scene $side $before $after]
  if {$after < min(0.0, $before) - 1.0} { incr failed }
}
close $channel
if {$failed} {
  error "leakage recovery worsened timing, see $reports/timing_func.txt"
}
