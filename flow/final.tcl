# Final database, DEF and netlist
# They are written before any extraction, which drops the router's patches.
source flow/platform.tcl
read_db $::env(FINAL_SOURCE)
global_connect
check_placement -verbose

# Net names
# insert_buffer gave some clock nets their buffer's name, which a Verilog
# reader takes as a second declaration. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
