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

# Placement before the edit
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 3
detailed_placement

# Nets to reroute
set touched [dict create]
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
# The incremental router reports congestion in a fresh session even for a few
# hundred nets, so it is allowed here and the detailed router resolves it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

place_fill
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

restore_cut_resistance
write_db $::env(ECO_TARGET)

# Timing after the edit
extract_routed
report_mode $mode
