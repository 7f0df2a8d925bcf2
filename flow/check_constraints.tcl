# Constraint checks of one mode on the stitched database
# check_setup reads the session's single mode, so each mode is checked in its own session.
source flow/platform.tcl
read_db $build/global_place.odb
set mode $::env(MODE)
set log $reports/sdc_$mode.log
tee -file $log -quiet [list read_sdc $::env(CONSTRAINTS)/$mode.sdc]
set channel [open $log]
set text [read $channel]
close $channel
if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]} {
  puts $text
  error "$mode.sdc names objects that do not exist"
}

# Every endpoint must be timed, every register clocked, and no loop left for
# the timer to cut by its own choice.
set report $reports/check_setup_$mode.txt
tee -file $report -quiet [list check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts [join [lrange [split $findings \n] 0 20] \n]
  error "check_setup found constraint gaps in $mode, see $report"
}
puts "$mode: check_setup is clean"
