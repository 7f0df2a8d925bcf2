# Hold buffers of the final database by the session that added them
set build $::env(BUILD)
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build/reports/hold_report.txt"}]
file delete $report
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc hold_names {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  if {[$database getChip] eq "NULL"} {
    error "$file holds no design"
  }
  set names {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
  }
  odb::dbDatabase_destroy $database
  return $names
}

# Session of each buffer
# A buffer is put down to the first database that holds its name, which stops
# the session when a name is dropped and later used again. Only clock_tree.odb
# may be missing or empty. Without it the attribution starts at cts_func.odb,
# and the buffers the tree already held count as cts func.
set sessions {
  clock_tree   "clock tree"     none
  cts_func     "cts func"       func
  cts          "cts shift"      shift
  global_route "global route"   func
  route        "detailed route" none
  eco_shift    "eco shift"      shift
  eco_func     "eco func"       func
  final        "final"          none
}
set session_of [dict create]
set dropped [dict create]
set read {}
set first_line ""
foreach {stage label mode} $sessions {
  set file $build/$stage.odb
  if {![file exists $file] || [file size $file] == 0} {
    set state [expr {[file exists $file] ? "empty" : "missing"}]
    if {$stage ne "clock_tree"} {
      error "$file is $state"
    }
    set first_line "$stage.odb is $state, so the attribution starts at cts_func.odb\
      and the buffers placed before the func repair count as cts func."
    continue
  }
  lappend read $stage
  set held [dict create]
  foreach name [hold_names $file] {
    if {[dict exists $dropped $name]} {
      error "$name is missing from [dict get $dropped $name].odb and back in $stage.odb, so its session is unknown"
    }
    dict set held $name 1
    if {![dict exists $session_of $name]} { dict set session_of $name $label }
  }
  foreach name [dict keys $session_of] {
    if {![dict exists $held $name] && ![dict exists $dropped $name]} { dict set dropped $name $stage }
  }
}
if {$first_line eq ""} {
  set first_line "The attribution starts at clock_tree.odb."
}

read_db $build/final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc is_sequential {master} {
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

# Loads through buffers and inverters: output ports and instance input terms
proc loads_of {output} {
  set found {}
  set pending [list $output]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending term]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![passes_through $inst]} {
        lappend found $load
      } elseif {![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend pending [output_of $inst]
      }
    }
  }
  return $found
}

# Chain pins
# A latch is a lockup latch when its output reaches a scan input. Every scan
# input and lockup latch must be fed through buffers and inverters alone from a
# register, a latch or a port. Otherwise a load on a logic gate could lead into
# a chain, and counting it as capture would be wrong.
proc feeds_chain {inst} {
  foreach load [loads_of [output_of $inst]] {
    if {[string match *dbBTerm* $load]} {
      if {[string match scan_out* [$load getName]]} { return 1 }
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

set lockup [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sequential $master]} continue
  if {[is_latch $inst]} {
    if {![feeds_chain $inst]} continue
    dict set lockup $inst 1
    set pin D
  } elseif {[$master findMTerm SI] ne "NULL"} {
    set pin SI
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} {
      error "[$inst getName]/$pin has no driver"
    }
    set source [$driver getInst]
    if {![passes_through $source]} break
    set net [[$source findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  if {![llength [$net getBTerms]] && ![is_sequential [$source getMaster]]} {
    error "[$inst getName]/$pin is fed through logic ([$source getName]), so the chain pins can't be told apart"
  }
}

# Use of each load pin
proc load_use {load} {
  global lockup
  if {[string match *dbBTerm* $load]} {
    return [expr {[string match scan_out* [$load getName]] ? "shift" : "capture"}]
  }
  set inst [$load getInst]
  set master [$inst getMaster]
  set pin [[$load getMTerm] getName]
  if {[$master isBlock]} {
    if {[[$load getMTerm] getSigType] ne "CLOCK"} { return capture }
  } elseif {![is_sequential $master]} {
    return capture
  } elseif {[dict exists $lockup $inst]} {
    if {$pin eq "D"} { return shift }
  } else {
    switch $pin {
      SI { return shift }
      D - ENA - RESETN - SETN { return capture }
    }
  }
  error "no use known for load [$inst getName]/$pin ([$master getName])"
}

# Census
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold\d+$} $name]} continue
  set session [dict get $session_of $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set use -
  if {$session in {"cts shift" "eco shift"}} {
    set uses [lsort -unique [lmap load [loads_of [output_of $inst]] {load_use $load}]]
    switch $uses {
      shift { set use shift }
      capture { set use capture }
      {capture shift} { set use shared }
      default { error "$name drives no loads" }
    }
  }
  lappend rows [list $name $session $use $area]
}

proc tally {rows column value} {
  set count 0
  set area 0.0
  foreach row $rows {
    if {[lindex $row $column] in $value} {
      incr count
      set area [expr {$area + [lindex $row 3]}]
    }
  }
  return [list $count $area]
}

set channel [open $report w]
puts $channel $first_line
puts $channel ""
puts $channel "final.odb in $build: [llength $rows] hold buffers"
puts $channel ""
puts $channel [format "%-16s %-18s %8s %10s %7s %8s %7s" session "first held in" buffers "area um2" shift capture shared]
foreach {stage label mode} $sessions {
  if {$stage ni $read} continue
  lassign [tally $rows 1 [list $label]] count area
  set split [list - - -]
  if {$mode eq "shift"} {
    set split {}
    foreach use {shift capture shared} {
      lappend split [lindex [tally [lsearch -all -inline -exact -index 1 $rows $label] 2 $use] 0]
    }
  }
  puts $channel [format "%-16s %-18s %8d %10.2f %7s %8s %7s" $label $stage.odb $count $area {*}$split]
}
set area [expr [join [concat 0 [lmap row $rows {lindex $row 3}]] +]]
puts $channel [format "%-16s %-18s %8d %10.2f" total "" [llength $rows] $area]
puts $channel ""
puts $channel [format "%-26s %8s %10s" mode buffers "area um2"]
foreach {label column value} {
  "func"    1 {"cts func" "global route" "eco func"}
  "shift"   2 shift
  "capture" 2 capture
  "shared"  2 shared
} {
  lassign [tally $rows $column $value] count area
  puts $channel [format "%-26s %8d %10.2f" $label $count $area]
}
close $channel
puts [exec cat $report]
