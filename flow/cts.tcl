# Clock tree
source flow/platform.tcl
read_db $build/place.odb
read_modes
set_parasitics
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Register clock source
# The divider, its output inverter and the mux are moved next to the clock pin,
# where the root side buffer will clock them.
set divider [$block findInst {u_clkgen/divider_q$_DFF_P_}]
set mux [$block findInst u_clkgen/u_clock_mux/u_mux]
if {$divider eq "NULL" || $mux eq "NULL"} {
  error "the register clock divider or mux is missing"
}
set divider_output NULL
foreach term [[[$mux findITerm B1] getNet] getITerms] {
  if {[$term isOutputSignal]} { set divider_output [$term getInst] }
}
# Both are sized up, because every reg_clk register waits on their delay.
set db [ord::get_db]
$divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
$divider_output swapMaster [$db findMaster INVx6_ASAP7_75t_L]
set offset 0
foreach inst [list $divider $divider_output $mux] {
  $inst setLocation [expr {$pin_x - 6 * $dbu + $offset}] [expr {$pin_y - 3 * $dbu}]
  incr offset [expr {[[$inst getMaster] getWidth] + $dbu / 2}]
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers they talk to. Their pins are taken off the clock now
# and hung on the nearest register leaf once the tree is built.
set sram_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}
if {[llength $sram_pins] != 8} {
  error "found [llength $sram_pins] SRAM clock pins, the design has 8"
}

# Tree
# Clock buffers are LVT. The tree is built without non-default rules, because
# repair after the tree stops on them (ODB-0445). Balancing the clock gates'
# branches added a chain of 13 BUFx12 ahead of the registers, so the tree is
# built without it and the gates are raised afterwards.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 60 -no_insertion_delay -apply_ndr none -repair_clock_nets

# Divider and mux at the root
# Both were sinks of the balanced tree. They move onto the port net behind a
# buffer of their own at the pin, ahead of the tree.
set clock_net [[$block findBTerm clk] getNet]
set root_side {}
foreach term [list [$divider findITerm CLK] [$mux findITerm A1]] {
  set net [$term getNet]
  $term disconnect
  $term connect $clock_net
  lappend root_side [[$term getInst] getName]/[[$term getMTerm] getName]
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} { incr loads }
  }
  if {$loads == 0} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match clkbuf* [[$other getInst] getName]]} {
        odb::dbInst_destroy [$other getInst]
      }
    }
  }
}
insert_buffer -net clk -load_pins [get_pins $root_side] \
  -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 4}]] \
  -buffer_name clock_root_side -net_name clock_root_side

# SRAMs on the register leaves
# A leaf qualifies when buffers alone lead back to the port, so no SRAM is
# clocked through a clock gate or from reg_clk.
proc from_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {![from_port $output]} continue
  set registers 0
  foreach term [$output getITerms] {
    if {[string match SDF* [[[$term getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers} {
    lappend leaves [list $output {*}[$inst getLocation]]
  }
}
set channel [open $reports/sram_clock.txt w]
foreach term $sram_pins {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $term connect $best
  puts $channel [format "%-20s %-28s %6.1f um" [[$term getInst] getName] [$best getName] [expr {double($nearest) / $dbu}]]
}
close $channel

# Clock gates higher in the tree
# The tree builder hangs every clock gate at the depth of the free registers,
# so gated registers came a whole subtree late. Each gate moves up its own
# branch by the difference in buffer stages, and leaves left without loads go.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc stages_above {net} {
  set stages 0
  while {![llength [$net getBTerms]]} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    incr stages
  }
  return $stages
}

proc stages_below {net} {
  set deepest 0
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
      set deepest [expr {max($deepest, 1 + [stages_below [[$inst findITerm Y] getNet]])}]
    }
  }
  return $deepest
}

set free_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} continue
  set top $net
  while {1} {
    set up [clock_driver $top]
    if {$up eq "NULL" || ![string match BUF* [[$up getMaster] getName]]} break
    set top [[$up findITerm A] getNet]
  }
  dict lappend free_stages [$top getName] [stages_above $net]
}
dict for {top values} $free_stages {
  set values [lsort -integer $values]
  dict set free_stages $top [lindex $values [expr {[llength $values] / 2}]]
}

set moved 0
set raised [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set top $net
  set above [stages_above $net]
  for {set step 0} {$step < $above} {incr step} { set top [[[clock_driver $top] findITerm A] getNet] }
  if {![dict exists $free_stages [$top getName]]} continue
  set below [stages_below [[$inst findITerm GCLK] getNet]]
  set excess [expr {$above + 1 + $below - [dict get $free_stages [$top getName]]}]
  set rise [expr {min($excess, $above - 1)}]
  if {$rise <= 0} continue
  set target $net
  for {set step 0} {$step < $rise} {incr step} { set target [[[clock_driver $target] findITerm A] getNet] }
  $clock_pin disconnect
  $clock_pin connect $target
  incr moved
  puts [format "%-52s stages %d+1+%d, up %d to %s" [$inst getName] $above $below $rise [$target getName]]
  if {$excess == $rise} {
    dict lappend raised [$target getName] [list [$inst getName]/CLK {*}[$inst getLocation]]
  }
}
puts "clock gates raised: $moved"

# Gate buffers
# Gates that reached their stage count get BUFx12 drivers of their own, one per
# quadrant around the gates' centre, so the free branches keep their load.
# Gates still late at the top of the branch stay on its net.
set group 0
dict for {net gates} $raised {
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates { set sum_x [expr {$sum_x + [lindex $gate 1]}]; set sum_y [expr {$sum_y + [lindex $gate 2]}] }
  set centre_x [expr {$sum_x / [llength $gates]}]
  set centre_y [expr {$sum_y / [llength $gates]}]
  set quadrants [dict create]
  foreach gate $gates {
    set key [expr {[llength $gates] > 8 ? 2 * ([lindex $gate 1] > $centre_x) + ([lindex $gate 2] > $centre_y) : 0}]
    dict lappend quadrants $key $gate
  }
  dict for {key members} $quadrants {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach gate $members {
      lappend pins [sta::find_pin [lindex $gate 0]]
      set sum_x [expr {$sum_x + [lindex $gate 1]}]
      set sum_y [expr {$sum_y + [lindex $gate 2]}]
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name clock_gate_driver_$group -net_name clock_gate_driver_$group
    incr group
  }
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}

detailed_placement
check_placement -verbose
write_db $build/clock_tree.odb
