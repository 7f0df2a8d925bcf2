# Clock tree report of one database in the functional mode
source flow/platform.tcl
set report_file $::env(CLOCK_REPORT)
file delete $report_file
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Typical corner
# The SRAM macros have one view, which platform.tcl has read already.
set typical_libs {}
foreach vt $::env(PLACE_VT) {
  foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                 SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[string map [list % $vt # TT] $group]
    if {![file exists $lib]} {
      error "typical library $lib does not exist"
    }
    read_liberty $lib
    lappend typical_libs $lib
  }
}
foreach macro $::env(MACROS) {
  lappend typical_libs $lib_dir/$macro.lib
}

# Functional mode at SS and TT
# Both scenes are defined before the parasitics, because a scene defined after
# estimate_parasitics crashes it. Latency is read from each scene's own clock
# arrivals and never from report_clock_latency, which takes the generated
# clock's source latency across both corners.
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
define_scene func_ss -mode func -liberty [dict get $corner_libs ss]
define_scene func_tt -mode func -liberty $typical_libs
set_parasitics

# Parasitics, chosen as flow/insertion_delay.tcl does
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
sta::worst_slack -scene func_tt -max

set lines {}
lappend lines "[file tail $::env(CLOCK_REPORT_DB)], func mode, parasitics $parasitics" ""

proc position {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "no position for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [list $x $y]
}

proc distance {first second} {
  global dbu
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr {double(abs($first_x - $second_x) + abs($first_y - $second_y)) / $dbu}]
}

proc sum {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return $total
}

proc mean {values} {
  return [expr {[sum $values] / [llength $values]}]
}

# Clock pins
# Registers, latches and SRAMs carry a timing check on their clock pin. The
# gates' checks are clock gating checks, so their pins are added by name. A pin
# that no clock reaches is counted and left out.
set clock_pins {}
set unclocked 0
set macro_pins 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {![sta::is_clock $pin]} {
    incr unclocked
    continue
  }
  lappend clock_pins $pin
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { incr macro_pins }
}
set gates {}
set gate_pins 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      incr unclocked
    } else {
      lappend clock_pins $pin
      incr gate_pins
    }
  }
}
if {![llength $clock_pins]} {
  error "no clock pin carries a clock"
}

# Clock-pin transition
proc transition {pin scene} {
  set worst 0.0
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
    if {![string is double -strict $value]} {
      error "no $edge transition at [get_full_name $pin] in $scene"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc net_summary {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver "-"
  set master "-"
  set fanout 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
      set master [[[$term getInst] getMaster] getName]
    } elseif {[$term isInputSignal]} {
      incr fanout
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set driver [$port getName]
      set master port
    } else {
      incr fanout
    }
  }
  return [list $master $driver [$net getName] $fanout]
}

lappend lines [format "Clock-pin transition at %d pins (%d of clock gates, %d of SRAMs), %d pins without a clock" \
  [llength $clock_pins] $gate_pins $macro_pins $unclocked]
lappend lines [format "%-6s %9s %8s %8s  %s" corner "worst ps" "over 50" "over 60" "worst pin"]
set ranked [dict create]
foreach corner {tt ss} {
  set values {}
  foreach pin $clock_pins {
    lappend values [list [transition $pin func_$corner] $pin]
  }
  set values [lsort -real -decreasing -index 0 $values]
  set over_50 0
  set over_60 0
  foreach value $values {
    if {[lindex $value 0] > 50} { incr over_50 }
    if {[lindex $value 0] > 60} { incr over_60 }
  }
  lassign [lindex $values 0] worst worst_pin
  lappend lines [format "%-6s %9.1f %8d %8d  %s" [string toupper $corner] $worst $over_50 $over_60 [get_full_name $worst_pin]]
  dict set ranked $corner [lrange $values 0 19]
  dict set worst_transition $corner $worst
}
foreach corner {tt ss} {
  lappend lines "" "20 worst clock pins at [string toupper $corner]"
  lappend lines [format "%6s  %-52s %-22s %-34s %-38s %6s" ps pin "driving cell" driver net fanout]
  foreach value [dict get $ranked $corner] {
    lassign $value slew pin
    lappend lines [format "%6.1f  %-52s %-22s %-34s %-38s %6d" $slew [get_full_name $pin] {*}[net_summary $pin]]
  }
}

