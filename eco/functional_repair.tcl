# Hold and slew repair of the functional ECO, one mode a session
source flow/platform.tcl
source flow/mode.tcl
set mode $::env(MODE)
read_db $::env(ECO_SOURCE)
load_mode $mode
set_parasitics
set_cell_limits
read_spef $::env(ECO_SOURCE).spef

set reports $build/reports/repair_$mode
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_before.txt

set block [ord::get_db_block]
remove_fillers
set open_nets [dict create]
set channel [open $::env(ECO_SOURCE).nets]
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set open_nets $name 1 }
}
close $channel

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
# Only the ECO's nets may take buffers, so no base cell is resized or moved.
# Setup is reported and not repaired, since every new path starts or ends
# at a register on reg_clk or in a scan hop.
set connections [dict create]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
  if {![dict exists $open_nets [$net getName]]} { lappend held_nets $net }
}
# A base cell that loads one of the ECO's nets stays free, since a buffer
# can go in front of it.
set free_cells [dict create]
dict for {name value} $open_nets {
  foreach term [[$block findNet $name] getITerms] {
    if {[$term isInputSignal]} { dict set free_cells [[$term getInst] getName] 1 }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} { lappend held_cells $inst }
}
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }

# Repair
set_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 12

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

# Placement of the new buffers, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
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

# Nets to route: those of the session before, and every net whose pins changed
set touched $open_nets
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set channel [open $::env(ECO_TARGET).cells w]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr added
  puts $channel [$inst getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
close $channel
set channel [open $::env(ECO_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "repair $mode: $added buffers added, [dict size $touched] nets to route"

report_mode $mode
write_db $::env(ECO_TARGET)
