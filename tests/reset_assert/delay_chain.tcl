# Copy of a database with delay buffers after a reset synchronizer
set length $::env(RESET_ASSERT_CHAIN)
read_db $::env(RESET_ASSERT_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_ASSERT_CHAIN_FLOP) [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] != 1} {
  error "RESET_ASSERT_CHAIN_FLOP $::env(RESET_ASSERT_CHAIN_FLOP) names [llength $flops] instances"
}
set flop [lindex $flops 0]
set output [$flop findITerm QN]
set net [$output getNet]

# The routed wire of the flop's output net ends on the flop's pin, so it is
# dropped, and the net is timed unrouted like the chain's own nets.
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}

# Chain
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set location [$flop getLocation]
$output disconnect
set driven [odb::dbNet_create $block reset_delay_net_0]
$output connect $driven
for {set stage 1} {$stage <= $length} {incr stage} {
  set buffer [odb::dbInst_create $block $master reset_delay_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [expr {$stage == $length ? $net : [odb::dbNet_create $block reset_delay_net_$stage]}]
  [$buffer findITerm Y] connect $driven
}
puts "$length buffers after [$flop getName]/QN"

write_db $::env(RESET_ASSERT_CHAIN_DB)
