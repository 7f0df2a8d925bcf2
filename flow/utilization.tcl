# Area and utilization of the core and of each floorplan region
source flow/platform.tcl
set layout $::env(LAYOUT_DB)
if {![file exists $layout]} {
  error "$layout does not exist"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {area} {
  global dbu
  return [expr {double($area) / $dbu / $dbu}]
}

# Rectangles {x0 y0 x1 y1} in database units, cut into disjoint pieces
# inside the core, with the pieces of subtract taken out.
proc region {add {subtract {}}} {
  global core
  lassign $core cx0 cy0 cx1 cy1
  set xs [list $cx0 $cx1]
  foreach rect [concat $add $subtract] {
    lassign $rect x0 y0 x1 y1
    if {$x0 > $cx0 && $x0 < $cx1} { lappend xs $x0 }
    if {$x1 > $cx0 && $x1 < $cx1} { lappend xs $x1 }
  }
  set xs [lsort -integer -unique $xs]
  set pieces {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [slab_spans $add $left $right]
    foreach cut [slab_spans $subtract $left $right] {
      set kept {}
      foreach span $spans {
        lassign $span y0 y1
        lassign $cut c0 c1
        if {$c1 <= $y0 || $c0 >= $y1} { lappend kept $span; continue }
        if {$c0 > $y0} { lappend kept [list $y0 $c0] }
        if {$c1 < $y1} { lappend kept [list $c1 $y1] }
      }
      set spans $kept
    }
    foreach span $spans {
      lassign $span y0 y1
      lappend pieces [list $left [expr {max($y0, $cy0)}] $right [expr {min($y1, $cy1)}]]
    }
  }
  return [lmap piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$y1 <= $y0} continue
    set piece
  }]
}

