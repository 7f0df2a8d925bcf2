# Size of a routed database and of a list of its nets, for the ECO's record
read_db $::env(SIZE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set listed [dict create]
if {[info exists ::env(SIZE_NETS)]} {
  set channel [open $::env(SIZE_NETS)]
  # compared without escapes, which the router's report leaves out
  foreach name [split [string trim [read $channel]] \n] {
    dict set listed [string map {\\ ""} $name] 1
  }
  close $channel
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
}
# Routed length of every signal net, from the router's own report, which
# leaves out nets with a single pin
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_nets [$net getName]
}
set nets [llength $signal_nets]
set lengths $::env(SIZE_REPORT).csv
report_wire_length -net $signal_nets -detailed_route -file $lengths
set length 0.0
set listed_length 0.0
set listed_found 0
set channel [open $lengths]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] tool name net_length pins
  if {![string is double -strict $net_length]} {
    close $channel
    error "line not read in $lengths: $line"
  }
  set length [expr {$length + $net_length}]
  if {[dict exists $listed [string map {\\ ""} $name]]} {
    set listed_length [expr {$listed_length + $net_length}]
    incr listed_found
  }
}
close $channel
set channel [open $::env(SIZE_REPORT) w]
puts $channel "database [file tail $::env(SIZE_DB)]"
puts $channel "cells without fill and taps $cells"
puts $channel "signal nets $nets"
puts $channel [format "signal wire %.1f um" $length]
if {[dict size $listed] > 0} {
  puts $channel "listed nets [dict size $listed], found $listed_found"
  puts $channel [format "listed wire %.1f um" $listed_length]
}
close $channel
