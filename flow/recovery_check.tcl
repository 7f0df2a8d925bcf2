# Timing after leakage recovery, in a fresh session
# Setup at SS may lose at most RECOVERY_SETUP_LOSS. A swapped cell on a side
# branch of a critical net changes the load on its driver, which cost the
# first recovery 5 ps, and the ECO that follows repairs setup and hold.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
read_db $::env(RECOVERY_TARGET)
load_mode func
extract_routed

set reports $build/reports/recovery
source flow/report.tcl
report_mode func
set channel [open $reports/before.txt]
set failed 0
while {[gets $channel line] >= 0} {
  lassign $line scene side before
  set after [sta::worst_slack -scene $scene $side]
  puts [format "%-8s %-4s before %8.1f ps  after %8.1f ps" $scene $side $before $after]
  if {$side eq "-max" && $after < min(0.0, $before) - $::env(RECOVERY_SETUP_LOSS)} { incr failed }
}
close $channel
if {$failed} {
  error "leakage recovery worsened timing, see $reports/timing_func.txt"
}
