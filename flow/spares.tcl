# Spare cells, sourced after global placement and ahead of scan stitching
# Clusters stand on a grid over the standard-cell area, each at the free point
# nearest to the middle of its grid cell. Gates and tie cells are dont_touch
# (hold_spares), so that no repair sizes, buffers or removes them. The flops
# stay free of it, since the tree builder stops on a dont_touch sink
# (ODB-0370), and scan.tcl swaps and stitches them with every other flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Mix of a cluster
# ASAP7 has no 2:1 mux cell, so AO22 and AOI22 serve as the true and the
# inverting mux, with an inverter on the select.
set spare_gates {
  INVx2 3 BUFx2 2 BUFx4 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 AND2x2 1 OR2x2 1 AND3x1 1 NOR3x1 1
  XOR2x1 1 XNOR2x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 AOI22x1 1
}
set spare_vt L
set clk_flops 2
set register_flops 2
set register_clusters 4
# Grid of clusters, 5 x 4 on release 1.3's core (cells of 39.0 x 37.5 um).
# SPARE_GRID gives another, as the four-column core's 6 x 5, where the 5 x 4
# grid left the spares at 0.98% of the cells (run 028).
lassign [expr {[info exists ::env(SPARE_GRID)] ? $::env(SPARE_GRID) : {5 4}}] grid_columns grid_rows
set pitch_x [expr {[$core dx] / $grid_columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]
set reach_limit 30.0

proc spare_master {name} {
  global db spare_vt
  set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} { error "no master ${name}_ASAP7_75t_$spare_vt" }
  return $master
}

# Free points
# A point on a 2 um grid is free when it lies in the core and outside every
# macro and its halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set step [expr {2 * $dbu}]
set free {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    if {!$inside} { lappend free [list $x $y] }
  }
}

# Cluster sites
set sites {}
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set cell_x0 [expr {[$core xMin] + $column * $pitch_x}]
    set cell_y0 [expr {[$core yMin] + $row * $pitch_y}]
    set points {}
    foreach point $free {
      lassign $point x y
      if {$x >= $cell_x0 && $x < $cell_x0 + $pitch_x && $y >= $cell_y0 && $y < $cell_y0 + $pitch_y} {
        lappend points $point
      }
    }
    if {![llength $points]} continue
    set middle_x [expr {$cell_x0 + $pitch_x / 2}]
    set middle_y [expr {$cell_y0 + $pitch_y / 2}]
    set best ""
    set distance inf
    foreach point $points {
      set length [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}]
      if {$length < $distance} { set distance $length; set best $point }
    }
    lappend sites [list x${column}y$row {*}$best]
  }
}

# Reach
# Where a free point lies farther than the target from every cluster, the
# farthest such point gets a cluster of its own. The target leaves 3 um for
# legalization.
set reach_target [expr {27.0 * $dbu}]
set added 0
while 1 {
  set reach 0
  set farthest ""
  foreach point $free {
    set nearest inf
    foreach site $sites {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $site 1], [lindex $point 1] - [lindex $site 2]))}]
    }
    if {$nearest > $reach} { set reach $nearest; set farthest $point }
  }
  if {$reach <= $reach_target} break
  lappend sites [list a$added {*}$farthest]
  incr added
}
set reach [expr {$reach / $dbu}]
if {$reach > $reach_limit} {
  error [format "a free point lies %.1f um from the nearest spare cluster, over %.0f um" $reach $reach_limit]
}

# Clocks
# Spare flops hang on the clk port's net or on the register clock mux's
# output, ahead of the tree, so that the tree builder clocks them as free sinks.
set clk_net [[$block findBTerm clk] getNet]
set mux [$block findInst u_clkgen/u_clock_mux/u_mux]
if {$mux eq "NULL"} { error "no register clock mux u_clkgen/u_clock_mux/u_mux" }
set reg_clk_net [[$mux findITerm Y] getNet]

# The register file's clusters are those nearest the mean of its flops.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string first u_regs/ [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} { error "no register-file flop under u_regs" }
set register_x [expr {$sum_x / $count}]
set register_y [expr {$sum_y / $count}]
set ranked {}
foreach site $sites {
  lappend ranked [list [lindex $site 0] [expr {hypot([lindex $site 1] - $register_x, [lindex $site 2] - $register_y)}]]
}
set register_sites {}
foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$register_clusters - 1}]] {
  lappend register_sites [lindex $entry 0]
}

# Cells
proc spare_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set counts [dict create]
set total 0
set tie_nets {}
set held {}
foreach site $sites {
  lassign $site cluster x y
  set prefix spare_$cluster
  set tie_low [spare_cell [spare_master TIELOx1] ${prefix}_tielo $x $y]
  set tie_high [spare_cell [spare_master TIEHIx1] ${prefix}_tiehi $x $y]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  lappend held $tie_low $tie_high
  lappend tie_nets $low_net $high_net
  incr total 2

  foreach {kind number} $spare_gates {
    set master [spare_master $kind]
    for {set index 0} {$index < $number} {incr index} {
      set inst [spare_cell $master ${prefix}_[string tolower $kind]_$index $x $y]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low_net }
      }
      lappend held $inst
      dict incr counts $kind
      incr total
    }
  }

  set flops [list clk $clk_flops $clk_net]
  if {$cluster in $register_sites} {
    lappend flops reg_clk $register_flops $reg_clk_net
  }
  foreach {clock number net} $flops {
    for {set index 0} {$index < $number} {incr index} {
      set inst [spare_cell [spare_master DFFHQNx1] ${prefix}_${clock}_$index $x $y]
      [$inst findITerm D] connect $low_net
      [$inst findITerm CLK] connect $net
      dict incr counts "DFFHQNx1 $clock"
      incr total
    }
  }
}
global_connect

# Gates, ties and tie nets become dont_touch once the scan swap has created
# the flops again (it disconnects their D pins) and the supplies are
# connected, which global_connect skips on a dont_touch cell.
proc hold_spares {} {
  global tie_nets held
  foreach net $tie_nets { $net setDoNotTouch 1 }
  foreach inst $held { $inst setDoNotTouch 1 }
}

set kinds {}
dict for {kind count} $counts { lappend kinds "$count $kind" }
puts [format "spares: %d cells in %d clusters (%s), register flops in %s, every free point within %.1f um" \
  $total [llength $sites] [join $kinds {, }] [join $register_sites {, }] $reach]
