# Floorplan and scan rules, held against a placed database and the flow's settings
set build $::env(BUILD)
set reports $build/reports
set placed $::env(CHECK_DB)
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set lines {}

proc rule {name ok detail} {
  global failures lines
  lappend lines [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { lappend failures $name }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set scale_x [expr {$core_width / 205.0}]
set scale_y [expr {$core_height / 158.0}]

# Utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/floorplan.odb
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
rule utilization [expr {abs($utilization - $::env(UTILIZATION)) <= 0.02}] \
  [format "%.1f%% of the core at floorplan, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION)}]]

# Core shape
set aspect [expr {$core_width / $core_height}]
rule aspect [expr {abs($aspect - $::env(ASPECT)) <= 0.05}] \
  [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

# Macros
# Each macro's pin edge is found from its signal pins, so the rule holds for any
# orientation that puts the pins where the plan wants them.
set plan {u_occ0 east u_occ1 east u_feat0 west u_feat1 east u_wgt0 east u_wgt1 east u_wgt2 west u_wgt3 west}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
rule macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict set boxes $name [list $x0 $y0 $x1 $y1]
  set inside [expr {$x0 >= $core_x - 1e-6 && $y0 >= $core_y - 1e-6 && $x1 <= $core_x + $core_width + 1e-6 && $y1 <= $core_y + $core_height + 1e-6}]
  rule "$name placement" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "(%.3f %.3f) %s %s" $x0 $y0 [$inst getOrient] [$inst getPlacementStatus]]
  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL"}]
  if {$halo_ok} {
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[um $side] < $::env(MACRO_HALO) - 1e-6} { set halo_ok 0 }
    }
  }
  rule "$name halo" $halo_ok "at least $::env(MACRO_HALO) um on every side"

  set pin_x 0.0
  set pins 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$term getBBox]
    set pin_x [expr {$pin_x + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    incr pins
  }
  set side [expr {$pin_x / $pins < ($x0 + $x1) / 2 ? "west" : "east"}]
  set wrapper [lindex [split $name /] 0]
  set wanted [expr {[dict exists $plan $wrapper] ? [dict get $plan $wrapper] : "none"}]
  rule "$name pin edge" [expr {$side eq $wanted}] "pins face $side, plan $wanted"
}

# Channels in front of pin edges and overlaps
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set wanted [dict get $plan [lindex [split $name /] 0]]
  set channel [expr {$wanted eq "east" ? $core_x + $core_width - $x1 : $x0 - $core_x}]
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box ox0 oy0 ox1 oy1
    if {$ox0 < $x1 - 1e-6 && $ox1 > $x0 + 1e-6 && $oy0 < $y1 - 1e-6 && $oy1 > $y0 + 1e-6} {
      rule "$name overlap" 0 "overlaps $other"
    }
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    if {$wanted eq "east" && $ox0 >= $x1} { set channel [expr {min($channel, $ox0 - $x1)}] }
    if {$wanted eq "west" && $ox1 <= $x0} { set channel [expr {min($channel, $x0 - $ox1)}] }
  }
  rule "$name channel" [expr {$channel >= 10 - 1e-6}] [format "%.2f um in front of the pins" $channel]
}

