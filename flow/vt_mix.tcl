# Threshold-voltage mix of the standard cells against the flow's limits
source flow/platform.tcl
set layout $::env(LAYOUT_DB)
if {![file exists $layout]} {
  error "$layout does not exist"
}
read_db $layout
set block [ord::get_db_block]

# Count by threshold
# Macros, taps, fill and decap cells are left out, because none of them sits in
# a timing path.
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set excluded [dict create macro 0 tap 0 fill 0 decap 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  switch -glob $name {
    TAPCELL* { dict incr excluded tap; continue }
    FILLER*  { dict incr excluded fill; continue }
    DECAP*   { dict incr excluded decap; continue }
  }
  switch -glob $name {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default {
      dict incr counts other
      if {$name ni $others} { lappend others $name }
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "$layout holds no standard cells"
}

# Limits
set rvt_share [expr {double([dict get $counts RVT]) / $cells}]
set slvt_share [expr {double([dict get $counts SLVT]) / $cells}]
set rvt_ok [expr {$rvt_share >= $::env(RVT_FLOOR)}]
set slvt_ok [expr {$slvt_share <= $::env(SLVT_CAP)}]

# Report
set lines [list [file tail $layout] [format "%-6s %8s %7s" vt cells share]]
dict for {vt count} $counts {
  lappend lines [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "%-6s %8d" total $cells]
if {[llength $others]} {
  lappend lines "other masters: [join $others {, }]"
}
lappend lines "left out: [join [lmap {kind count} $excluded {format "%d %s" $count $kind}] {, }]"
lappend lines [format "%-4s RVT share %.1f%%, floor %.1f%%" [expr {$rvt_ok ? "ok" : "FAIL"}] \
  [expr {100 * $rvt_share}] [expr {100 * $::env(RVT_FLOOR)}]]
lappend lines [format "%-4s SLVT share %.1f%%, cap %.1f%%" [expr {$slvt_ok ? "ok" : "FAIL"}] \
  [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_CAP)}]]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$rvt_ok || !$slvt_ok} {
  error "threshold-voltage mix out of its limits, see $::env(LAYOUT_REPORT)"
}