# Insertion delay at SS
# Register sinks as in flow/insertion_delay.tcl, leaving out the macros and
# the divider, which is clocked from the root.
set skip [::clock_arrival::macros]
set latencies [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[[$inst cell] name] in $skip || [string match {u_clkgen/divider_q*} [get_full_name $inst]]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock scene direction
    if {$scene eq "func_ss" && $direction eq $edge && $clock in {clk reg_clk}} {
      dict lappend latencies $clock [list [expr {$seconds * 1e12}] $pin]
    }
  }
}

lappend lines "" "Insertion delay at SS over register clock pins"
lappend lines [format "%-8s %6s %8s %8s  %s" clock sinks "max ps" "mean ps" "latest register"]
set latest [dict create]
foreach clock {clk reg_clk} {
  if {![dict exists $latencies $clock]} {
    error "no register is reached by $clock"
  }
  set values [lsort -real -decreasing -index 0 [dict get $latencies $clock]]
  set arrivals {}
  foreach value $values { lappend arrivals [lindex $value 0] }
  lassign [lindex $values 0] worst worst_pin
  dict set latest $clock $worst_pin
  lappend lines [format "%-8s %6d %8.1f %8.1f  %s" $clock [llength $values] $worst [mean $arrivals] [get_full_name $worst_pin]]
}

# Insertion by clock gate
# Each register is counted under the nearest clock gate above it, found by
# walking up through the tree's buffers and inverters. Registers with no gate
# above them are counted as free.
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

set by_gate [dict create]
foreach clock {clk reg_clk} {
  foreach value [dict get $latencies $clock] {
    lassign $value arrival pin
    set gate [string map {\\ {}} [gate_above [sta::sta_to_db_pin $pin]]]
    dict lappend by_gate [list $clock $gate] $arrival
  }
}
lappend lines "" "Insertion at SS by clock gate above the registers"
lappend lines [format "%-8s %-52s %6s %8s %8s" clock gate sinks "max ps" "mean ps"]
foreach key [lsort -index 1 [dict keys $by_gate]] {
  set arrivals [dict get $by_gate $key]
  lappend lines [format "%-8s %-52s %6d %8.1f %8.1f" {*}$key [llength $arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}

# Clock path of the latest registers
# The launch side of the register's worst path, with the clock expanded,
# gives every stage from the port.
set plain_insts [dict create]
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}
foreach clock {clk reg_clk} {
  set pin [dict get $latest $clock]
  set name [get_full_name $pin]
  tee -variable text -quiet [list report_checks -from $pin -scenes func_ss -path_delay max -unconstrained \
    -format full_clock_expanded -fields {slew fanout cap} -digits 1]
  lappend lines "" "Clock path of $clock to $name at SS (dist: from the last stage's output to this input)"
  lappend lines [format "%-52s %-22s %6s %8s %8s %8s %8s" pin cell fanout "delay ps" "slew ps" "time ps" "dist um"]
  set started 0
  set reached 0
  set previous_net NULL
  foreach line [split $text \n] {
    if {!$started} {
      set started [string match "*clock source latency*" $line]
      continue
    }
    if {![regexp {^\s*([-\d. ]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge stage cell]} {
      error "clock path of $name: line not read: $line"
    }
    set numbers [regexp -all -inline {\S+} $numbers]
    if {[llength $numbers] == 5} {
      lassign $numbers fanout cap slew delay time
    } elseif {[llength $numbers] == 3} {
      lassign $numbers slew delay time
      set fanout ""
    } else {
      error "clock path of $name: line not read: $line"
    }
    # Tree buffers are named after their nets, with '/' and brackets that the
    # timer's name lookup takes for hierarchy, so the pin is found in the
    # database by its name without escapes.
    set term NULL
    set slash [string last / $stage]
    if {$slash > 0 && [dict exists $plain_insts [string range $stage 0 $slash-1]]} {
      set inst [dict get $plain_insts [string range $stage 0 $slash-1]]
      set term [$inst findITerm [string range $stage $slash+1 end]]
    }
    set port NULL
    if {$term eq "NULL"} {
      set port [$block findBTerm $stage]
    }
    if {$term eq "NULL" && $port eq "NULL"} {
      error "clock path of $name: no pin $stage"
    }

    # Distance from the last stage's output to this cell's input
    if {$term eq "NULL"} {
      set box [$port getBBox]
      set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set entry $here
      set net [$port getNet]
    } else {
      set here [position $term]
      set entry $here
      set net [$term getNet]
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && $previous_net ne "NULL" && [$input getNet] eq $previous_net} {
          set entry [position $input]
        }
      }
    }
    set from [expr {$previous_net eq "NULL" ? 0.0 : [distance $previous $entry]}]
    set previous $here
    set previous_net $net

    lappend lines [format "%-52s %-22s %6s %8.1f %8.1f %8.1f %8.1f" $stage $cell $fanout $delay $slew $time $from]
    if {$stage eq $name} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    error "clock path of $name not found in the report"
  }
}

# Tree cells
# A buffer or inverter whose output carries a clock is on the tree. One with
# nothing on its output is a dummy load from the tree builder.
set masters [dict create]
set dummies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set output $term }
  }
  if {$output eq ""} continue
  set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
  if {$pin eq "" || ![sta::is_clock $pin]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict lappend dummies [$master getName] $area
  } else {
    dict lappend masters [$master getName] $area
  }
}
if {![dict size $masters]} {
  error "no buffer or inverter drives a clock, so the database has no clock tree"
}
lappend lines "" "Clock buffers and inverters"
lappend lines [format "%-24s %6s %9s" master count "area um2"]
set counts [dict create buffers 0 inverters 0]
set tree_area 0.0
foreach master [lsort [dict keys $masters]] {
  set areas [dict get $masters $master]
  lappend lines [format "%-24s %6d %9.2f" $master [llength $areas] [sum $areas]]
  dict incr counts [expr {[string match INV* $master] ? "inverters" : "buffers"}] [llength $areas]
  set tree_area [expr {$tree_area + [sum $areas]}]
}
lappend lines [format "%-24s %6d %9.2f" "total driving" [expr {[dict get $counts buffers] + [dict get $counts inverters]}] $tree_area]
set dummy_count 0
set dummy_area 0.0
foreach master [lsort [dict keys $dummies]] {
  set areas [dict get $dummies $master]
  lappend lines [format "%-24s %6d %9.2f  dummy load" $master [llength $areas] [sum $areas]]
  incr dummy_count [llength $areas]
  set dummy_area [expr {$dummy_area + [sum $areas]}]
}
lappend lines [format "%-24s %6d %9.2f" "total dummy loads" $dummy_count $dummy_area]
lappend lines "buffers [dict get $counts buffers], inverters [dict get $counts inverters], dummy loads $dummy_count, clock gates [llength $gates]"

