# Routing after the ECO
# Only the listed nets lose their wires, and the router keeps every other
# wire. The nets of pins named in ECO_EXTRA_PINS, which the router found
# without access (DRT-1231) at an earlier attempt, are routed again too. With
# ECO_ROUTE_ALL at 1, every signal wire goes and the global routes stay.
source flow/platform.tcl
source flow/mode.tcl
source flow/fill.tcl
read_db $::env(ECO_SOURCE)
set_thread_count $::env(ROUTE_THREADS)
set_routing

set block [ord::get_db_block]
set listed [dict create]
set blocked {}
set channel [open $::env(ECO_SOURCE).nets]
foreach name [split [string trim [read $channel]] \n] {
  dict set listed $name 1
}
close $channel
if {[file exists $::env(ECO_EXTRA_PINS)]} {
  set channel [open $::env(ECO_EXTRA_PINS)]
  foreach pin [split [string trim [read $channel]] \n] {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} { error "ECO_EXTRA_PINS names $pin, which is not in the design" }
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    dict set listed [$net getName] 1
    lappend blocked $inst
  }
  close $channel
}

# Neighbours of a pin without access
# Every cell in the same row within 2 um of such a pin's cell has its nets
# routed again too. The second pin without access was a row below the first
# at the same x in runs 019 and 023, so with ECO_ACCESS_ROWS at N the N rows
# above and below count as well.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set rows [expr {[info exists ::env(ECO_ACCESS_ROWS)] && $::env(ECO_ACCESS_ROWS) ne "" ? $::env(ECO_ACCESS_ROWS) : 0}]
foreach inst $blocked {
  set box [$inst getBBox]
  set band [expr {$rows * [$box getDY]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {abs([$other_box yMin] - [$box yMin]) > $band || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set listed [$net getName] 1 }
    }
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {!$::env(ECO_ROUTE_ALL) && ![dict exists $listed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO route: [dict size $listed] nets listed, $removed wires removed"

place_fill

set reports $build/reports/eco_route
file mkdir $reports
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
