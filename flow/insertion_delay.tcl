# Clock insertion delay at SS against the plan's limits
# Only the slow corner of the functional mode is loaded, because with several
# corners in one session a generated clock's source latency mixes them.
source flow/platform.tcl
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
define_scene func_ss -mode func -liberty [dict get $corner_libs ss]
set_parasitics
if {[catch {estimate_parasitics -global_routing}]} {
  puts "no global routes in $::env(INSERTION_DB), wires estimated from placement"
  estimate_parasitics -placement
}

# Register sinks
# Macros and the divider are left out. The divider is clocked from the root,
# outside the balanced tree.
set limits [dict create clk $::env(INSERTION_LIMIT_CLK) reg_clk $::env(INSERTION_LIMIT_REG_CLK)]
set skip [concat [::clock_arrival::macros] [list]]
set latencies [dict create]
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
    }
  }
}

set channel [open $reports/insertion_delay.txt w]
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
close $channel
if {[llength $failed]} {
  error "insertion delay over the limit: $failed"
}
