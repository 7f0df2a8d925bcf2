# Repair of listed DRC markers on the routed database
# Each line of DRC_FIX_MARKERS names a marker of sign-off's drc check on an
# earlier build of the same stages: its rule, its box in um (x0 y0 x1 y1),
# then any words of note. Only cut rules of the form Vn.* are repaired: a
# routed Vn cut of a signal net within DRC_FIX_REACH um of the marker's box
# gets an obstruction on Vn over the cut, so that the router must reach the
# pin or wire another way, and its net is listed for routing again.
#   DRC_FIX_STEP=mark   writes DRC_FIX_TARGET with the obstructions and the
#                       list of nets (DRC_FIX_TARGET.nets) for flow/eco_route.sh
#   DRC_FIX_STEP=clear  removes those obstructions from DRC_FIX_SOURCE, and
#                       stops if a routed cut still lies at a marker
# A marker at which no routed cut lies stops the stage: the database is then
# not the one on which the marker was found, and the list is out of date.
source flow/platform.tcl
read_db $::env(DRC_FIX_SOURCE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set reach [expr {round($::env(DRC_FIX_REACH) * $unit)}]
set tag drc_fix

# Markers: {layer x0 y0 x1 y1} in database units
set markers {}
set channel [open $::env(DRC_FIX_MARKERS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line rule x0 y0 x1 y1
  if {![regexp {^(V[0-9]+)\.} $rule -> layer_name]} {
    error "DRC_FIX_MARKERS: no repair for rule $rule"
  }
  if {[$tech findLayer $layer_name] eq "NULL"} { error "DRC_FIX_MARKERS: no layer $layer_name" }
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} { error "DRC_FIX_MARKERS: unparsed line '$line'" }
  }
  lappend markers [list $layer_name [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] $line]
}
close $channel
if {![llength $markers]} { error "DRC_FIX_MARKERS lists no marker" }

# Routed cuts of signal nets at the markers: for each marker, {net layer x0 y0 x1 y1}
proc cuts_at {markers} {
  global block reach
  set found [dict create]
  foreach marker $markers { dict set found $marker {} }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set x 0
    set y 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT || \
          $op == $odb::dbWireDecoder_JUNCTION} {
        lassign [$decoder getPoint] x y
        continue
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set boxes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      foreach cut $boxes {
        set layer [$cut getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        set cx0 [expr {$x + [$cut xMin]}]
        set cy0 [expr {$y + [$cut yMin]}]
        set cx1 [expr {$x + [$cut xMax]}]
        set cy1 [expr {$y + [$cut yMax]}]
        foreach marker $markers {
          lassign $marker layer_name mx0 my0 mx1 my1
          if {[$layer getName] ne $layer_name} continue
          if {$cx1 < $mx0 - $reach || $cx0 > $mx1 + $reach || $cy1 < $my0 - $reach || $cy0 > $my1 + $reach} continue
          dict lappend found $marker [list $net $layer $cx0 $cy0 $cx1 $cy1]
        }
      }
    }
  }
  return $found
}

set step $::env(DRC_FIX_STEP)
if {$step eq "mark"} {
  set nets [dict create]
  set found [cuts_at $markers]
  foreach marker $markers {
    set cuts [dict get $found $marker]
    if {![llength $cuts]} { error "no routed cut lies at the marker '[lindex $marker end]'" }
    foreach cut $cuts {
      lassign $cut net layer cx0 cy0 cx1 cy1
      set obstruction [odb::dbObstruction_create $block $layer $cx0 $cy0 $cx1 $cy1]
      odb::dbBoolProperty_create $obstruction $tag 1
      dict set nets [$net getName] 1
      puts [format "marker '%s': %s cut of %s at (%.3f, %.3f) obstructed" [lindex $marker end] \
        [$layer getName] [$net getName] [expr {($cx0 + $cx1) / 2.0 / $unit}] [expr {($cy0 + $cy1) / 2.0 / $unit}]]
    }
  }
  set channel [open $::env(DRC_FIX_TARGET).nets w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  write_db $::env(DRC_FIX_TARGET)
} elseif {$step eq "clear"} {
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[odb::dbBoolProperty_find $obstruction $tag] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {!$removed} { error "no obstruction of the repair was found in $::env(DRC_FIX_SOURCE)" }
  set left 0
  set found [cuts_at $markers]
  foreach marker $markers {
    foreach cut [dict get $found $marker] {
      lassign $cut net layer cx0 cy0 cx1 cy1
      puts [format "marker '%s': %s cut of %s still at (%.3f, %.3f)" [lindex $marker end] \
        [$layer getName] [$net getName] [expr {($cx0 + $cx1) / 2.0 / $unit}] [expr {($cy0 + $cy1) / 2.0 / $unit}]]
      incr left
    }
  }
  if {$left} { error "$left routed cuts still lie at the markers" }
  puts "obstructions removed: $removed, no routed cut at any marker"
  write_db $::env(DRC_FIX_TARGET)
} else {
  error "DRC_FIX_STEP is '$step', not mark or clear"
}
