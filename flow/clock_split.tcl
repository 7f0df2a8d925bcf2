# Clock nets split to a transition bound, and the test-mode clock leg
# After the tree (CLOCK_SPLIT_STAGE=clock_tree) the nets are judged on the
# placement estimate, and after global routing (global_route) on the global
# routes, which are then mended incrementally.
source flow/platform.tcl
source flow/mode.tcl
set stage $::env(CLOCK_SPLIT_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Typical corner
# The clock-pin transition limit is judged at TT, so the bound is set there.
# The SRAM macros have one view, which serves every corner.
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

set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
define_scene func_ss -mode func -liberty [dict get $corner_libs ss]
define_scene func_tt -mode func -liberty $typical_libs
set_parasitics
set_cell_limits
if {$stage eq "global_route"} {
  set_routing
  proc estimate {} { estimate_parasitics -global_routing }
  set bound $::env(CLOCK_SLEW_BOUND_ROUTED)
} else {
  proc estimate {} { estimate_parasitics -placement }
  set bound $::env(CLOCK_SLEW_BOUND)
}
estimate

proc transition {term scene} {
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
    if {![string is double -strict $value]} {
      error "no $edge transition at [get_full_name $pin] in $scene"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc sinks_of {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend sinks $term }
  }
  return $sinks
}

proc position {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "no position for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [list $x $y]
}

# Clock nets
# Every net that a buffer of the tree drives. The nets of the clock gates'
# outputs, the trunk and the gate tap are judged but not split, since a gate
# is not copied and copies of the other two would hang long wires on the
# nets above them.
proc clock_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clock_split* $name]} {
      lappend nets [list [[$inst findITerm Y] getNet] 1]
    } elseif {$name in {clock_trunk clock_gate_tap}} {
      lappend nets [list [[$inst findITerm Y] getNet] 0]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [list [[$inst findITerm GCLK] getNet] 0]
    }
  }
  return $nets
}

proc dummy_load {term} {
  return [string match clkload* [[$term getInst] getName]]
}

# Sinks over the bound
# Clock pins of registers, latches, gates and SRAMs are held to the bound. The
# inputs of the tree's own buffers are not: splitting for them hung copies on
# the gates' outputs and the taps' nets and made the insertion delay longer.
proc over_bound {net} {
  global bound
  foreach term [sinks_of $net] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]] || [dummy_load $term]} continue
    if {[transition $term func_tt] > $bound} { return 1 }
  }
  return 0
}

proc worst_sink {net} {
  set worst 0.0
  foreach term [sinks_of $net] {
    set worst [expr {max($worst, [transition $term func_tt])}]
  }
  return $worst
}

# Two groups of a net's sinks by location, seeded with its two farthest sinks
proc halves {sinks} {
  set far 0
  set seeds [lrange $sinks 0 1]
  foreach first $sinks {
    lassign [position $first] first_x first_y
    foreach second $sinks {
      lassign [position $second] second_x second_y
      set length [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
      if {$length > $far} {
        set far $length
        set seeds [list $first $second]
      }
    }
  }
  set centres [list [position [lindex $seeds 0]] [position [lindex $seeds 1]]]
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach term $sinks {
      lassign [position $term] x y
      set best 0
      set nearest 1e18
      foreach centre $centres index {0 1} {
        lassign $centre centre_x centre_y
        set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$length < $nearest} {
          set nearest $length
          set best $index
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $term]]
    }
    set centres {}
    foreach group $groups {
      lappend centres [centre $group]
    }
  }
  return $groups
}

