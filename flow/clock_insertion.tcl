# Insertion delay at SS of every register and SRAM clock pin, with the clock gate above it
source flow/platform.tcl
set list_file $::env(CLOCK_INSERTION_LIST)
file delete $list_file
read_db $::env(CLOCK_INSERTION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional mode at SS
# Only the slow corner is loaded, as for the insertion check. The arrivals
# are the ones that the clock report reads from its SS scene.
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
define_scene func_ss -mode func -liberty [dict get $corner_libs ss]
set_parasitics

# Parasitics, chosen as flow/clock_report.tcl does
set routed 0
foreach net [$block getNets] {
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
sta::worst_slack -scene func_ss -max

# Clock gate above a pin, as in the clock report
proc gate_above {term} {
  global gate_of_net
  set net [$term getNet]
  if {$net eq "NULL"} { return free }
  set name [$net getName]
  if {[info exists gate_of_net($name)]} { return $gate_of_net($name) }
  set gate free
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set gate [gate_above $input] }
      }
    }
  }
  set gate_of_net($name) $gate
  return $gate
}

# Clock pins
# The divider is left out, as in the clock report's table, since the root
# clocks it outside the balanced tree.
set macros [::clock_arrival::macros]
set lines {}
set counts [dict create register 0 sram 0]
set skipped {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $pin]
  if {[string match {u_clkgen/divider_q*} [get_full_name $inst]]} continue
  set kind [expr {[[$inst cell] name] in $macros ? "sram" : "register"}]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq "" && $kind eq "sram"} {
    error "no active clock edge at SRAM pin $name"
  }
  if {$edge eq ""} {
    lappend skipped $name
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "no position for $name"
  }
  set gate [string map {\\ {}} [gate_above $term]]
  set arrivals 0
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock scene direction
    if {$scene eq "func_ss" && $direction eq $edge && $clock in {clk reg_clk}} {
      lappend lines [format "%.3f %.3f %s %s %.3f %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $clock $gate [expr {$seconds * 1e12}] $kind]
      incr arrivals
    }
  }
  if {$kind eq "sram" && !$arrivals} {
    error "no clock arrival at SRAM pin $name"
  }
  if {!$arrivals} {
    lappend skipped $name
  }
  dict incr counts $kind $arrivals
}
if {![dict get $counts register] || ![dict get $counts sram]} {
  error "clock arrivals at [dict get $counts register] register and [dict get $counts sram] SRAM pins"
}

set channel [open $list_file w]
puts $channel "# $::env(CLOCK_INSERTION_DB), func mode at SS, parasitics $parasitics"
puts $channel "# [llength $skipped] register clock pins without an active edge or a clk or reg_clk arrival left out"
puts $channel "# x_um y_um clock gate insertion_ps kind"
puts $channel [join $lines \n]
close $channel
puts "[dict get $counts register] register and [dict get $counts sram] SRAM clock arrivals written to $list_file"
foreach name $skipped {
  puts "left out: $name"
}
