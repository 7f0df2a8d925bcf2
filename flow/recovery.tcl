# Leakage recovery on the routed database
# LVT cells off the clock network whose worst setup slack at SS exceeds the
# threshold are swapped to their RVT twins, whose layout differs only in the
# implant, so no wire moves. The slacks are read once, before any swap,
# because OpenSTA's figures after an in-session swap were wrong here (one
# swapped OR2 moved the worst slack from -3 to -408 ps). The threshold covers
# a path whose every cell is swapped, and a fresh session checks the result.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
read_db $::env(RECOVERY_SOURCE)
load_mode func
extract_routed

set reports $build/reports/recovery
file mkdir $reports
set channel [open $reports/before.txt w]
foreach {scene side} {func_ss -max func_ss -min func_ff -min} {
  puts $channel "$scene $side [sta::worst_slack -scene $scene $side]"
}
close $channel

# Clock network
# Every cell between the clock pin and the register clock pins keeps its Vt, so
# that the tree's balance stays as built. The clock generator is left whole.
set block [ord::get_db_block]
set clock_cells [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_clkgen/* [$inst getName]]} { dict set clock_cells [$inst getName] 1 }
}
puts "clock network cells kept: [dict size $clock_cells]"

# Candidates
# Names are looked up whole, because get_cells reads the slashes in the flat
# names as hierarchy.
set db [ord::get_db]
set threshold $::env(RECOVERY_THRESHOLD)
set chosen {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
  if {[dict exists $clock_cells [$inst getName]]} continue
  if {[$db findMaster [string range $name 0 end-1]R] eq "NULL"} continue
  set worst 1e9
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst > $threshold} { lappend chosen $inst }
}

foreach inst $chosen {
  set name [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster [string range $name 0 end-1]R]
}
puts "swapped to RVT: [llength $chosen] cells with more than $threshold ps of setup slack"
restore_cut_resistance
write_db $::env(RECOVERY_TARGET)
