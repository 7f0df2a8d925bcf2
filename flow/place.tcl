# Placement repair at the slow and fast corners
source flow/platform.tcl
read_db $build/global_place.odb
read_modes
set_parasitics
set_cell_limits
estimate_parasitics -placement

# Every scene must be constrained before repair.
foreach scene {func_ss func_ff shift_ss shift_ff} {
  if {[sta::worst_slack -scene $scene -max] > 1e6} {
    error "scene $scene has no constrained path"
  }
}

# Electrical repair
# Each port gets its own buffer first, so that scan_en and the wide buses are not
# driven straight from the pin.
buffer_ports -inputs -outputs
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