# Clock power at TT
# No activity file is read. Clocks toggle at their SDC periods and every other
# input at OpenSTA's default, set here so that the report states it.
set_power_activity -input -activity 0.1 -duty 0.5
tee -variable text -quiet [list report_power -scene func_tt -digits 3]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%} $text -> internal switching leakage total share]} {
  puts $text
  error "report_power gave no clock group"
}
lappend lines "" "Clock power at TT (report_power, clock group; inputs at activity 0.1 and duty 0.5, clocks at their periods)"
lappend lines [format "internal %.3f mW  switching %.3f mW  leakage %.4f mW  total %.3f mW  %s%% of the block" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $share]

# Test-mode arrival
# shift.sdc cannot follow func.sdc in this session (see flow/mode.tcl), so
# test_mode is set in the functional mode instead. The mux then passes clk,
# which is how scan_clk reaches the reg_clk registers in shift.sdc.
set functional {}
set registers {}
foreach value [dict get $latencies reg_clk] {
  lassign $value arrival pin
  lappend functional $arrival
  lappend registers $pin
}
set_case_analysis 1 [get_ports test_mode]
sta::worst_slack -scene func_ss -max
set test {}
foreach pin $registers {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock scene direction
    if {$scene eq "func_ss" && $direction eq $edge && $clock eq "reg_clk"} {
      lappend test [expr {$seconds * 1e12}]
    }
  }
}
if {[llength $test] != [llength $registers]} {
  error "with test_mode 1, [llength $test] of [llength $registers] reg_clk registers have a clock arrival"
}
lappend lines "" [format "Test mode at SS: reg_clk registers %d, mean arrival %.1f ps in func, %.1f ps with test_mode 1 (%+.1f ps)" \
  [llength $registers] [mean $functional] [mean $test] [expr {[mean $test] - [mean $functional]}]]

# Budgets
set failed 0
lappend lines ""
foreach corner {tt ss} {
  set budget $::env(CLOCK_PIN_BUDGET_[string toupper $corner])
  set worst [dict get $worst_transition $corner]
  set verdict [expr {$worst <= $budget ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  lappend lines [format "%-4s clock-pin transition at %s %.1f ps, budget %.1f ps" $verdict [string toupper $corner] $worst $budget]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  error "clock-pin transition over its budget, see $report_file"
}
