# Final database, DEF and netlist
# They are written before any extraction, which drops the router's patches.
source flow/platform.tcl
read_db $::env(FINAL_SOURCE)
global_connect
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
