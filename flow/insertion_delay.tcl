# Clock insertion delay and clock-pin transition at SS against the limits
# Only the slow corner of the functional mode is loaded, because with several
# corners in one session a generated clock's source latency mixes them.
source flow/platform.tcl
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
define_scene func_ss -mode func -liberty [dict get $corner_libs ss]
set_parasitics

# Parasitics
# A routed database is extracted. Otherwise the global routes are used if the
# database holds them, and placement estimates if it does not.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file exists $::env(RCX_RULES)]} {
    error "extraction rules $::env(RCX_RULES) do not exist"
  }
  source flow/extract.tcl
  extract_routed
  set parasitics "extracted from the routed wires"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# Register sinks
# Macros and the divider are left out. The divider is clocked from the root,
# outside the balanced tree.
set limits [dict create clk $::env(INSERTION_LIMIT_CLK) reg_clk $::env(INSERTION_LIMIT_REG_CLK)]
set skip [concat [::clock_arrival::macros] [list]]
set latencies [dict create]
set transitions {}
sta::worst_slack -scene func_ss -max
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[[$inst cell] name] in $skip || [string match {u_clkgen/divider_q*} [get_full_name $inst]]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner direction
    if {$direction eq $edge && [dict exists $limits $clock]} {
      dict lappend latencies $clock [list [expr {$seconds * 1e12}] [get_full_name $pin]]
      set transition [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  if {[info exists transition]} {
    lappend transitions $transition
    unset transition
  }
}

# Clock-pin transition limit
# Only an SDC limit is judged. A limit set with -data_path alone leaves clock
# pins free.
set transition_limits {}
set transition_lines {}
foreach mode {func shift} {
  set sdc $::env(CONSTRAINTS)/$mode.sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^\s*set_max_transition\M.*$} $text] {
    lappend transition_lines "[file tail $sdc]: [string trim $line]"
    if {[string match *-data_path* $line] && ![string match *-clock_path* $line]} continue
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        lappend transition_limits $word
        break
      }
    }
  }
}

set channel [open $reports/insertion_delay.txt w]
puts $channel "[file tail $::env(INSERTION_DB)], parasitics $parasitics"
set failed {}
foreach clock {clk reg_clk} {
  if {![dict exists $latencies $clock]} {
    error "no register is reached by $clock"
  }
  set values [lsort -real -index 0 [dict get $latencies $clock]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
  set mean [expr {$sum / [llength $values]}]
  lassign [lindex $values end] worst worst_pin
  lassign [lindex $values 0] least least_pin
  set limit [dict get $limits $clock]
  set verdict [expr {$worst > $limit ? "FAIL" : "pass"}]
  set line [format "%-8s sinks %5d  max %6.1f ps  mean %6.1f ps  min %6.1f ps  limit %6.1f ps  %s" \
    $clock [llength $values] $worst $mean $least $limit $verdict]
  puts $line
  puts $channel $line
  puts $channel "         latest   $worst_pin"
  puts $channel "         earliest $least_pin"
  if {$verdict eq "FAIL"} { lappend failed $clock }
}

set transitions [lsort -real -index 0 $transitions]
set sum 0.0
foreach value $transitions { set sum [expr {$sum + [lindex $value 0]}] }
lassign [lindex $transitions end] worst worst_pin
set line [format "clock-pin transition at SS  sinks %5d  max %6.1f ps  mean %6.1f ps" \
  [llength $transitions] $worst [expr {$sum / [llength $transitions]}]]
if {[llength $transition_limits]} {
  set limit [tcl::mathfunc::min {*}$transition_limits]
  set verdict [expr {$worst > $limit ? "FAIL" : "pass"}]
  append line [format "  limit %6.1f ps  %s" $limit $verdict]
  if {$verdict eq "FAIL"} { lappend failed transition }
} else {
  append line "  no limit in func.sdc or shift.sdc, not judged"
}
puts $line
puts $channel $line
puts $channel "         slowest  $worst_pin"
foreach sdc_line $transition_lines { puts $channel "         $sdc_line" }
close $channel
if {[llength $failed]} {
  error "clock tree over its limits: $failed"
}
