# Timing of the final database on extracted parasitics, one mode a session
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
read_db $build/final.odb
set mode $::env(MODE)
load_mode $mode
extract_routed

set reports $build/reports/final
file mkdir $reports
source flow/report.tcl
report_mode $mode
tee -file $reports/clock_skew_$mode.txt -quiet [list report_clock_skew -setup -scenes [list ${mode}_ss ${mode}_ff]]
tee -file $reports/clock_skew_$mode.txt -append -quiet [list report_clock_skew -hold -scenes [list ${mode}_ss ${mode}_ff]]
