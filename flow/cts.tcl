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
# repair after the tree stops on them (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets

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
  -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 4}]] \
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

detailed_placement
check_placement -verbose
write_db $build/clock_tree.odb
