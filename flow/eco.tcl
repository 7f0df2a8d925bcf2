# Timing ECO on the routed database, one mode a session
# The shift session goes first and the func session follows on its result.
# Both read the SPEF of their source database (flow/spef.tcl), so nets that the
# shift session changed have no wires in the func session. Cells that the repair leaves alone are locked
# around detailed placement, and only the nets whose pins changed or moved are
# listed for routing again (flow/eco_route.tcl). The margins cover that
# routing.
source flow/platform.tcl
source flow/mode.tcl
set mode $::env(MODE)
read_db $::env(ECO_SOURCE)
load_mode $mode
set_parasitics
set_cell_limits
read_spef $::env(ECO_SOURCE).spef

set reports $build/reports/eco_$mode
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_before.txt

# Cells and connections before the edit
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}

# Repair
remove_fillers
set_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 12

# Placement of new and resized cells
# Every cell that the repair left as it was is locked, so that legalization
# moves only new and resized cells, and is placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

# Nets to route again
# A net is listed when its pins changed (a buffer added or removed, loads
# moved) or when one of its cells was moved or resized. The list of the
# session before is carried on.
set touched [dict create]
if {[file exists $::env(ECO_SOURCE).nets]} {
  set channel [open $::env(ECO_SOURCE).nets]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set touched $name 1 }
  }
  close $channel
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
proc add_nets {inst} {
  global touched
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  lappend changed $inst
  add_nets $inst
}

# Neighbours of changed cells
# A routed pin beside a new cell can lose its access point, and the router
# then stops (DRT-1231) on a net that was not touched. Every cell in the same
# row within NEIGHBOUR of a changed cell has its nets routed again too.
set neighbour [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[$box yMin]" $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $neighbour}]
  set x1 [expr {[$box xMax] + $neighbour}]
  for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
    if {![dict exists $bins "$column,[$box yMin]"]} continue
    foreach other [dict get $bins "$column,[$box yMin]"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || $other eq $inst} continue
      add_nets $other
      incr neighbours
    }
  }
}
set moved [llength $changed]

set channel [open $::env(ECO_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "ECO $mode: $moved cells new, moved or resized, $neighbours beside them, [dict size $touched] nets to route again"

report_mode $mode
write_db $::env(ECO_TARGET)
