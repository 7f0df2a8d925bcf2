# Scan chains stitched again on the clock tree
# Placement stitched the chains by location alone, and after the tree many
# hops launch from a leaf that is clocked well before the leaf that captures.
source flow/platform.tcl
source flow/mode.tcl
read_db $build/clock_tree.odb
load_mode shift
set_parasitics
set_cell_limits
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Clock muxes and synchronizers
set clock_muxes {}
set synchronizers {}
set channel [open $reports/hierarchy.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] path unit
  if {$unit eq "lahore_clock_mux"} { lappend clock_muxes $path/ }
  if {$unit in {lahore_sync lahore_reset_sync}} { lappend synchronizers $path/ }
}
close $channel
if {![llength $clock_muxes]} {
  error "$reports/hierarchy.tsv names no register clock mux"
}

proc under {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# Chain list of placement
set chains $::env(SCAN_CHAINS)
set source_list $build/scan_chains.txt
set header {}
set listed [dict create]
set listed_latches [dict create]
set listed_ends [dict create]
set channel [open $source_list]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^# (\d+) lockup (\S+) (\S+)$} $line -> chain latch driver]} {
    set before [expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}]
    if {!$before || [lindex [dict get $listed $chain] end 0] ne $driver} {
      error "$source_list line $number: lockup $latch does not follow its driver $driver"
    }
    dict lappend listed_latches $chain [list $before $latch]
    continue
  }
  if {[string match "#*" $line]} {
    if {[dict size $listed]} {
      error "$source_list line $number: comment among the stages: $line"
    }
    lappend header $line
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain position name inversions] || $chain >= $chains} {
    error "$source_list line $number not read: $line"
  }
  if {[dict exists $listed_ends $chain]} {
    error "$source_list line $number: chain $chain goes on after its scan_out"
  }
  set count [expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}]
  if {$position != $count} {
    error "$source_list line $number: position $position of chain $chain, expected $count"
  }
  if {[string match scan_out* $name]} {
    if {$name ne "scan_out\[$chain\]"} {
      error "$source_list line $number: chain $chain ends at $name"
    }
    dict set listed_ends $chain [list $position $inversions]
  } else {
    dict lappend listed $chain [list $name $inversions]
  }
}
close $channel
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $listed_ends $chain]} {
    error "$source_list has no scan_out line for chain $chain"
  }
}
if {[dict size $listed] != $chains || [dict size $listed_ends] != $chains} {
  error "$source_list lists [dict size $listed] chains, SCAN_CHAINS is $chains"
}

# Chains in the database
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list stage $inst 0]
    } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend found [list lockup $inst 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set flips [regexp {^(INV|CKINV)} $master]
      foreach entry [scan_loads [[$inst findITerm Y] getNet]] {
        lset entry 2 [expr {[lindex $entry 2] + $flips}]
        lappend found $entry
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { lappend found [list port $port 0] }
  }
  return $found
}

# Steps of a chain: {stage inst inversions}, {lockup inst} and {port name inversions}
proc trace_chain {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain $chain has no connected scan_in port"
  }
  set net [$port getNet]
  set inversions 0
  set steps {}
  set limit [llength [$block getInsts]]
  while {[llength $steps] <= $limit} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain breaks after [llength $steps] steps: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind object flips
    incr inversions $flips
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$object getName]"
      }
      lappend steps [list port [$object getName] $inversions]
      return $steps
    }
    if {$kind eq "lockup"} {
      lappend steps [list lockup $object]
      set net [[$object findITerm Q] getNet]
    } else {
      lappend steps [list stage $object $inversions]
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      error "chain $chain stops at an open output of [[lindex $steps end 1] getName]"
    }
  }
  error "chain $chain does not reach scan_out"
}

proc listed_steps {chain} {
  global listed listed_latches listed_ends
  set latches [expr {[dict exists $listed_latches $chain] ? [dict get $listed_latches $chain] : {}}]
  set steps {}
  set position 0
  foreach stage [dict get $listed $chain] {
    foreach latch $latches {
      if {[lindex $latch 0] == $position} { lappend steps [list lockup [lindex $latch 1]] }
    }
    lappend steps [list stage {*}$stage]
    incr position
  }
  lappend steps [list port "scan_out\[$chain\]" [lindex [dict get $listed_ends $chain] 1]]
  return $steps
}

