# Timing ECO on the routed database, one mode a session
# The shift session goes first, on the routed database, and repairs the scan
# enable tree, which only shift leaves free, and the shift hold paths. The func
# session follows on its result. Both read extracted parasitics, so the nets
# that the shift session changed keep their old wires there. The margins cover
# the change of every wire when flow/eco_route.tcl routes the result again,
# which cost up to 23 ps of setup and 10 ps of hold at first.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
set mode $::env(MODE)
read_db $::env(ECO_SOURCE)
load_mode $mode
set_parasitics
set_cell_limits
extract_routed

set reports $build/reports/eco_$mode
file mkdir $reports
source flow/report.tcl
report_mode $mode
file rename -force $reports/timing_$mode.txt $reports/timing_${mode}_before.txt

remove_fillers
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
report_mode $mode

restore_cut_resistance
write_db $::env(ECO_TARGET)
