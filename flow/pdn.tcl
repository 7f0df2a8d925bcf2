# Power grid
source flow/platform.tcl
read_db $build/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 carry the block's supply pins. M5 runs over the macros, where it
# meets their M4 supply pins. The M7 straps take a few percent of the top
# signal layer.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20 -offset 5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M8 meets the grid through M7 straps. A stack from M5 straight to M8 left M6
# landing pads as tall as the M8 strap, over the M6 width limit (M6.W.2).
# Via arrays are spread to the cut pitches that keep V6, V7 and V8 spacing legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply checks
# Every instance must have both supply pins on the grid's nets.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are not connected, the first: [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}

write_db $build/pdn.odb
