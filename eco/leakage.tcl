# Leakage at TT, 0.70 V, 25 C, by threshold voltage, with the SRAMs apart
source flow/platform.tcl
read_db $::env(LEAKAGE_DB)
set tt_libs {}
foreach vt $::env(PLACE_VT) {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    read_liberty $lib
    lappend tt_libs $lib
  }
}
foreach macro $::env(MACROS) {
  lappend tt_libs $lib_dir/$macro.lib
}
set ::clock_tree_built 1
set_mode func
define_scene func_tt -mode func -liberty $tt_libs
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
set scene [sta::find_scene func_tt]

# Sum by group
# Taps, fill and decap cells have no Liberty view and no leakage in it. Any
# other cell without one would drop out of the sum unseen, so it stops the
# report.
set groups {LVT RVT SLVT SRAM}
set cells [dict create]
set watts [dict create]
foreach group $groups {
  dict set cells $group 0
  dict set watts $group 0.0
}
set unmodelled 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    set master [get_name [$inst cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      error "[get_full_name $inst] ($master) has no Liberty view"
    }
    incr unmodelled
    continue
  }
  set name [get_name $cell]
  switch -glob $name {
    *_ASAP7_75t_L  { set group LVT }
    *_ASAP7_75t_R  { set group RVT }
    *_ASAP7_75t_SL { set group SLVT }
    fakeram*       { set group SRAM }
    default        { error "$name is of no known threshold voltage" }
  }
  dict incr cells $group
  dict set watts $group [expr {[dict get $watts $group] + [lindex [sta::instance_power $inst $scene] 2]}]
}
if {[dict get $cells SRAM] != [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]} {
  error "the SRAM count does not match the netlist"
}

# Report
# The SRAM figures come from their typical-only abstract views, so they and
# the totals that include them are estimates.
set standard [expr {[dict get $watts LVT] + [dict get $watts RVT] + [dict get $watts SLVT]}]
set standard_cells [expr {[dict get $cells LVT] + [dict get $cells RVT] + [dict get $cells SLVT]}]
set lines [list "[file tail $::env(LEAKAGE_DB)], leakage at TT 0.70 V 25 C" \
  [format "%-26s %8s %12s" group cells "leakage uW"]]
foreach group {LVT RVT SLVT} {
  lappend lines [format "%-26s %8d %12.3f" $group [dict get $cells $group] [expr {1e6 * [dict get $watts $group]}]]
}
lappend lines [format "%-26s %8d %12.3f" "standard cells" $standard_cells [expr {1e6 * $standard}]]
lappend lines [format "%-26s %8d %12.3f" "SRAM (estimate)" [dict get $cells SRAM] [expr {1e6 * [dict get $watts SRAM]}]]
lappend lines [format "%-26s %8d %12.3f" "total (estimate)" [expr {$standard_cells + [dict get $cells SRAM]}] \
  [expr {1e6 * ($standard + [dict get $watts SRAM])}]]
lappend lines "left out: $unmodelled taps, fill and decap cells without a Liberty view"
set channel [open $::env(LEAKAGE_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
