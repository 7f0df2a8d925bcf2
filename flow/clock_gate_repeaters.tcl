# Clock gates behind a long-wire repeater, onto the trunk's second level
# The far-gate rule of flow/cts.tcl weighs a gate's distance to its driver
# alone. When that driver is a repeater of the tree builder's long-wire
# repair (wire*), the clock has already run from the gate tap's buffer to the
# repeater. On release 1.2's outline the gate tap's second-level buffer stood
# at the east of the core and its repeater at the centre, so the loader's
# head and skid gates and a lane gate at the west edge were reached over
# about 140 um of wire and two stages, and their registers came 372 to 375 ps
# after the pin at SS against the 350 ps limit (release 1.3, run 034). Here a
# gate driven by a repeater counts the wire back through every repeater to
# the first tree buffer, and moves onto the nearest of the trunk's
# second-level buffers when that is more than 20 um nearer, as in the
# far-gate rule. A repeater left without loads goes.
source flow/platform.tcl
read_db $build/clock_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set trunk [$block findInst clock_trunk]
if {$trunk eq "NULL"} {
  error "the clock tree has no trunk buffer clock_trunk"
}
set second_level {}
foreach term [[[$trunk findITerm Y] getNet] getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match clkbuf* [$inst getName]]} { lappend second_level $inst }
}
if {![llength $second_level]} {
  error "the trunk drives no second-level buffer"
}

proc separation {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

set moved 0
set repeaters {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match wire* [$driver getName]]} continue
  # Wire back to the first buffer that is not a repeater
  set current [separation $inst $driver]
  set path [$driver getName]
  while {[string match wire* [$driver getName]]} {
    if {[$driver getName] ni $repeaters} { lappend repeaters [$driver getName] }
    set upstream [driver_of [[$driver findITerm A] getNet]]
    if {$upstream eq "NULL"} {
      error "repeater [$driver getName] has no driver"
    }
    incr current [separation $driver $upstream]
    set driver $upstream
    lappend path [$driver getName]
  }
  set best NULL
  set nearest 1e12
  foreach buffer $second_level {
    set length [separation $inst $buffer]
    if {$length < $nearest} {
      set nearest $length
      set best $buffer
    }
  }
  if {$nearest + 20 * $dbu < $current} {
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "%-40s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [join $path " <- "] \
      [expr {double($current) / $dbu}] [$best getName] [expr {double($nearest) / $dbu}]]
  } else {
    puts [format "%-40s stays behind %s (%.0f um; nearest second level %s, %.0f um)" [$inst getName] \
      [join $path " <- "] [expr {double($current) / $dbu}] [$best getName] [expr {double($nearest) / $dbu}]]
  }
}
puts "gates moved from behind repeaters: $moved"

# Repeaters without loads
# Only the repeaters met on the way back from a gate are looked at, nearest
# first, so a chain goes from its end.
foreach name $repeaters {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  puts "repeater $name removed"
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}

write_db $build/clock_tree.odb
