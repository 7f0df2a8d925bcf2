# Fill and detailed routing
# Fill and decap cells go in ahead of the router, so it routes around them.
source flow/platform.tcl
source flow/mode.tcl
source flow/fill.tcl
read_db $build/global_route.odb
set_thread_count $::env(ROUTE_THREADS)
set_routing

place_fill

set reports $build/reports/route
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing by
# construction. It is run so that the report exists.
check_antennas -report_file $reports/antenna.txt

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
write_db $build/route.odb
puts "unrouted signal nets: $unrouted"
if {$unrouted} {
  file rename -force $build/route.odb $build/route_unfinished.odb
  error "$unrouted signal nets have no wires"
}
