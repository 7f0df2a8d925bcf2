# Hold buffers by the path they sit on, with the func setup slack through them
# HOLD_CENSUS_DB names the database (cts.odb of the build by default). The
# repair names its hold buffers hold<N>, with the module's path in front when
# it buffers a pin inside one. Its log counts fewer than it leaves, so the
# buffers are counted by name, and each is put down to the stage whose
# database first holds it (place.odb, cts_func.odb, else the last). The
# session fails when a buffer added after the func repair sits on a path with
# less func setup slack at SS than HOLD_CENSUS_MARGIN.
source flow/platform.tcl
source flow/mode.tcl
set database [expr {[info exists ::env(HOLD_CENSUS_DB)] ? $::env(HOLD_CENSUS_DB) : "$build/cts.odb"}]
set margin [expr {[info exists ::env(HOLD_CENSUS_MARGIN)] ? $::env(HOLD_CENSUS_MARGIN) : 50}]
set folder [file dirname $database]

# Stage of each buffer
proc hold_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}
set stage_of [dict create]
foreach {stage file} [list place $folder/place.odb func $folder/cts_func.odb] {
  if {![file exists $file] || [file normalize $file] eq [file normalize $database]} continue
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $file
  foreach name [hold_buffers [[$earlier getChip] getBlock]] {
    if {![dict exists $stage_of $name]} { dict set stage_of $name $stage }
  }
  odb::dbDatabase_destroy $earlier
}

read_db $database
set block [ord::get_db_block]
if {[$block findInst clock_trunk] eq "NULL"} {
  error "$database has no clock tree"
}

# Func timing
# Both corners are loaded, as in the flow, because the port budgets' reference
# register is chosen over every corner. Setup binds at SS.
load_mode func
set_parasitics
estimate_parasitics -placement

# Clock branches
set clock_muxes {}
set channel [open $build/reports/hierarchy.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] path unit
  if {$unit eq "lahore_clock_mux"} { lappend clock_muxes $path/ }
}
close $channel

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc clock_branch {inst} {
  global clock_muxes
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return none }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return clk }
    set term [driver $net]
    if {$term eq "NULL"} { return none }
    set source [$term getInst]
    set name [string map {\\ ""} [$source getName]]
    foreach prefix $clock_muxes {
      if {[string first $prefix $name] == 0} { return reg_clk }
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Source through buffers: a port name or an instance output term
proc source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set term [driver $net]
    if {$term eq "NULL"} { return none }
    set inst [$term getInst]
    if {![passes_through $inst]} { return $term }
  }
  return none
}

# Loads through buffers: port names and instance input terms
proc loads_of {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    foreach port [$net getBTerms] { lappend found [$port getName] }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[passes_through [$term getInst]]} {
        lappend pending [$term getInst]
      } else {
        lappend found $term
      }
    }
  }
  return $found
}

proc term_name {term} {
  if {[string match _* $term] || [string match *dbITerm* $term]} {
    return [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return $term
}

proc classify {source loads} {
  set ports {}
  set pins {}
  foreach load $loads {
    if {[string match *dbITerm* $load]} { lappend pins $load } else { lappend ports $load }
  }
  if {[string match scan_in* $source]} { return "chain start (scan_in)" }
  foreach port $ports {
    if {[string match scan_out* $port]} { return "chain end (scan_out)" }
  }
  if {![string match *dbITerm* $source]} {
    if {$source eq "scan_en"} { return "scan enable" }
    return "functional input port"
  }
  set kinds {}
  foreach pin $pins {
    set master [[$pin getInst] getMaster]
    set name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds macro
    } elseif {$name eq "SI" || [string match DLL* [$master getName]]} {
      lappend kinds scan
    } elseif {$name eq "SE"} {
      lappend kinds enable
    } else {
      lappend kinds logic
    }
  }
  if {[llength $ports]} { return "functional output port" }
  if {"logic" in $kinds} { return "functional register paths" }
  if {"macro" in $kinds} { return "functional macro inputs" }
  if {"enable" in $kinds} { return "scan enable" }
  set launch [clock_branch [$source getInst]]
  foreach pin $pins {
    if {[clock_branch [$pin getInst]] ne $launch} { return "chain hop across branches" }
  }
  return "chain hop within a branch"
}

# Census
set classes {
  "chain hop across branches" "chain hop within a branch" "chain start (scan_in)" "chain end (scan_out)"
  "scan enable" "functional input port" "functional output port" "functional register paths" "functional macro inputs"
}
set rows {}
foreach name [hold_buffers $block] {
  set inst [$block findInst $name]
  set source [source_of $inst]
  set loads [loads_of $inst]
  set class [classify $source $loads]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "shift"}]
  set slack [get_property [sta::find_pin $name/Y] slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} { set slack inf }
  set first [expr {[llength $loads] ? [term_name [lindex $loads 0]] : "none"}]
  lappend rows [list $name [[$inst getMaster] getName] $stage $class [term_name $source] $first $slack]
}

set channel [open $reports/hold_census.tsv w]
puts $channel [join {buffer cell stage class source first_load func_ss_setup_slack_ps} \t]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $channel [join $row \t]
}
close $channel

set report $reports/hold_census.txt
set channel [open $report w]
puts $channel "[file tail $database]: [llength $rows] hold buffers, func setup at SS through them"
puts $channel [format "func setup at SS over the design: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -scene func_ss -max] [sta::total_negative_slack -scene func_ss -max]]
puts $channel ""
puts $channel [format "%-28s %7s %6s %6s %6s %12s %10s" class buffers place func shift "worst ps" "< $margin ps"]
set critical {}
foreach class $classes {
  set count 0
  set stages [dict create place 0 func 0 shift 0]
  set worst inf
  set tight 0
  foreach row $rows {
    lassign $row name cell stage row_class source first slack
    if {$row_class ne $class} continue
    incr count
    dict incr stages $stage
    if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} { set worst $slack }
    if {$slack ne "inf" && $slack < $margin} {
      incr tight
      if {$stage ne "func" && $stage ne "place"} { lappend critical $row }
    }
  }
  set shown [expr {$worst eq "inf" ? "-" : [format %.1f $worst]}]
  puts $channel [format "%-28s %7d %6d %6d %6d %12s %10d" $class $count \
    [dict get $stages place] [dict get $stages func] [dict get $stages shift] $shown $tight]
}
puts $channel ""
puts $channel "Buffers added after the func repair on paths under $margin ps"
foreach row [lsort -real -index 6 $critical] {
  lassign $row name cell stage class source first slack
  puts $channel [format "  %-12s %-28s %8.1f  %s -> %s" $name $class $slack $source $first]
}
close $channel
puts [exec cat $report]
if {[llength $critical]} {
  error "[llength $critical] hold buffers of the shift repair sit on func paths under $margin ps"
}
