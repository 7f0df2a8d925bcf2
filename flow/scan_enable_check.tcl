# Scan-enable transition and fanout at every SE pin, one mode a session
# SCAN_ENABLE_DB names the database and MODE the mode. A database with a clock
# tree is read as flow/cts_repair.tcl reads it, so that the port delays follow
# the tree. Placement estimates read low on large nets: run 008's leaves of about
# 100 SE pins read 211 ps at SS here and 537 ps once routed. The session
# therefore fails on a transition over SCAN_ENABLE_TARGET (250 ps) at either
# corner or on a net that drives more than SCAN_ENABLE_FANOUT (32) SE pins,
# and when it finds no SE pin.
source flow/platform.tcl
source flow/mode.tcl
set mode $::env(MODE)
set database $::env(SCAN_ENABLE_DB)
set target [expr {[info exists ::env(SCAN_ENABLE_TARGET)] ? $::env(SCAN_ENABLE_TARGET) : 250}]
set fanout_limit [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : 32}]
read_db $database
if {[[ord::get_db_block] findInst clock_trunk] ne "NULL"} {
  load_mode $mode
} else {
  set_mode $mode
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
  read_sdc -mode $mode $::env(CONSTRAINTS)/$mode.sdc
}
set_parasitics
estimate_parasitics -placement

# SE pins of scan flops and clock gates
set pins {}
set fanouts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set term [$inst findITerm SE]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  lappend pins [sta::find_pin [$inst getName]/SE]
  dict incr fanouts [[$term getNet] getName]
}
if {![llength $pins]} {
  error "no SE pin in $database"
}
set widest [lindex [lsort -integer -decreasing -stride 2 -index 1 $fanouts] 1]
set wide_nets 0
dict for {net count} $fanouts {
  if {$count > $fanout_limit} { incr wide_nets }
}

# Transition by corner
set name [file rootname [file tail $database]]
set report $reports/scan_enable_${name}_$mode.txt
set channel [open $report w]
puts $channel "$name, $mode mode: [llength $pins] SE pins on [dict size $fanouts] nets, at most $widest on one net"
puts $channel ""
puts $channel [format "%-6s %9s %9s %9s" corner "worst ps" "> $target" "> 320"]
set over_target 0
set worst_pins {}
foreach corner {ss ff} {
  set scene [sta::find_scene ${mode}_$corner]
  set rows {}
  foreach pin $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $scene] max 0 1]
        if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
      }
    }
    lappend rows [list $slew [sta::get_full_name $pin]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set above_target 0
  set above_limit 0
  foreach row $rows {
    if {[lindex $row 0] > $target} { incr above_target }
    if {[lindex $row 0] > 320} { incr above_limit }
  }
  incr over_target $above_target
  puts $channel [format "%-6s %9.1f %9d %9d" $corner [lindex $rows 0 0] $above_target $above_limit]
  lappend worst_pins $corner [lrange $rows 0 4]
}
puts $channel ""
dict for {corner rows} $worst_pins {
  puts $channel "Worst SE pins at $corner"
  foreach row $rows {
    puts $channel [format "  %8.1f  %s" {*}$row]
  }
}
close $channel
puts [exec cat $report]
if {$over_target || $wide_nets} {
  error "$over_target SE transitions over $target ps and $wide_nets nets with more than $fanout_limit SE pins in $mode mode"
}
