# Scan replacement, stitching by location and the scan-enable tree
# Sourced after global placement; it works on the database alone.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock branches and gates
# Register-file flops run on reg_clk in func mode. A flop's branch and its clock
# gate are found by tracing its clock back through buffers and clock gates to
# the port or to the register clock mux. The gate is the first one met, and a
# flop with none is free.
set clock_muxes {}
set synchronizers {}
set channel [open $reports/hierarchy.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] path unit
  if {$unit eq "lahore_clock_mux"} { lappend clock_muxes $path/ }
  if {$unit in {lahore_sync lahore_reset_sync}} { lappend synchronizers $path/ }
}
close $channel

proc under {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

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
  return [list none $gate]
}

set clocking {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    dict set clocking [$inst getName] [clock_source $inst]
  }
}

# The divider drives the register clock mux and is clocked at the root, ahead
# of every tree (flow/cts.tcl), so it is a branch of its own.
foreach inst [$block getInsts] {
  if {![under [$inst getName] $clock_muxes]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set source [driver_of [$term getNet]]
    while {$source ne "NULL" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source ne "NULL" && [dict exists $clocking [$source getName]]} {
      dict set clocking [$source getName] {root ""}
    }
  }
}
set register_flops 0
dict for {name source} $clocking {
  if {[lindex $source 0] eq "reg_clk"} { incr register_flops }
}
if {$register_flops == 0} {
  error "no flop is clocked from the register clock mux"
}

# Scan flops
# DFFHQN and SDFH share size and Vt, and both drive QN only. odb swaps only
# masters with the same pins, so each flop is created again under its own name.
set scanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend scanned $inst
}
global_connect
set remaining {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASR} [[$inst getMaster] getName]]} {
    lappend remaining [$inst getName]
  }
}
if {[llength $remaining]} {
  error "[llength $remaining] flops have no scan twin, the first: [lrange $remaining 0 4]"
}

# A synchronizer's first stage must not end a chain, where it would also drive scan_out.
proc in_synchronizer {name} {
  global synchronizers
  return [under $name $synchronizers]
}