# Keep-outs
# Rows stop at every macro's halo. Cells are held to the halos once they are
# legalized, because global placement lets some overlap them.
proc in_halo {x0 y0 x1 y1} {
  global boxes
  dict for {name box} $boxes {
    lassign $box mx0 my0 mx1 my1
    set halo $::env(MACRO_HALO)
    if {$x1 > $mx0 - $halo + 1e-6 && $x0 < $mx1 + $halo - 1e-6 && $y1 > $my0 - $halo + 1e-6 && $y0 < $my1 + $halo - 1e-6} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_halo [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { incr rows_inside }
}
rule keep_out_rows [expr {$rows_inside == 0}] "$rows_inside rows inside macro halos"
set intruders 0
set unlegal 0
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row_height} { incr unlegal }
  if {[in_halo [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { incr intruders }
}
if {$unlegal} {
  lappend lines [format "%-4s %-28s %s" -- keep_out_cells "not judged, $unlegal cells are not yet legalized"]
} else {
  rule keep_out_cells [expr {$intruders == 0}] "$intruders standard cells inside macro halos"
}
set band [list [expr {$core_x + 36 * $scale_x}] [expr {$core_y + 128 * $scale_y}] [expr {$core_x + 116 * $scale_x}] [expr {$core_y + $core_height}]]
set crossing {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 > [lindex $band 0] && $x0 < [lindex $band 2] && $y1 > [lindex $band 1]} { lappend crossing $name }
}
rule register_band [expr {[llength $crossing] == 0}] "macros in the register file's band: [llength $crossing] $crossing"

# Pin sides
set die [$block getDieArea]
set sides {load_ west out_ east axi_ north irq north clk north reg_phase north rst_n north reg_rst_n north scan_ south test_mode south}
set misplaced {}
set count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {prefix side} $sides {
    if {[string first $prefix $name] == 0} { set wanted $side; break }
  }
  set side none
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
    }
  }
  incr count
  if {$side ne $wanted} { lappend misplaced "$name:$side" }
}
rule pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $count ports off their side [lrange $misplaced 0 3]"

# Layers
# Signals stay on M1 to M7 and the supplies come out on M8 and M9, as the limits say.
set limits [open signoff/lahore_sce.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
rule routing_setting [expr {$::env(SIGNAL_TOP_LAYER) eq $top_layer}] "flow routes signals up to $::env(SIGNAL_TOP_LAYER), limit $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$port getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
  }
}
rule signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $top_layer"
foreach supply {VDD VSS} {
  set layers {}
  set port [$block findBTerm $supply]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  rule "$supply pins" [expr {$layers eq [lsort [list M8 $top_supply_layer]]}] "on [join $layers {, }]"
}

# Scan chains
# Each chain is traced from scan_in to scan_out through buffers and inverters.
set synchronizers {}
set registers {}
set hierarchy [open $reports/hierarchy.tsv]
while {[gets $hierarchy line] >= 0} {
  lassign [split $line \t] path unit
  if {$unit in {lahore_sync lahore_reset_sync}} { lappend synchronizers $path/ }
  if {$unit eq "lahore_regs"} { lappend registers $path/ }
}
close $hierarchy
proc under {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set members {}
  set reached 0
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
      set reached 1
      break
    }
    set next "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend members [$inst getName]
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[$term isInputSignal] && ([regexp {^(BUF|INV|HB)} $master] || ([regexp {^DLL} $master] && $pin eq "D"))} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { set candidate [$output getNet] }
        }
        if {$next eq "NULL"} { set next $candidate }
      }
    }
    set net $next
  }
  # Spare flops on reg_clk count with the register file.
  set crossings 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set here [expr {[under [lindex $members $i] $registers] || [string match spare_*_reg_clk_* [lindex $members $i]]}]
    set before [expr {[under [lindex $members $i-1] $registers] || [string match spare_*_reg_clk_* [lindex $members $i-1]]}]
    if {$here != $before} { incr crossings }
  }
  set last_sync [expr {[llength $members] && [under [lindex $members end] $synchronizers]}]
  rule "chain $chain" [expr {$reached && $crossings <= 1 && !$last_sync}] \
    "[llength $members] flops, reaches scan_out $reached, clock branch changes $crossings, ends on a synchronizer $last_sync"
  lappend lengths [llength $members]
  incr chained [llength $members]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rule chain_balance [expr {$spread <= 1}] "lengths $lengths"
rule chain_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# Verdict
set channel [open $::env(CHECK_REPORT) w]
puts $channel "[file tail $placed]"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  error "floorplan check failed: [join $failures {, }]"
}
puts "floorplan check passed"
