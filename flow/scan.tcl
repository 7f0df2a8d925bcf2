# Scan replacement and stitching by location
# Sourced after global placement; it works on the database alone.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock branches
# Register-file flops run on reg_clk in func mode. They form the tail of the
# last chains, so a chain crosses between the two clock branches at most once.
# A flop's branch is found by tracing its clock back through buffers and clock
# gates to the port or to the register clock mux.
set clock_muxes {}
set synchronizers {}
set channel [open $reports/hierarchy.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] path unit
  if {$unit eq "lahore_clock_mux"} { lappend clock_muxes $path/ }
  if {$unit in {lahore_sync lahore_reset_sync}} { lappend synchronizers $path/ }
}
close $channel

proc under {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

proc clock_branch {inst} {
  global clock_muxes
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return clk }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { return none }
    if {[under [$driver getName] $clock_muxes]} { return reg_clk }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

set register_domain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && [clock_branch $inst] eq "reg_clk"} {
    dict set register_domain [$inst getName] 1
  }
}
if {[dict size $register_domain] == 0} {
  error "no flop is clocked from the register clock mux"
}

# Scan flops
# DFFHQN and SDFH share size and Vt, and both drive QN only. odb swaps only
# masters with the same pins, so each flop is created again under its own name.
set scanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend scanned $inst
}
global_connect
set remaining {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASR} [[$inst getMaster] getName]]} {
    lappend remaining [$inst getName]
  }
}
if {[llength $remaining]} {
  error "[llength $remaining] flops have no scan twin, the first: [lrange $remaining 0 4]"
}

# A synchronizer's first stage must not end a chain, where it would also drive scan_out.
proc in_synchronizer {name} {
  global synchronizers
  return [under $name $synchronizers]
}

# Removes a cell that drives nothing, and then its drivers that drive nothing.
proc remove_unloaded {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$term isOutputSignal]} { return }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers { remove_unloaded $driver }
    }
  }
}

# Segments
set core_flops {}
set register_flops {}
foreach inst $scanned {
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $register_domain [$inst getName]]} {
    lappend register_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Serpentine order in 10 um bands from south to north
proc serpentine {entries} {
  global dbu
  set band [expr {10 * $dbu}]
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  foreach key [lsort -integer [dict keys $bands]] {
    set direction [expr {$key % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $bands $key]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}
set order [concat [serpentine $core_flops] [serpentine $register_flops]]

# Chains of equal length
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set scan_enable [[$block findBTerm scan_en] getNet]
set start 0
set channel [open $build/scan_chains.txt w]
puts $channel "# chain position instance inversions"
puts $channel "# SDFH stores SI and drives QN, so a bit loaded at scan_in is inverted once per earlier stage."
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  for {set turn 0} {[in_synchronizer [[lindex $members end] getName]]} {incr turn} {
    if {$turn == $length} {
      error "chain $chain holds only synchronizer stages"
    }
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  # scan_in drives the first stage
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    puts $channel "$chain $position [$inst getName] $position"
    incr position
  }

  # The last stage drives scan_out through a buffer, in place of the RTL's constant.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set last [[lindex $members end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  puts $channel "$chain $position scan_out\[$chain\] $position"
}
close $channel
puts "scan: $total flops in $chains chains, [llength $register_flops] on reg_clk"