# Removes a cell that drives nothing, and then its drivers that drive nothing.
proc remove_unloaded {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$term isOutputSignal]} { return }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers { remove_unloaded $driver }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hilbert order
# The curve finishes each quadrant of the core before it enters the next, much
# as the clock tree builder splits its sinks, so consecutive flops share a
# subtree more often than along a serpentine. Hops within a branch took 200
# hold buffers in this order and 355 in 10 um serpentine bands.
proc hilbert_order {entries} {
  global block
  set core [$block getCoreArea]
  set size [expr {max([$core dx], [$core dy])}]
  set side 1024
  set keyed {}
  foreach entry $entries {
    set x [expr {min($side - 1, ([lindex $entry 1] - [$core xMin]) * $side / $size)}]
    set y [expr {min($side - 1, ([lindex $entry 2] - [$core yMin]) * $side / $size)}]
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
      set right [expr {($x & $step) > 0}]
      set up [expr {($y & $step) > 0}]
      incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$side - 1 - $x}]
          set y [expr {$side - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index [lindex $entry 0]]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

# Chain order
# A flop behind a clock gate is clocked up to 80 ps after a free flop of its
# branch (FF, after the tree), so a hop from a free flop into a gated one
# missed hold by that much. Each branch therefore takes its gate groups first,
# one group after another, and its free flops last, so that a hop leaves a
# group only for another gate or for the free flops.
set groups {}
foreach inst $scanned {
  lassign [dict get $clocking [$inst getName]] branch gate
  if {$branch eq "none"} { set branch clk }
  dict lappend groups [list $branch $gate] [list $inst {*}[centre $inst]]
}
set branch_order {}
foreach branch {clk reg_clk root} {
  set gated {}
  dict for {key entries} $groups {
    lassign $key group_branch gate
    if {$group_branch ne $branch || $gate eq ""} continue
    set x 0
    set y 0
    foreach entry $entries {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    lappend gated [list $key [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
  }
  set order {}
  foreach key [hilbert_order $gated] {
    lappend order {*}[hilbert_order [dict get $groups $key]]
  }
  if {[dict exists $groups [list $branch ""]]} {
    lappend order {*}[hilbert_order [dict get $groups [list $branch ""]]]
  }
  dict set branch_order $branch $order
}

# Lockup latches
# Across the branches a hop holds in one mode only. At FF the register file's
# gated flops are clocked about 65 ps after the free clk flops in func, through
# the divider, and up to 70 ps before the clk gates in shift, through the mux.
# Where a chain crosses, a DLLx1 on the launching flop's clock holds the bit
# until that clock falls, half a period later. It is no stage of the chain.
proc lockup {name launch net} {
  global block db
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_net]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# Chains of equal length
# Every chain starts on a clk flop: scan_in is timed against clk in func, and
# into a reg_clk flop it missed setup by 47 ps after its hold buffers. The
# register flops form the tails of the last chains, each after a lockup latch,
# and the divider sits at the end of the chain before them.
set chains $::env(SCAN_CHAINS)
set core_order [dict get $branch_order clk]
set register_order [dict get $branch_order reg_clk]
set root_order [dict get $branch_order root]
set total [expr {[llength $core_order] + [llength $register_order] + [llength $root_order]}]
if {$total != [llength $scanned]} {
  error "chain order holds $total of [llength $scanned] scan flops"
}
set tails [expr {[llength $register_order] / ($total / $chains) + 1}]
if {$tails >= $chains} {
  error "$tails register tails leave no chain for the divider"
}
set tail_start 0
set start 0
set latches 0
set hop_length 0
set scan_enable [[$block findBTerm scan_en] getNet]
set channel [open $build/scan_chains.txt w]
puts $channel "# chain position instance inversions"
puts $channel "# SDFH stores SI and drives QN, so a bit loaded at scan_in is inverted once per earlier stage."
puts $channel "# A lockup latch passes its bit on unchanged and is listed in a comment after the stage that drives it."
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set tail {}
  set tail_index [expr {$chain - ($chains - $tails)}]
  if {$tail_index >= 0} {
    set tail_length [expr {[llength $register_order] / $tails + ($tail_index < [llength $register_order] % $tails)}]
    set tail [lrange $register_order $tail_start [expr {$tail_start + $tail_length - 1}]]
    incr tail_start $tail_length
  } elseif {$tail_index == -1} {
    set tail $root_order
  }
  set head_length [expr {$length - [llength $tail]}]
  set members [concat [lrange $core_order $start [expr {$start + $head_length - 1}]] $tail]
  incr start $head_length

  # The divider is clocked at the root, 190 ps ahead of the mean clk arrival at
  # SS, so as the last stage it would make scan_out a port of an early register.
  # It goes one stage from the end, behind a lockup latch on its own clock.
  if {$tail_index == -1} {
    set members [concat [lrange $members 0 end-[expr {[llength $root_order] + 1}]] $root_order \
      [lindex $members end-[llength $root_order]]]
  }

  # The nearest earlier stage of the same branch takes the end from a synchronizer.
  if {[in_synchronizer [[lindex $members end] getName]]} {
    set branch [lindex [dict get $clocking [[lindex $members end] getName]] 0]
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {![in_synchronizer [$candidate getName]] && [lindex [dict get $clocking [$candidate getName]] 0] eq $branch} break
    }
    if {$index < 0} {
      error "chain $chain has no stage to end on in place of a synchronizer"
    }
    set members [concat [lreplace $members $index $index] [list $candidate]]
  }

  # scan_in drives the first stage
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set position 0
  set previous ""
  foreach inst $members {
    set branch [lindex [dict get $clocking [$inst getName]] 0]
    if {$previous ne ""} {
      lassign [centre $previous] from_x from_y
      lassign [centre $inst] to_x to_y
      incr hop_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    if {$previous ne "" && ([lsort [list $branch $previous_branch]] eq {clk reg_clk} || $previous_branch eq "root")} {
      set net [lockup scan_lockup_${chain}_$position $previous $net]
      puts $channel "# $chain lockup scan_lockup_${chain}_$position [$previous getName]"
      incr latches
    }
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    puts $channel "$chain $position [$inst getName] $position"
    incr position
    set previous $inst
    set previous_branch $branch
  }

  # The last stage drives scan_out through a buffer, in place of the RTL's constant.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set last [[lindex $members end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  puts $channel "$chain $position scan_out\[$chain\] $position"
}
close $channel
puts [format "scan: %d flops in %d chains, %d on reg_clk, %d lockup latches, %.0f um between stages" \
  $total $chains $register_flops $latches [expr {double($hop_length) / $dbu}]]

# Scan-enable tree
# Left to repair_design, scan_en became a daisy chain of BUFx24 whose leaves
# drove about 100 SE pins each. Those met 320 ps on estimated wires and
# reached 537 ps once routed, four times the estimate for a 100-pin net over
# 15 um. The tree is built here instead: a root at
# the pin, a trunk to each region of the core with a repeater every 60 um,
# then buffers that split their pins four ways (two ways below 48) until a
# BUFx8 leaf drives 24 at most. A BUFx4f leaf gave 149 ps at SS on estimated
# wires. Each buffer stands on the pin nearest to the centre of its pins, so
# that legalization moves it little. Nothing is dont_touch, so that repair can
# still size or split the tree.
set enable_loads {}
foreach term [$scan_enable getITerms] {
  if {[$term isInputSignal]} {
    lappend enable_loads [list $term {*}[centre [$term getInst]]]
  }
}
set leaf_size 24
set repeater_spacing [expr {60 * $dbu}]
set enable_cells [dict create]

proc nearest {entries x y} {
  set best [lindex $entries 0]
  set distance inf
  foreach entry $entries {
    set length [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $entry
    }
  }
  return [lrange $best 1 2]
}

proc middle {entries} {
  set x 0
  set y 0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [nearest $entries [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

proc enable_buffer {name size input x y} {
  global block db enable_cells
  set inst [odb::dbInst_create $block [$db findMaster BUF${size}_ASAP7_75t_R] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  dict incr enable_cells BUF$size
  return $output
}

proc halves {entries} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc grow {name input entries} {
  global leaf_size
  if {[llength $entries] <= $leaf_size} {
    set output [enable_buffer $name x8 $input {*}[middle $entries]]
    foreach entry $entries {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $output
    }
    return 1
  }
  set output [enable_buffer $name x6f $input {*}[middle $entries]]
  set parts [halves $entries]
  if {[llength $entries] > 2 * $leaf_size} {
    set parts [concat [halves [lindex $parts 0]] [halves [lindex $parts 1]]]
  }
  set depth 0
  set index 0
  foreach part $parts {
    set depth [expr {max($depth, [grow ${name}_$index $output $part])}]
    incr index
  }
  return [expr {$depth + 1}]
}

# Regions
# The core is cut into three columns and two rows. The macros leave each
# region one or two areas of cells, which the first splits inside it follow.
set core [$block getCoreArea]
set regions {}
foreach entry $enable_loads {
  lassign $entry term x y
  set column [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}]
  set row [expr {min(1, 2 * ($y - [$core yMin]) / [$core dy])}]
  dict lappend regions $row$column $entry
}

# Root at the pin and one trunk a region
set pin [$block findBTerm scan_en]
set pin_box [$pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [$core yMin]
set root_net [enable_buffer scan_enable_root x12f $scan_enable $root_x $root_y]
set depth 0
foreach key [lsort [dict keys $regions]] {
  set entries [dict get $regions $key]
  lassign [middle $entries] region_x region_y
  set input $root_net
  set rise [expr {abs($region_y - $root_y)}]
  set length [expr {$rise + abs($region_x - $root_x)}]
  for {set step 1} {$step * $repeater_spacing < $length} {incr step} {
    set along [expr {$step * $repeater_spacing}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($region_y > $root_y ? $along : -$along)}]
    } else {
      set x [expr {$root_x + ($region_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $region_y
    }
    set input [enable_buffer scan_enable_trunk_${key}_$step x6f $input {*}[nearest $enable_loads $x $y]]
  }
  set depth [expr {max($depth, $step + [grow scan_enable_region_$key $input $entries])}]
}
global_connect
set cells {}
dict for {cell count} $enable_cells { lappend cells "$count $cell" }
puts "scan enable: [llength $enable_loads] pins in [dict size $regions] regions, [join $cells {, }], $depth buffers deep at most"
