# Floorplan, macros, taps and pins
source flow/platform.tcl
read_physical_views
read_verilog $build/synth.v
link_design $::env(TOP)
read_modes
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core holds the synthesized cells and the macros at the planned utilization,
# as a 1.3:1 rectangle on the row and site grid.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set core_width [expr {$site_width * round(sqrt($core_area * $::env(ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
# A speed grade keeps the released outline, so its core is given.
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# Positions are the plan's, given for a 205 x 158 um core and scaled to this one.
# The features pair stays back to back, the east weights stay on the east edge,
# and each weight stack keeps the plan's 51 um pitch, so that the channel
# between its macros stays clear of both halos. On a core smaller than the
# plan's, the features pair moves west and down as far as it must to keep
# 10 um in front of u_feat1's pins and to stay out of the register band.
# MY turns the pin edge from west to east.
set scale_x [expr {$core_width / 205.0}]
set scale_y [expr {$core_height / 158.0}]
set features_x [expr {min(36 * $scale_x, 83 * $scale_x - 18 - 16.72 - 10.5)}]
set features_y [expr {min(40 * $scale_y, 128 * $scale_y - 84 - $::env(MACRO_HALO))}]
set weights_east_x [expr {$core_width - 33.25}]
set weights_low_y [expr {4 * $scale_y}]
set weights_high_y [expr {$weights_low_y + 51}]
set macro_plan [list \
  u_occ0  0                        [expr {110 * $scale_y}] MY \
  u_occ1  0                        [expr {6 * $scale_y}]   MY \
  u_feat0 $features_x              $features_y             R0 \
  u_feat1 [expr {$features_x + 18}] $features_y            MY \
  u_wgt0  [expr {83 * $scale_x}]   $weights_low_y          MY \
  u_wgt1  [expr {83 * $scale_x}]   $weights_high_y         MY \
  u_wgt2  $weights_east_x          $weights_low_y          R0 \
  u_wgt3  $weights_east_x          $weights_high_y         R0]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set wrapper [lindex [split $name /] 0]
  set index [lsearch -exact $macro_plan $wrapper]
  if {$index < 0} {
    error "macro $name has no place in the plan"
  }
  lassign [lrange $macro_plan $index+1 $index+3] x y orientation
  place_macro -macro_name $name -location [list [expr {$x + $margin}] [expr {$y + $margin}]] -orientation $orientation
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin] - $halo) / $dbu}] [expr {double([$box yMin] - $halo) / $dbu}] \
    [expr {double([$box xMax] + $halo) / $dbu}] [expr {double([$box yMax] + $halo) / $dbu}]]
  incr placed
}
if {$placed != 8} {
  error "placed $placed macros, the plan has 8"
}

# Rows and taps
# The halo is recorded on each macro and covered by a placement blockage, which
# global placement respects, and rows are cut by the same width around it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
# Each port is placed at the centre of its slot on the die edge, in the order given.
proc spread {ports edge from to} {
  global block dbu
  set die [$block getDieArea]
  set count [llength $ports]
  set pitch [expr {($to - $from) / $count}]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set size [expr {$edge in {west east} ? {0.096 0.024} : {0.024 0.096}}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_full_name $port]
    }
    foreach port [lsort -dictionary $matches] {
      if {$port ni $names} { lappend names $port }
    }
  }
  return $names
}

# Load port on the west edge beside the loader, between the occupancy macros
spread [ports load_valid load_ready load_last load_dest* load_data*] west \
  [expr {$margin + 50 * $scale_y}] [expr {$margin + 108 * $scale_y}]

# Output port on the east edge above u_wgt3
set weights_top [expr {double([[[$block findInst u_wgt3/u_macro] getBBox] yMax]) / $dbu + $::env(MACRO_HALO)}]
spread [ports out_valid out_ready out_last out_data*] east $weights_top [expr {$margin + $core_height}]

# Clock and resets at the middle of the north edge, register port on both sides
set middle [expr {$margin + $core_width / 2}]
spread [ports reg_rst_n rst_n clk reg_phase] north [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set register_ports [ports axi_aw* axi_w* axi_b* axi_ar* axi_r* irq]
set half [expr {[llength $register_ports] / 2}]
spread [lrange $register_ports 0 $half-1] north [expr {$margin + 36 * $scale_x}] [expr {$middle - 2}]
spread [lrange $register_ports $half end] north [expr {$middle + 2}] [expr {$margin + 116 * $scale_x}]

# Test port in the middle of the south edge
spread [ports test_mode scan_en scan_in* scan_out*] south [expr {$middle - 20}] [expr {$middle + 20}]

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no place on the die edge"
  }
}

# Report
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set channel [open $reports/floorplan.txt w]
puts $channel [format "die        %.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $channel [format "core       %.3f x %.3f um (%.3f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $channel [format "cells      %.1f um2" $cell_area]
puts $channel [format "macros     %.1f um2" $macro_area]
puts $channel [format "utilization %.1f%%" [expr {100 * $utilization}]]
close $channel

write_db $build/floorplan.odb