proc centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [position $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {max(1, [llength $terms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Leaf buffers at their sinks
# The tree builder leaves some leaf buffers at a branch point up to 40 um from
# their registers, and the global router takes such a leaf wire to M2 and M3
# (a u_array/feature_clock leaf read 65 ps at TT on the global routes where
# the placement estimate gave 37). Each leaf buffer moves to the centre of its
# clock pins, with its dummy loads beside it, so that the long wire is its
# input, which the router keeps on M4 and above.
proc tree_registers {net} {
  set pins {}
  foreach term [sinks_of $net] {
    set inst [$term getInst]
    if {[dummy_load $term]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[tree_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

if {$stage eq "clock_tree"} {
  set moved 0
  foreach entry [clock_nets] {
    lassign $entry net splittable
    if {!$splittable} continue
    set pins {}
    set dummies {}
    foreach term [sinks_of $net] {
      if {[dummy_load $term]} {
        lappend dummies [$term getInst]
      } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        set pins {}
        break
      } else {
        lappend pins $term
      }
    }
    if {![llength $pins]} continue
    set buffer [[driver_of $net] getInst]
    lassign [centre $pins] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 10 * $dbu} {
      $buffer setLocation $x $y
      foreach dummy $dummies {
        $dummy setLocation $x $y
      }
      incr moved
    }
  }
  estimate
  puts "leaf buffers moved to the centre of their sinks: $moved"

  # Late gates
  # A gate whose latest register arrives more than CLOCK_GATE_LATE after the
  # clock edge (placement estimate at SS) moves onto the net of the trunk's
  # second-level buffer nearest to it, two stages nearer the root than the
  # gate tap's tree. The loader's gate was the latest (381 ps against about
  # 300 ps for the mean), and it carries port registers, which must stay near
  # the mean.
  set late_limit $::env(CLOCK_GATE_LATE)
  # Gates named in CLOCK_GATES_EARLY move whatever their arrival, for registers
  # that launch into the free tree with time to spare on their own inputs.
  set early_gates [expr {[info exists ::env(CLOCK_GATES_EARLY)] ? $::env(CLOCK_GATES_EARLY) : {}}]
  set second_level {}
  foreach term [sinks_of [[[$block findInst clock_trunk] findITerm Y] getNet]] {
    if {[string match clkbuf* [[$term getInst] getName]]} { lappend second_level [$term getInst] }
  }
  set register_mux [$block findInst u_clkgen/u_clock_mux/u_mux]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    # A reg_clk gate stays on its own tree.
    set feed [driver_of [[$inst findITerm CLK] getNet]]
    while {$feed ne "NULL" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
      set feed [driver_of [[[$feed getInst] findITerm A] getNet]]
    }
    if {$feed ne "NULL" && [$feed getInst] eq $register_mux} continue
    set latest 0.0
    foreach pin [tree_registers [[$inst findITerm GCLK] getNet]] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest <= $late_limit && [$inst getName] ni $early_gates} continue
    lassign [$inst getLocation] gate_x gate_y
    set best NULL
    set nearest 1e18
    foreach buffer $second_level {
      lassign [$buffer getLocation] x y
      set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$length < $nearest} {
        set nearest $length
        set best $buffer
      }
    }
    if {$best eq "NULL"} {
      error "the trunk has no second-level buffer"
    }
    set feed [[$inst findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$best findITerm Y] getNet]
    puts [format "%s: latest register at %.1f ps, moved from %s to %s (%.1f um)" [$inst getName] $latest \
      [$feed getName] [[[$best findITerm Y] getNet] getName] [expr {double($nearest) / $dbu}]]
  }
  estimate
} else {
  global_route -start_incremental
}

# Splitting
# A net whose slowest sink is over the bound gets a copy of its driver, fed
# from the same net, for one of two groups of its sinks by location. Both
# buffers stand at the centre of their own sinks. A net waits while the net
# that feeds its driver is split in the same pass. Copies add no stage, so the
# insertion delay falls as the wires get shorter.
set split 0
set prefix [expr {$stage eq "global_route" ? "clock_split_route" : "clock_split"}]
# After global routing the copies have no routes until the end, so there is
# one pass.
set passes [expr {$stage eq "global_route" ? 1 : 8}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set over [dict create]
  foreach entry [clock_nets] {
    lassign $entry net splittable
    if {$splittable && [llength [sinks_of $net]] > 1 && [over_bound $net]} {
      dict set over [$net getName] $net
    }
  }
  set chosen {}
  dict for {name net} $over {
    set feed [[[[driver_of $net] getInst] findITerm A] getNet]
    if {![dict exists $over [$feed getName]]} { lappend chosen $net }
  }
  if {![llength $chosen]} break
  foreach net $chosen {
    set buffer [[driver_of $net] getInst]
    lassign [halves [sinks_of $net]] kept moved
    if {![llength $kept] || ![llength $moved]} continue
    set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_$split]
    set copy_net [odb::dbNet_create $block ${prefix}_${split}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach term $moved {
      $term disconnect
      $term connect $copy_net
    }
    lassign [centre $kept] x y
    $buffer setLocation $x $y
    lassign [centre $moved] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
  estimate
  puts "pass $pass: [llength $chosen] clock nets split"
}
puts "clock nets split: $split"
foreach entry [clock_nets] {
  set net [lindex $entry 0]
  if {[over_bound $net]} {
    puts [format "over the bound: %s, slowest sink %.1f ps" [$net getName] [worst_sink $net]]
  }
}

if {$stage eq "global_route"} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_clock_split.rpt
  check_placement -verbose
  write_db $build/global_route.odb
  exit
}

# Test-mode leg of the register clock mux
# In test mode the mux passes clk and bypasses the divider, so reg_clk reached
# its registers about 70 ps earlier than in function, and capture paths
# between the two trees took hold buffers. Delay buffers on the mux's clk
# input make up the divider's clock-to-output, one at a time while the test
# arrival stays short of the functional one by more than half a buffer.
set mux [$block findInst u_clkgen/u_clock_mux/u_mux]
proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock scene direction
      if {$scene eq "func_ss" && $direction eq $edge && $clock eq "reg_clk"} {
        set sum [expr {$sum + $seconds * 1e12}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no reg_clk register has a clock arrival"
  }
  return [expr {$sum / $count}]
}
sta::worst_slack -scene func_ss -max
set functional [register_arrival]
set_case_analysis 1 [get_ports test_mode]
sta::worst_slack -scene func_ss -max
set gap [expr {$functional - [register_arrival]}]
puts [format "test-mode leg: reg_clk mean arrival %.1f ps in function, %.1f ps in test mode" $functional [expr {$functional - $gap}]]
lassign [$mux getLocation] mux_x mux_y
for {set stage 0} {$stage < 8} {incr stage} {
  set leg [[$mux findITerm A1] getNet]
  insert_buffer -net [$leg getName] -load_pins [get_pins u_clkgen/u_clock_mux/u_mux/A1] \
    -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 1}]] \
    -buffer_name clock_test_leg_$stage -net_name clock_test_leg_${stage}_net
  estimate_parasitics -placement
  sta::worst_slack -scene func_ss -max
  set next [expr {$functional - [register_arrival]}]
  if {abs($next) >= abs($gap)} {
    set output [[$mux findITerm A1] getNet]
    set buffer [[driver_of $output] getInst]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $leg
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  set gap $next
  puts [format "test-mode leg, %d delay buffers: %.1f ps short of the functional arrival" [expr {$stage + 1}] $gap]
}
unset_case_analysis [get_ports test_mode]

detailed_placement
check_placement -verbose
write_db $build/clock_tree.odb
