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
# The shift session cannot see func timing, and its hold buffers went onto
# shared segments of func paths: a capture path from the register file met a
# func input path at u_control/done_held and took it to -23 ps at SS. Nets
# with less func setup slack at SS than critical_margin, as the func session
# left them, are therefore held dont_touch through the shift hold repair,
# which then buffers the other branches of those paths. The margin is 50 ps
# and two hold buffers above it, because a net held at 50 ps still let a
# buffer take out_ready from 46 to 19 ps.
set critical_margin 100
set critical_list $reports/func_critical_nets.txt
set held {}
if {$mode eq "shift"} {
  if {![file exists $critical_list]} {
    error "$critical_list is missing, the func session writes it"
  }
  set block [ord::get_db_block]
  set channel [open $critical_list]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $channel
  puts "shift repair: [llength $held] func-critical nets held"
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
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

# Func-critical nets for the shift session
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set critical {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set slack [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $critical_margin} { lappend critical [[$term getNet] getName] }
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set slack [get_property [get_ports [$port getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $critical_margin} { lappend critical [[$port getNet] getName] }
  }
  set channel [open $critical_list w]
  puts $channel [join [lsort -unique $critical] \n]
  close $channel
}

write_db $target
