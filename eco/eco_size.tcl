# Size of a routed database and of a list of its nets, for the ECO's record
read_db $::env(SIZE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set listed [dict create]
if {[info exists ::env(SIZE_NETS)]} {
  set channel [open $::env(SIZE_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set listed $name 1
  }
  close $channel
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
}
set nets 0
set length 0
set listed_length 0
set listed_found 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  set net_length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  incr length $net_length
  if {[dict exists $listed [$net getName]]} {
    incr listed_length $net_length
    incr listed_found
  }
}
set channel [open $::env(SIZE_REPORT) w]
puts $channel "database [file tail $::env(SIZE_DB)]"
puts $channel "cells without fill and taps $cells"
puts $channel "signal nets $nets"
puts $channel [format "signal wire %.1f um" [expr {double($length) / $units}]]
if {[dict size $listed] > 0} {
  puts $channel "listed nets [dict size $listed], found $listed_found"
  puts $channel [format "listed wire %.1f um" [expr {double($listed_length) / $units}]]
}
close $channel
