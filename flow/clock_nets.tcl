# Clock nets of a database by class, for the layout picture
source flow/platform.tcl
source flow/mode.tcl
set list_file $::env(CLOCK_NETS)
file delete $list_file
read_db $::env(CLOCK_NETS_DB)
load_mode func
set block [ord::get_db_block]

proc sta_pin {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

# Walk from the clock port
# A load pin of a clock net is a register or SRAM clock pin, a clock gate's
# CLK, the input of a cell that passes the clock on (STA finds a clock on its
# output), or a dummy load with its output left open. Anything else is a clock
# used as data, which the picture has no class for, so it stops the script.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "no port clk"
}
set queue [list [list [$port getNet] upper]]
set tree [dict create]
set register_pins 0
set gate_pins 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net side
  set name [$net getName]
  if {[dict exists $tree $name]} continue
  set registers 0
  set gates 0
  set stages {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} { set output $candidate }
    }
    if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
      incr gates
      lappend stages [[$inst findITerm GCLK] getNet]
      lappend queue [list [[$inst findITerm GCLK] getNet] gated]
    } elseif {[get_property [sta_pin $term] is_register_clock]} {
      incr registers
    } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    } elseif {[sta::is_clock [sta_pin $output]]} {
      lappend stages [$output getNet]
      lappend queue [list [$output getNet] $side]
    } else {
      error "clock net $name reaches [$inst getName] ($master) as data"
    }
  }
  incr register_pins $registers
  incr gate_pins $gates
  dict set tree $name [list $side $registers $gates $stages]
}

# Every clocked register and gate is reached
set clocked 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[sta::is_clock $pin]} { incr clocked }
}
set all_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr all_gates }
}
if {$register_pins != $clocked || $gate_pins != $all_gates} {
  error "the walk from clk reached $register_pins of $clocked clocked register pins and $gate_pins of $all_gates clock gates"
}

# Classes
# A leaf drives register or SRAM clock pins, directly or through a chain of
# single delay buffers (flow/port_clock.tcl). A net that drives a clock gate or
# a branch of the tree lies above the leaves, and is gated when an ICG lies
# between it and the port and upper otherwise.
proc is_leaf {name} {
  global tree leaves
  if {![dict exists $leaves $name]} {
    lassign [dict get $tree $name] side registers gates stages
    set leaf [expr {$gates == 0 && ($registers > 0 || [llength $stages] == 1)}]
    foreach stage $stages {
      if {![is_leaf [$stage getName]]} { set leaf 0 }
    }
    dict set leaves $name $leaf
  }
  return [dict get $leaves $name]
}

set leaves [dict create]
set lines {}
set counts [dict create upper 0 gated 0 leaf 0]
dict for {name entry} $tree {
  set class [expr {[is_leaf $name] ? "leaf" : [lindex $entry 0]}]
  dict incr counts $class
  lappend lines "$class $name"
}
set channel [open $list_file w]
puts $channel "# [file tail $::env(CLOCK_NETS_DB)], [dict get $counts upper] upper, [dict get $counts gated] gated, [dict get $counts leaf] leaf nets, $register_pins register and SRAM clock pins, $gate_pins clock gates"
puts $channel [join $lines \n]
close $channel
puts "clock nets: $counts"