proc named_steps {steps} {
  set named {}
  foreach step $steps {
    lassign $step kind object inversions
    if {$kind eq "port"} {
      lappend named $step
    } elseif {$kind eq "lockup"} {
      lappend named [list lockup [$object getName]]
    } else {
      lappend named [list stage [$object getName] $inversions]
    }
  }
  return $named
}

proc compare_steps {chain found expected what} {
  if {[llength $found] != [llength $expected]} {
    error "chain $chain: [llength $found] steps in the database, [llength $expected] in $what"
  }
  foreach a $found b $expected {
    if {$a ne $b} {
      error "chain $chain: the database has '[join $a]' where $what has '[join $b]'"
    }
  }
}

set steps [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set steps $chain [trace_chain $chain]
  compare_steps $chain [named_steps [dict get $steps $chain]] [listed_steps $chain] $source_list
}

# Clock branch and gate
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc clock_source {inst} {
  global clock_muxes
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list clk $gate] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    if {[under [$driver getName] $clock_muxes]} { return [list reg_clk $gate] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$driver getName] }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "the clock of [$inst getName] reaches neither clk nor the register clock mux"
}

set dividers {}
foreach inst [$block getInsts] {
  if {![under [$inst getName] $clock_muxes]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set source [driver_of [$term getNet]]
    while {$source ne "NULL" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]} {
      lappend dividers [$source getName]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hold at FF and setup at SS of each SI pin, in ps
proc hop_timing {chain_steps} {
  set pins {}
  dict for {chain steps} $chain_steps {
    foreach step $steps {
      if {[lindex $step 0] eq "stage"} { lappend pins [sta::find_pin [[lindex $step 1] getName]/SI] }
    }
  }
  set timing [dict create]
  foreach {delay scene check} {min shift_ff hold max shift_ss setup} {
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -to $pins \
                   -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [[sta::sta_to_db_inst [[$end pin] instance]] getName]
      dict set timing $name $check [expr {[$end slack] * 1e12}]
    }
  }
  if {[dict size $timing] != [llength $pins]} {
    error "[dict size $timing] of [llength $pins] SI pins are timed in shift"
  }
  return $timing
}

# Per chain: hops under 5 ps of hold, worst hold, hop length in um, worst
# setup, and the hold of the first stage, which scan_in drives
proc summarize {chain_steps timing} {
  global dbu
  set summary [dict create]
  dict for {chain steps} $chain_steps {
    set low 0
    set hold inf
    set setup inf
    set length 0
    set previous ""
    foreach step $steps {
      if {[lindex $step 0] ne "stage"} continue
      set inst [lindex $step 1]
      set slacks [dict get $timing [$inst getName]]
      if {$previous eq ""} {
        set start [dict get $slacks hold]
      } else {
        if {[dict get $slacks hold] < 5} { incr low }
        set hold [expr {min($hold, [dict get $slacks hold])}]
        set setup [expr {min($setup, [dict get $slacks setup])}]
        incr length [distance [centre $previous] [centre $inst]]
      }
      set previous $inst
    }
    dict set summary $chain [list $low $hold [expr {double($length) / $dbu}] $setup $start]
  }
  return $summary
}

set timing [hop_timing $steps]
set summaries [dict create before [summarize $steps $timing]]

# Clock arrivals
# The path iterator holds arrivals only once timing has been searched, as by
# the hop timing above. A hop gets back the spread between latest and
# earliest arrival at the deepest clock pin common to both its flops.
proc pin_arrival {name edges min_max} {
  set pin [sta::find_pin $name]
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge $edges {
      set paths [$vertex path_iterator $edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ shift_ff } [$path tag]]} { lappend found [expr {[$path arrival] * 1e12}] }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    error "no shift arrival at $name at FF"
  }
  return [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# Clock pins from a leaf net up to the port or the register clock mux
proc clock_pins {net} {
  global clock_muxes
  set pins {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend pins [$inst getName]/[[$driver getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[under [$inst getName] $clock_muxes]} break
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $pins
}

set arrival_of [dict create]
set launch_of [dict create]
set leaf_of [dict create]
set point_of [dict create]
set key_of [dict create]
set tree_of [dict create]
set credit_of [dict create]
dict for {chain chain_steps} $steps {
  foreach step $chain_steps {
    if {[lindex $step 0] ne "stage"} continue
    set inst [lindex $step 1]
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    dict set arrival_of $name [pin_arrival $name/CLK rise max]
    dict set launch_of $name [pin_arrival $name/QN {rise fall} min]
    dict set leaf_of $name [$leaf getName]
    dict set point_of $name [centre $inst]
    dict set key_of $name [expr {$name in $dividers ? "root" : [clock_source $inst]}]
    if {![dict exists $tree_of [$leaf getName]]} {
      set pins [clock_pins $leaf]
      dict set tree_of [$leaf getName] $pins
      foreach pin $pins {
        if {![dict exists $credit_of $pin]} {
          dict set credit_of $pin [expr {[pin_arrival $pin rise max] - [pin_arrival $pin rise min]}]
        }
      }
    }
  }
}

# Hold of a hop between leaves, less library hold and uncertainty
proc raw_estimate {launch from_leaf to_arrival to_leaf} {
  global tree_of credit_of
  set credit 0.0
  set upper [dict get $tree_of $from_leaf]
  foreach pin [dict get $tree_of $to_leaf] {
    if {$pin in $upper} {
      set credit [dict get $credit_of $pin]
      break
    }
  }
  return [expr {$launch - $to_arrival + $credit}]
}

# Calibration on the placed hops
set offsets {}
dict for {chain chain_steps} $steps {
  set previous ""
  foreach step $chain_steps {
    if {[lindex $step 0] ne "stage"} continue
    set name [[lindex $step 1] getName]
    if {$previous ne ""} {
      set raw [raw_estimate [dict get $launch_of $previous] [dict get $leaf_of $previous] \
        [dict get $arrival_of $name] [dict get $leaf_of $name]]
      lappend offsets [expr {[dict get $timing $name hold] - $raw}]
    }
    set previous $name
  }
}
set offsets [lsort -real $offsets]
set offset [lindex $offsets [expr {[llength $offsets] / 2}]]
set spread [expr {[lindex $offsets [expr {[llength $offsets] * 19 / 20}]] - [lindex $offsets [expr {[llength $offsets] / 20}]]}]

# Runs
# A run is {chain latch members}: consecutive stages of one branch and gate
# with no lockup latch between, and the latch ahead of them if any. A member
# is {name fixed}. The stages next to the ports and the lockup latches, and
# the divider, are fixed, so the port timing, the latches' clocks and the
# synchronizer rule stay as placement left them.
proc in_synchronizer {name} {
  global synchronizers
  return [under $name $synchronizers]
}

set runs {}
dict for {chain chain_steps} $steps {
  if {[in_synchronizer [[lindex $chain_steps end-1 1] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  set count [llength [dict get $listed $chain]]
  set position 0
  set latch ""
  set members {}
  set run_key ""
  for {set index 0} {$index < [llength $chain_steps]} {incr index} {
    lassign [lindex $chain_steps $index] kind inst
    if {$kind ne "stage"} {
      if {[llength $members]} { lappend runs [list $chain $latch $members] }
      set members {}
      set latch [expr {$kind eq "lockup" ? $inst : ""}]
      continue
    }
    set name [$inst getName]
    set key [dict get $key_of $name]
    if {[llength $members] && $key ne $run_key} {
      lappend runs [list $chain $latch $members]
      set members {}
      set latch ""
    }
    set fixed [expr {$position == 0 || $position == $count - 1 || $name in $dividers
                     || [lindex $chain_steps $index+1 0] eq "lockup"}]
    lappend members [list $name $fixed]
    set run_key $key
    incr position
  }
}

# Leaf order
# A run goes leaf by leaf from late to early clock, so that a hop captures
# no later than it launches. The next leaf is taken among those within
# window of the latest left, the nearest whose estimated hold slack reaches
# hold_goal; with none such, the latest leaf above the present one that
# reaches it, else the best of the window. Between leaves far apart in the
# tree a hop of equal arrivals kept only 2 to 4 ps, as derating takes the rest.
set window 5.0
set hold_goal 10.0

proc estimate {from to_arrival to_leaf} {
  global offset
  lassign $from launch from_leaf
  return [expr {[raw_estimate $launch $from_leaf $to_arrival $to_leaf] + $offset}]
}

proc visit {names point} {
  global point_of
  set order {}
  while {[llength $names]} {
    set best 0
    set best_distance inf
    set index 0
    foreach name $names {
      set length [distance $point [dict get $point_of $name]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
      incr index
    }
    lappend order [lindex $names $best]
    set point [dict get $point_of [lindex $names $best]]
    set names [lreplace $names $best $best]
  }
  return $order
}

# Leaf of the highest score among {leaf score} pairs
proc best {scored} {
  return [lindex [lsort -real -decreasing -index 1 $scored] 0 0]
}

proc order_run {free entry point exit} {
  global arrival_of launch_of leaf_of point_of window hold_goal
  set members [dict create]
  foreach name $free { dict lappend members [dict get $leaf_of $name] $name }
  set arrival [dict create]
  set source [dict create]
  dict for {leaf names} $members {
    dict set arrival $leaf [tcl::mathfunc::max {*}[lmap name $names { dict get $arrival_of $name }]]
    dict set source $leaf [list [tcl::mathfunc::min {*}[lmap name $names { dict get $launch_of $name }]] $leaf [dict get $arrival $leaf]]
  }
  set rest [dict keys $members]

  # Leaves kept to climb to the stage after
  set climb_out {}
  if {[llength $exit]} {
    set target $exit
    while {[llength $rest]} {
      set lowest [best [lmap leaf $rest { list $leaf [expr {-[dict get $arrival $leaf]}] }]]
      if {[estimate [dict get $source $lowest] {*}$target] >= $hold_goal} break
      set safe [lmap leaf $rest {
        expr {[estimate [dict get $source $leaf] {*}$target] >= $hold_goal ? [list $leaf [expr {-[dict get $arrival $leaf]}]] : [continue]}
      }]
      if {[llength $safe]} {
        set leaf [best $safe]
      } else {
        set leaf [best [lmap leaf $rest { list $leaf [estimate [dict get $source $leaf] {*}$target] }]]
      }
      set climb_out [linsert $climb_out 0 $leaf]
      set rest [lsearch -all -inline -not -exact $rest $leaf]
      set target [list [dict get $arrival $leaf] $leaf]
    }
  }

  # Descent
  set order {}
  set from $entry
  while {[llength $rest]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf $rest { dict get $arrival $leaf }]]
    set near {}
    set climb {}
    set scored {}
    foreach leaf $rest {
      set in_window [expr {[dict get $arrival $leaf] >= $latest - $window}]
      set slack [expr {[llength $from] ? [estimate $from [dict get $arrival $leaf] $leaf] : $hold_goal}]
      if {$in_window && $slack >= $hold_goal} {
        set nearest inf
        foreach name [dict get $members $leaf] {
          set nearest [expr {min($nearest, [distance $point [dict get $point_of $name]])}]
        }
        lappend near [list $leaf [expr {-$nearest}]]
      } elseif {$slack >= $hold_goal && [dict get $arrival $leaf] > [lindex $from 2]} {
        lappend climb [list $leaf [dict get $arrival $leaf]]
      }
      if {$in_window} { lappend scored [list $leaf $slack] }
    }
    if {[llength $near]} {
      set leaf [best $near]
    } elseif {[llength $climb]} {
      set leaf [best $climb]
    } else {
      set leaf [best $scored]
    }
    lappend order {*}[visit [dict get $members $leaf] $point]
    set point [dict get $point_of [lindex $order end]]
    set from [dict get $source $leaf]
    set rest [lsearch -all -inline -not -exact $rest $leaf]
  }

  foreach leaf $climb_out {
    lappend order {*}[visit [dict get $members $leaf] $point]
    set point [dict get $point_of [lindex $order end]]
  }
  return $order
}

proc stage_source {name} {
  global launch_of leaf_of arrival_of
  return [list [dict get $launch_of $name] [dict get $leaf_of $name] [dict get $arrival_of $name]]
}

proc stage_target {name} {
  global arrival_of leaf_of
  return [list [dict get $arrival_of $name] [dict get $leaf_of $name]]
}

set new_order [dict create]
for {set index 0} {$index < [llength $runs]} {incr index} {
  lassign [lindex $runs $index] chain latch members
  set order [expr {[dict exists $new_order $chain] ? [dict get $new_order $chain] : {}}]
  set head ""
  set tail ""
  if {[lindex $members 0 1]} {
    set head [lindex $members 0 0]
    set members [lrange $members 1 end]
  }
  if {[llength $members] && [lindex $members end 1]} {
    set tail [lindex $members end 0]
    set members [lrange $members 0 end-1]
  }
  set free {}
  foreach member $members {
    lassign $member name fixed
    if {$fixed} {
      error "chain $chain: fixed stage $name inside a run"
    }
    lappend free $name
  }

  # Neighbours
  # A run after a lockup latch starts free, and one ahead of another run
  # ends where that run's earliest stage can be reached.
  if {$head ne ""} {
    lappend order $head
    set entry [stage_source $head]
    set point [dict get $point_of $head]
  } elseif {$latch ne ""} {
    set entry {}
    set point [centre $latch]
  } else {
    set entry [stage_source [lindex $order end]]
    set point [dict get $point_of [lindex $order end]]
  }
  set exit {}
  if {$tail ne ""} {
    set exit [stage_target $tail]
  } elseif {$index + 1 < [llength $runs]} {
    lassign [lindex $runs $index+1] next_chain next_latch next_members
    if {$next_chain == $chain && $next_latch eq ""} {
      set earliest [lindex [lsort -real -index 1 [lmap member $next_members {
        list [lindex $member 0] [dict get $arrival_of [lindex $member 0]]
      }]] 0 0]
      set exit [stage_target $earliest]
    }
  }
  lappend order {*}[order_run $free $entry $point $exit]
  if {$tail ne ""} { lappend order $tail }
  dict set new_order $chain $order
}

# Same stages
dict for {chain names} $new_order {
  set old [lmap step [dict get $steps $chain] { expr {[lindex $step 0] eq "stage" ? [[lindex $step 1] getName] : [continue]} }]
  if {[lsort $old] ne [lsort $names]} {
    error "chain $chain: the new order does not hold the same stages"
  }
}

# Stitching
# Only an SI whose predecessor changed is moved. Buffers that repair had put
# on the old hops go once they drive nothing.
set new_steps [dict create]
set released {}
dict for {chain chain_steps} $steps {
  set old_before [dict create]
  set previous ""
  foreach step $chain_steps {
    if {[lindex $step 0] eq "stage"} { dict set old_before [[lindex $step 1] getName] $previous }
    set previous [expr {[lindex $step 0] eq "port" ? "" : [[lindex $step 1] getName]}]
  }
  set names [dict get $new_order $chain]
  set index 0
  set stitched {}
  set previous NULL
  foreach step $chain_steps {
    if {[lindex $step 0] eq "stage"} {
      set inst [$block findInst [lindex $names $index]]
      incr index
      set was [dict get $old_before [$inst getName]]
      if {$previous ne "NULL" && [$previous getName] ne $was} {
        set output [expr {[string match DLL* [[$previous getMaster] getName]] ? "Q" : "QN"}]
        set term [$inst findITerm SI]
        lappend released [[$term getNet] getName]
        $term disconnect
        $term connect [[$previous findITerm $output] getNet]
      }
      set step [list stage $inst]
    }
    lappend stitched $step
    set previous [lindex $step 1]
  }
  dict set new_steps $chain $stitched
}

proc release {net} {
  global block
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { return 0 }
  }
  if {[llength [$net getBTerms]]} { return 0 }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return 0
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    error "[$net getName] drives nothing after the stitching, driven by [$driver getName]"
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [release $input]}]
}

set removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { incr removed [release $net] }
}
estimate_parasitics -placement

# Chains traced again
set traced [dict create]
dict for {chain stitched} $new_steps {
  set found [trace_chain $chain]
  set expected {}
  foreach step $stitched {
    lassign $step kind object
    lappend expected [list $kind [expr {$kind eq "port" ? $object : [$object getName]}]]
  }
  compare_steps $chain [lmap step [named_steps $found] { lrange $step 0 1 }] $expected "the new order"
  dict set traced $chain $found
}
set timing [hop_timing $traced]
dict set summaries after [summarize $traced $timing]

# Report
set lines {}
lappend lines "Scan chains reordered on [file tail $build]/clock_tree.odb, shift mode, placement estimate"
lappend lines "Hops into SI pins from a stage or a lockup latch: hold at FF, setup at SS, length between flop centres"
lappend lines [format "Hold estimate: %.1f ps offset, 90%% of the placed hops within %.1f ps" $offset $spread]
lappend lines ""
lappend lines [format "%-6s %7s %5s %6s   %-15s %-19s %-17s %s" chain stages runs moved \
  "hold < 5 ps" "worst hold ps" "hops um" "worst setup ps"]
set row "%-6s %7d %5d %6d   %5d -> %-6d %7.1f -> %-8.1f %7.0f -> %-7.0f %7.0f -> %.0f"
set totals [dict create before {0 inf 0 inf inf} after {0 inf 0 inf inf}]
set moved_total 0
dict for {chain stitched} $new_steps {
  set moved 0
  foreach old [dict get $steps $chain] new $stitched {
    if {[lindex $old 0] eq "stage" && [lindex $old 1] ne [lindex $new 1]} { incr moved }
  }
  incr moved_total $moved
  set values {}
  foreach stage {before after} {
    set summary [dict get $summaries $stage $chain]
    lassign $summary low hold length setup start
    lassign [dict get $totals $stage] total_low total_hold total_length total_setup total_start
    dict set totals $stage [list [expr {$total_low + $low}] [expr {min($total_hold, $hold)}] \
      [expr {$total_length + $length}] [expr {min($total_setup, $setup)}] [expr {min($total_start, $start)}]]
    lappend values $summary
  }
  lassign $values before after
  lappend lines [format $row $chain [llength [dict get $new_order $chain]] [llength [lsearch -all -index 0 $runs $chain]] $moved \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]
}
lassign [dict get $totals before] low_before hold_before length_before setup_before start_before
lassign [dict get $totals after] low_after hold_after length_after setup_after start_after
lappend lines [format $row all [dict size $arrival_of] [llength $runs] $moved_total $low_before $low_after \
  $hold_before $hold_after $length_before $length_after $setup_before $setup_after]
lappend lines ""
lappend lines [format "First stages, from scan_in and left in place: worst hold %.1f -> %.1f ps" $start_before $start_after]
lappend lines "[llength [lsort -unique $released]] SI pins moved, $removed hop buffers removed, [expr {[clock seconds] - $started}] s"
set channel [open $reports/scan_reorder.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Hop length
# The leaf order may lengthen the hops by half of what placement left.
if {$length_after > 1.5 * $length_before} {
  error [format "the reordered hops are %.0f um against %.0f um" $length_after $length_before]
}

# Chain list of the clock tree
set channel [open $build/scan_chains_tree.txt w]
foreach line $header {
  puts $channel $line
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  set previous ""
  foreach step [dict get $traced $chain] {
    lassign $step kind object inversions
    if {$kind eq "lockup"} {
      puts $channel "# $chain lockup [$object getName] $previous"
    } elseif {$kind eq "stage"} {
      puts $channel "$chain $position [$object getName] $inversions"
      set previous [$object getName]
      incr position
    } else {
      if {$position != [lindex [dict get $listed_ends $chain] 0]} {
        error "chain $chain has $position stages, the list had [lindex [dict get $listed_ends $chain] 0]"
      }
      puts $channel "$chain $position $object $inversions"
    }
  }
}
close $channel

write_db $build/clock_tree.odb
