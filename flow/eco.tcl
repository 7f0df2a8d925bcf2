# Timing ECO on the routed database, one mode a session
# Repair runs on extracted parasitics. The scan enable tree is free only in
# shift mode, so its slew is repaired in that session. Only the nets whose pins were added,
# resized or moved lose their wires, and the router then completes them.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
source flow/fill.tcl
set mode $::env(MODE)
read_db $::env(ECO_SOURCE)
load_mode $mode
set_parasitics
set_cell_limits
set_routing
set_thread_count $::env(ROUTE_THREADS)
extract_routed

set reports $build/reports/eco_$mode
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_before.txt

# Connections and placement before the edit
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 3
detailed_placement

# Nets to reroute
# A net is rerouted when its pins changed (a buffer added or removed, loads
# moved) or when one of its cells was moved or resized.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted wires removed"
# The incremental router ended congested after a few hundred changed nets, so
# congestion is allowed here and left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

place_fill
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

restore_cut_resistance
write_db $::env(ECO_TARGET)

# Timing after the edit
extract_routed
report_mode $mode