# Merged y spans of the rectangles that cover the slab from left to right
proc slab_spans {rects left right} {
  set spans {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

# Instances by kind
# Decap cells are counted with fill, because both only take space left free.
set kinds {cells macros taps fill}
set totals [dict create cells 0 macros 0 taps 0 fill 0]
set instances {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  set rect [box $inst]
  lassign $rect x0 y0 x1 y1
  dict set totals $kind [expr {[dict get $totals $kind] + ($x1 - $x0) * ($y1 - $y0)}]
  lappend instances [list $kind {*}$rect]
}
if {![llength $macros] || [dict get $totals cells] == 0} {
  error "$layout holds [llength $macros] macros and [um2 [dict get $totals cells]] um2 of standard cells"
}

# Keep-outs
# A blockage that covers exactly a macro and its halo is counted as that halo.
set macro_rects {}
set halo_rects {}
foreach inst $macros {
  set rect [box $inst]
  lappend macro_rects $rect
  lassign $rect x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set rect [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
      [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }
  lappend halo_rects $rect
}
set other_blockages {}
foreach blockage [$block getBlockages] {
  set rect [box $blockage]
  if {$rect ni $halo_rects} { lappend other_blockages $rect }
}

# Regions
set regions [dict create]
dict set regions core [list $core]
set row_rects [lmap row [$block getRows] { box $row }]
dict set regions "standard-cell rows" [region $row_rects]
if {![llength [dict get $regions "standard-cell rows"]]} {
  error "$layout has no rows in its core"
}
dict set regions macros [region $macro_rects]
dict set regions halos [region $halo_rects $macro_rects]

# Macro columns are macros whose halos overlap in x, and the channels are the
# strips of core between them, over the full core height.
set columns {}
foreach inst $macros rect $halo_rects {
  lappend columns [list [lindex $rect 0] [lindex $rect 2] [lindex [split [$inst getName] /] 0]]
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column x0 x1 name
  if {[llength $merged] && $x0 < [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    lset merged end 2 [lsort [concat [lindex $merged end 2] $name]]
  } else {
    lappend merged [list $x0 $x1 [list $name]]
  }
}
lassign $core cx0 cy0 cx1 cy1
set left $cx0
set channel_index 0
foreach column $merged {
  lassign $column x0 x1 names
  set x0 [expr {max($x0, $cx0)}]
  set x1 [expr {min($x1, $cx1)}]
  if {$x0 > $left} {
    dict set regions "channel [incr channel_index]" [list [list $left $cy0 $x0 $cy1]]
  }
  dict set regions "column [join $names { }]" [list [list $x0 $cy0 $x1 $cy1]]
  set left $x1
}
if {$left < $cx1} {
  dict set regions "channel [incr channel_index]" [list [list $left $cy0 $cx1 $cy1]]
}

# The register file's band, as the floorplan rules place it on the 205 x 158 um plan
set scale_x [expr {double($cx1 - $cx0) / 205.0}]
set scale_y [expr {double($cy1 - $cy0) / 158.0}]
dict set regions "register band" [list [list [expr {round($cx0 + 36 * $scale_x)}] \
  [expr {round($cy0 + 128 * $scale_y)}] [expr {round($cx0 + 116 * $scale_x)}] $cy1]]

# The array spine between the weight stacks' halos, up to the top of the
# upper weight macros, and the requantizer band above it to the north edge
set weight_boxes {}
foreach inst $macros rect $halo_rects {
  if {[string match u_wgt* [$inst getName]]} { lappend weight_boxes $rect }
}
if {[llength $weight_boxes] == 4} {
  set weight_boxes [lsort -integer -index 0 $weight_boxes]
  set spine_x0 [lindex $weight_boxes 1 2]
  set spine_x1 [lindex $weight_boxes 2 0]
  set spine_y1 [tcl::mathfunc::max {*}[lmap rect $weight_boxes { lindex $rect 3 }]]
  dict set regions "array spine" [list [list $spine_x0 $cy0 $spine_x1 $spine_y1]]
  dict set regions "requantizer band" [list [list $spine_x0 $spine_y1 $cx1 $cy1]]
}

foreach named [$block getRegions] {
  set boundaries [lmap boundary [$named getBoundaries] {
    list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
  }]
  dict set regions "region [$named getName]" [region $boundaries]
}
set index 0
foreach rect $other_blockages {
  dict set regions "blockage [incr index]" [region [list $rect]]
}

# Area of each kind inside each region
# Global placement pads every standard cell by one site on each side, so
# the padded column counts each cell as placement sees it.
set padding [expr {2 * round(0.054 * $dbu)}]
set table {}
dict for {name pieces} $regions {
  set area 0
  set padded 0
  set inside [dict create cells 0 macros 0 taps 0 fill 0]
  foreach piece $pieces {
    lassign $piece rx0 ry0 rx1 ry1
    set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    foreach instance $instances {
      lassign $instance kind x0 y0 x1 y1
      if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
      set overlap [expr {(min($x1, $rx1) - max($x0, $rx0)) * (min($y1, $ry1) - max($y0, $ry0))}]
      dict incr inside $kind $overlap
      if {$kind eq "cells"} {
        set padded [expr {$padded + $overlap * double($x1 - $x0 + $padding) / ($x1 - $x0)}]
      }
    }
  }
  lappend table [list $name $area $inside $padded]
}

# Report
set lines [list [file tail $layout]]
foreach kind $kinds label {"standard cells" macros "tap cells" "fill and decap"} {
  lappend lines [format "%-16s %10.1f um2" $label [um2 [dict get $totals $kind]]]
}
lappend lines ""
lappend lines [format "%-28s %10s %10s %10s %9s %9s %6s %7s" region "area um2" "cells" "macros" "taps" "fill" util padded]
foreach row $table {
  lassign $row name area inside padded
  set utilization [expr {$area ? 100.0 * ([dict get $inside cells] + [dict get $inside macros]) / $area : 0}]
  set padded_utilization [expr {$area ? 100.0 * ($padded + [dict get $inside macros]) / $area : 0}]
  lappend lines [format "%-28s %10.1f %10.1f %10.1f %9.1f %9.1f %5.1f%% %6.1f%%" $name [um2 $area] \
    {*}[lmap kind $kinds { um2 [dict get $inside $kind] }] $utilization $padded_utilization]
  dict set utilizations $name [expr {$utilization / 100}]
}
if {![llength [$block getRegions]]} {
  lappend lines "no named regions in the database"
}
lappend lines "[llength [$block getBlockages]] placement blockages, [expr {[llength [$block getBlockages]] - [llength $other_blockages]}] of them macro halos"
lappend lines "utilization counts standard cells and macros, taps, fill and decap left out; padded counts each cell one site wider on each side"
lappend lines [format "planned core utilization %.1f%%" [expr {100 * $::env(UTILIZATION)}]]

# Standard cells over row area must stay under the ceiling, because past it the rows leave too little room for repair and routing.
set row_utilization [dict get $utilizations "standard-cell rows"]
set row_ok [expr {$row_utilization <= $::env(ROW_UTILIZATION_MAX)}]
lappend lines [format "%-4s standard-cell rows %.1f%%, ceiling %.1f%%" [expr {$row_ok ? "ok" : "FAIL"}] \
  [expr {100 * $row_utilization}] [expr {100 * $::env(ROW_UTILIZATION_MAX)}]]
set channel [open $::env(LAYOUT_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$row_ok} {
  error "standard-cell rows over their utilization ceiling, see $::env(LAYOUT_REPORT)"
}
