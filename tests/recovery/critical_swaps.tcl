# Swaps that put the worst func setup path of the closed database to RVT
read_db $::env(CRITICAL_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Setup endpoints at SS, worst first
set ends {}
set channel [open $::env(CRITICAL_BASELINE)]
while {[gets $channel line] >= 0} {
  lassign $line scene check pin slack names
  if {$scene eq "func_ss" && $check eq "setup"} { lappend ends [list $slack $pin $names] }
}
close $channel
if {![llength $ends]} {
  error "$::env(CRITICAL_BASELINE) holds no func_ss setup endpoint"
}

# Faster cells of the data path, from the endpoint back to the launching register
# The timer's names lack the escapes that odb keeps on brackets.
foreach end [lsort -real -index 0 $ends] {
  lassign $end slack endpoint names
  set swaps [dict create]
  foreach name [lrange $names 1 end] {
    set inst_name [string range $name 0 [string last / $name]-1]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] isSequential]} break
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} continue
    if {[$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} continue
    dict set swaps [$inst getName] ${base}_ASAP7_75t_R
  }
  if {[dict size $swaps]} break
}
if {![dict size $swaps]} {
  error "no setup path in the baseline has a cell faster than RVT"
}

set channel [open $::env(CRITICAL_SWAPS) w]
dict for {name master} $swaps { puts $channel [list $name $master] }
close $channel
set channel [open $::env(CRITICAL_SWAPS).endpoint w]
puts $channel $endpoint
close $channel
puts "[dict size $swaps] cells to RVT on the path to $endpoint, [format %.1f $slack] ps before"
