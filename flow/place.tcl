# Placement repair at the slow and fast corners
source flow/platform.tcl
read_db $build/global_place.odb
read_modes
set_parasitics
set_cell_limits
estimate_parasitics -placement

# A reset pin reaches the gated ready and valid outputs only through the
# synchronizers' clear arcs, which the timer leaves out unless told.
sta::set_preset_clr_arcs_enabled 1

# Every scene must be constrained before repair.
foreach scene {func_ss func_ff shift_ss shift_ff} {
  if {[sta::worst_slack -scene $scene -max] > 1e6} {
    error "scene $scene has no constrained path"
  }
}

# Synthesis buffers
# ABC buffers a high fanout as a chain: on the four-column derivative the
# accumulators' bank select passed eleven buffers in series, about 480 ps at
# SS, and met setup only with the accumulator gates clocked late (run 029).
# With PLACE_REBUFFER the synthesis buffers go, and repair_design buffers the
# nets again as trees on the placement. Only ABC's own names are taken, since
# the scan-enable tree and the scan-out buffers are buffers too.
if {[lindex [array get ::env PLACE_REBUFFER] 1] eq "1"} {
  set synthesis_buffers {}
  set buffers [get_cells -filter "ref_name =~ BUF*"]
  foreach cell $buffers {
    if {[regexp {(^|/)_[0-9]+_$} [get_full_name $cell]]} { lappend synthesis_buffers [get_full_name $cell] }
  }
  if {![llength $synthesis_buffers]} {
    error "no synthesis buffer found"
  }
  remove_buffers {*}$synthesis_buffers
  set left [llength [get_cells -filter "ref_name =~ BUF*"]]
  if {$left != [llength $buffers] - [llength $synthesis_buffers]} {
    error "remove_buffers left $left of [llength $buffers] buffers, where [llength $synthesis_buffers] were named"
  }
  puts "synthesis buffers: [llength $synthesis_buffers] removed, $left kept"
}

# Electrical repair
# Each port gets its own buffer first, so that scan_en and the wide buses are not
# driven straight from the pin.
buffer_ports -inputs -outputs

# The reset pins' nets to their port buffers take no hold buffer, so that the
# shift repair buffers the test-mode branch and leaves the func assertion path
# to the synchronizers alone.
set_dont_touch [get_nets {rst_n reg_rst_n}]
repair_design
detailed_placement
check_placement -verbose

# Timing repair
# Both modes are repaired at both corners, with derates and uncertainty in.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# SLVT share
# Synthesis maps to LVT and RVT only, so every SLVT cell here was chosen by repair.
set block [ord::get_db_block]
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  switch -glob [$master getName] {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set channel [open $reports/vt_mix.txt w]
dict for {vt count} $counts {
  puts $channel [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $channel
if {[dict get $counts SLVT] > $::env(SLVT_CAP) * $cells} {
  error "SLVT share is over its cap, see $reports/vt_mix.txt"
}

# Reports
estimate_parasitics -placement
source flow/report.tcl
report_mode func
report_mode shift
report_design

write_db $build/place.odb
