# Routing after the ECO
# Every signal wire is routed again from new global routes. Keeping the wires
# of untouched nets left the detailed router with about two million markers
# in its first pass, and it stopped with a segmentation fault.
source flow/platform.tcl
source flow/mode.tcl
source flow/fill.tcl
read_db $::env(ECO_SOURCE)
set_thread_count $::env(ROUTE_THREADS)
set_routing
place_fill

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set reports $build/reports/eco_route
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
write_db $::env(ECO_TARGET)
puts "unrouted signal nets: $unrouted"
if {$unrouted} {
  file rename -force $::env(ECO_TARGET) $build/eco_unfinished.odb
  error "$unrouted signal nets have no wires"
}
