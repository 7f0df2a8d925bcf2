# Abstract LEF, scan netlist and chain definitions of the hand-off database
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top [$block getName]
set views $::env(VIEWS_DIR)

# Abstract
# Every layer that the block draws on is covered whole, so the chip routes
# nothing over it. The supply pins are the M8 and M9 straps of the grid.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Scan netlist
write_verilog $views/$top.v

# Scan chains
# Each chain is traced in the database from its scan_in port, through any
# buffers and inverters that repair added and any lockup latch, to each SDFH's
# SI pin and on from its QN, until scan_out. The chain definitions therefore
# describe the layout itself and not the stitching list written at placement.
# An entry is {kind object inversions latches}.
proc chain_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst 0 {}]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      foreach entry [chain_loads [[$inst findITerm Y] getNet]] {
        lassign $entry kind object inversions latches
        lappend found [list $kind $object [expr {$inversions + 1}] $latches]
      }
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      foreach entry [chain_loads [[$inst findITerm Q] getNet]] {
        lassign $entry kind object inversions latches
        lappend found [list $kind $object $inversions [linsert $latches 0 $inst]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match {scan_out\[*} [$port getName]]} {
      lappend found [list port $port 0 {}]
    }
  }
  return $found
}

set instances [llength [$block getInsts]]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "$top has no scan_in port"
}

set channel [open $views/${top}_chains.txt w]
puts $channel "# $top scan chains of [file tail $::env(VIEWS_DB)]"
puts $channel "# shift: test_mode 1, scan_en 1, clock at port clk, one bit per rising edge"
puts $channel "# chain CHAIN SCAN_IN SCAN_OUT LENGTH INVERSIONS"
puts $channel "# CHAIN POSITION INSTANCE CELL INVERSIONS_BEFORE"
puts $channel "# Position 0 is next to scan_in. INVERSIONS_BEFORE counts the inverting stages from scan_in to the flop's SI."
puts $channel "# lockup CHAIN POSITION INSTANCE CELL: a lockup latch ahead of the flop at POSITION, which is no stage of the chain"
for {set chain 0} {$chain < $chains} {incr chain} {
  set input "scan_in\[$chain\]"
  set net [[$block findBTerm $input] getNet]
  set inversions 0
  set members {}
  set lockups {}
  set output ""
  while {$output eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain breaks after [llength $members] flops: [llength $loads] scan loads on net [$net getName]"
    }
    lassign [lindex $loads 0] kind object stages latches
    incr inversions $stages
    foreach latch $latches {
      lappend lockups [list [llength $members] [string map {\\ ""} [$latch getName]] [[$latch getMaster] getName]]
    }
    if {$kind eq "port"} {
      set output [$object getName]
      break
    }
    lappend members [list [string map {\\ ""} [$object getName]] [[$object getMaster] getName] $inversions]
    if {[llength $members] > $instances} {
      error "chain $chain does not end"
    }
    # SDFH drives QN alone, so every flop inverts the chain.
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at an unconnected QN of [$object getName]"
    }
  }
  if {$output ne "scan_out\[$chain\]"} {
    error "chain $chain starts at $input and ends at $output"
  }
  puts $channel "chain $chain $input $output [llength $members] $inversions"
  set position 0
  foreach member $members {
    puts $channel "$chain $position [join $member { }]"
    incr position
  }
  foreach lockup $lockups {
    puts $channel "lockup $chain [join $lockup { }]"
  }
  puts "chain $chain: [llength $members] flops, $inversions inversions, [llength $lockups] lockup latches"
}
close $channel
