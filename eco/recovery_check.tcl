# Timing after leakage recovery, one mode in a fresh session
# Every endpoint is held to the rule of eco/recovery.tcl against the closed
# database's slacks. The swapped cells around an endpoint that breaks it are
# added to the keep list for the next round.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
source eco/timing.tcl
read_db $::env(RECOVERY_TARGET)
set mode $::env(MODE)
load_mode $mode
extract_routed

set margins [dict create setup $::env(RECOVERY_SETUP_MARGIN) hold $::env(RECOVERY_HOLD_MARGIN)]
set baseline [read_slacks $::env(RECOVERY_BASELINE)]
set after [endpoint_slacks $mode [dict get $margins setup] [dict get $margins hold]]
set slews [slew_violations $mode]

set planned [dict create]
set channel [open $::env(RECOVERY_PLAN)]
while {[gets $channel line] >= 0} { dict set planned [lindex $line 0] 1 }
close $channel

# Endpoints under their floor
set failures {}
set keep [dict create]
dict for {key value} $after {
  lassign $key scene check pin
  set slack [lindex $value 0]
  set floor [dict get $margins $check]
  if {[dict exists $baseline $key]} { set floor [expr {min($floor, [lindex [dict get $baseline $key] 0])}] }
  if {$slack >= $floor} continue
  lappend failures [format "%-8s %-5s %8.2f ps  floor %8.2f ps  %s" $scene $check $slack $floor $pin]
  set pins [lindex $value 2]
  if {$floor < [dict get $margins $check]} {
    set neighbours [cone_neighbours [lindex $pins 0]]
  } else {
    set neighbours [path_neighbours $pins]
  }
  foreach name $neighbours {
    if {[dict exists $planned $name]} { dict set keep $name 1 }
  }
}

# Pins over their slew limit
# None may be new, and none may get worse.
dict for {key value} $slews {
  lassign $key scene check pin
  set slew [lindex $value 0]
  if {[dict exists $baseline $key] && $slew <= [lindex [dict get $baseline $key] 0]} continue
  set before [expr {[dict exists $baseline $key] ? [format "%.2f ps" [lindex [dict get $baseline $key] 0]] : "in limit"}]
  lappend failures [format "%-8s %-5s %8.2f ps  before %8s  %s" $scene slew $slew $before $pin]
  foreach name [slew_neighbours $pin] {
    if {[dict exists $planned $name]} { dict set keep $name 1 }
  }
}

# Report
set reports $build/reports
file mkdir $reports
set before_summary [dict create]
set channel [open $::env(RECOVERY_BASELINE).summary]
while {[gets $channel line] >= 0} {
  lassign $line scene check worst total
  dict set before_summary "$scene $check" [list $worst $total]
}
close $channel
set lines [list "[file tail $::env(RECOVERY_TARGET)], mode $mode, extracted parasitics" \
  [format "%-8s %-5s %12s %12s %14s %14s" scene check "WNS before" "WNS after" "TNS before" "TNS after"]]
foreach row [slack_summary $mode] {
  lassign $row scene check worst total
  lassign [dict get $before_summary "$scene $check"] worst_before total_before
  lappend lines [format "%-8s %-5s %9.1f ps %9.1f ps %11.1f ps %11.1f ps" $scene $check \
    $worst_before $worst $total_before $total]
}
lappend lines [format "floor: setup %.1f ps, hold %.1f ps, or the closed database's slack where that is lower" \
  [dict get $margins setup] [dict get $margins hold]]
foreach corner {ss ff} {
  set scene ${mode}_$corner
  set counts {}
  foreach slews_of [list $baseline $slews] {
    lappend counts [llength [dict keys $slews_of [list $scene slew *]]]
  }
  lappend lines [format "%-8s slew  %d pins over their limit before, %d after" $scene {*}$counts]
}
lappend lines "endpoints under their floor and pins with a new or worse slew violation: [llength $failures]" {*}$failures
set channel [open $reports/recovery_timing_$mode.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures]} {
  set channel [open $::env(RECOVERY_KEEP) a]
  foreach name [dict keys $keep] { puts $channel [list $name] }
  close $channel
  error "[llength $failures] endpoints or pins of $mode fail after recovery, [dict size $keep] swapped cells around them kept for the next round"
}
