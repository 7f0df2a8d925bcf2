# Vt swaps of the setup ECO, applied to the routed database
source flow/platform.tcl
read_db $::env(VT_ECO_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set channel [open $::env(VT_ECO_SWAPS)]
while {[gets $channel line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the routed database" }
  set old [[$inst getMaster] getName]
  if {$old eq $master} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]} {
    error "$name would change from $old to $master, more than its Vt"
  }
  $inst swapMaster [$db findMaster $master]
  incr swapped
}
close $channel
puts "Vt swaps applied: $swapped"
write_db $::env(VT_ECO_TARGET)
