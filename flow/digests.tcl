# Digests of one stage's database: its DEF and its Verilog netlist
read_db $::env(DIGEST_DB)
set folder $::env(DIGEST_DIR)
file mkdir $folder
# Databases of two sessions differ in bytes that carry no design data, so
# builds are compared by their DEF and netlist.
write_def $folder/stage.def
write_verilog $folder/stage.v
set def [lindex [exec sha256sum $folder/stage.def] 0]
set netlist [lindex [exec sha256sum $folder/stage.v] 0]
set channel [open $::env(DIGEST_REPORT) a]
puts $channel "[file tail $::env(DIGEST_DB)] def $def netlist $netlist"
close $channel
file delete $folder/stage.def $folder/stage.v
