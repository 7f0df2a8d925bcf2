# Timing ECO on the routed database, one mode a session
# The func session repairs on extracted parasitics. The shift session follows
# on the func session's placement, with placement estimates, because the
# nets that func changed have no wires yet. The scan enable tree is free only
# in shift mode, so its slew is repaired there. flow/eco_route.tcl then routes
# the result.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
set mode $::env(MODE)
read_db $::env(ECO_SOURCE)
load_mode $mode
set_parasitics
set_cell_limits
if {$mode eq "func"} {
  extract_routed
} else {
  estimate_parasitics -placement
}

set reports $build/reports/eco_$mode
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_before.txt

remove_fillers
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose

if {$mode eq "func"} { restore_cut_resistance }
write_db $::env(ECO_TARGET)

estimate_parasitics -placement
report_mode $mode
