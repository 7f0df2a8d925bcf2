# Functional ECO on the closed database: the AXI4-Lite write channel registered
source flow/platform.tcl
source flow/mode.tcl
source flow/eco_procs.tcl
read_db $::env(ECO_BASE)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set regs u_regs

proc inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the base" }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$term getNet]
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# New registers by their synthesized names
# Every flop of the register file in the new netlist that the base lacks.
set channel [open $::env(ECO_SYNTH)]
set text [read $channel]
close $channel
set module_start [string first "module \\lahore_regs\$" $text]
set module_end [string first "endmodule" $text $module_start]
set module [string range $text $module_start $module_end]
set new_registers {}
foreach {match name} [regexp -all -inline -line {^\s*DFF\w+\s+\\(\S+)\s+\(} $module] {
  set full [odb_name $regs/$name]
  if {[$block findInst $full] eq "NULL"} {
    lappend new_registers $name
  }
}
puts "new registers: [llength $new_registers]"

# The port that feeds each capture register, from its name
set captures [dict create]
set handshake_register ""
foreach name $new_registers {
  if {[regexp {^write_address_q\[(\d+)\]} $name -> bit]} {
    dict set captures $name "axi_awaddr\[[expr {$bit + 2}]\]"
  } elseif {[regexp {^write_data_q\[(\d+)\]} $name -> bit]} {
    dict set captures $name "axi_wdata\[$bit\]"
  } elseif {[regexp {^write_strobe_q\[(\d+)\]} $name -> bit]} {
    dict set captures $name "axi_wstrb\[$bit\]"
  } elseif {[regexp {^write_fire_q\$} $name]} {
    set handshake_register $name
  } else {
    error "new register $name has no rule in this ECO"
  }
}
if {[dict size $captures] != 42 || $handshake_register eq ""} {
  error "expected 42 capture registers and the handshake register, found [dict size $captures] and '$handshake_register'"
}

# Net behind a port's input buffer
proc port_buffer_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set terms [[$bterm getNet] getITerms]
  if {[llength $terms] != 1} { error "port $port has [llength $terms] loads, not one input buffer" }
  set buffer [[lindex $terms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "port $port is not buffered" }
  return [pin_net $buffer Y]
}

# Records of the edit
set added {}
set repointed {}
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc new_cell {master name} {
  global block db added
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} { error "could not create $name" }
  lappend added $cell
  return $cell
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "could not create net $name" }
  touch $net
  return $net
}

proc repoint {term net} {
  global repointed
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
  lappend repointed "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Cones of the handshake
# The ready register's next state and the two ready outputs keep reading the
# ports and the ready register. Everything else that reads them is decode.
proc fanin_cone {terms} {
  set cone [dict create]
  set queue $terms
  while {[llength $queue] > 0} {
    set term [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set name [$cell getName]
      if {[dict exists $cone $name]} continue
      set master [[$cell getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
      dict set cone $name 1
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return $cone
}

set ready_register [inst [odb_name $regs/write_ready_q\$_SDFF_PP0_]]
set ready_outputs {}
foreach port {axi_awready axi_wready} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    lappend ready_outputs $term
  }
}
set handshake [fanin_cone [concat [list [$ready_register findITerm D]] $ready_outputs]]

set address_valid [port_buffer_net axi_awvalid]
set data_valid [port_buffer_net axi_wvalid]
set ready_inverted [pin_net $ready_register QN]

# The decode gate that forms the handshake from both valid signals and the
# ready output, and so already computes write_fire.
set fire_gate ""
foreach term [$address_valid getITerms] {
  set cell [$term getInst]
  if {[dict exists $handshake [$cell getName]] || ![string match AND3* [[$cell getMaster] getName]]} continue
  set inputs {}
  foreach input [$cell getITerms] {
    if {[$input isInputSignal]} { lappend inputs [[$input getNet] getName] }
  }
  if {[$data_valid getName] in $inputs} {
    set fire_gate $cell
  }
}
if {$fire_gate eq ""} { error "no decode gate forms write_fire from axi_awvalid and axi_wvalid" }
set ready_output ""
foreach input [$fire_gate getITerms] {
  if {![$input isInputSignal]} continue
  set net [$input getNet]
  if {$net ne $address_valid && $net ne $data_valid} { set ready_output $net }
}
# The ready output is the ready register and-ed with the inverted reset.
set ready_driver ""
foreach term [$ready_output getITerms] {
  if {[$term isOutputSignal]} { set ready_driver [$term getInst] }
}
if {$ready_driver eq "" || ![string match NOR2* [[$ready_driver getMaster] getName]]
    || [pin_net $ready_driver A] ne $ready_inverted && [pin_net $ready_driver B] ne $ready_inverted} {
  error "the third input of [$fire_gate getName] is not the ready register's output"
}
set fire [pin_net $fire_gate Y]
puts "write_fire: [$fire_gate getName] drives [$fire getName]"

# Placement anchors, in DBU
proc centre {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $cells]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {cell location} {
  $cell setOrient R0
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}

# Edit before placement
remove_fillers
set_routing
global_route -start_incremental

set flop_master SDFHx1_ASAP7_75t_L
set scan_enable [[[$block findBTerm scan_en] getNet] getName]

# Capture registers
# D takes the buffered port, QN feeds an inverter, and the inverter's output
# takes every earlier load of the buffered port.
set register_cells {}
dict for {name port} $captures {
  set source [port_buffer_net $port]
  set loads {}
  foreach term [$source getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] == 0} { error "port $port has no loads behind its buffer" }
  set flop [new_cell $flop_master [odb_name $regs/$name]]
  set base [string map {[ _ ] "" $ _} [lindex [split $name \$] 0]]
  set inverted [new_net eco_${base}_n]
  set value [new_net eco_${base}]
  set inverter [new_cell INVx2_ASAP7_75t_L eco_${base}_inv]
  [$flop findITerm D] connect $source
  [$flop findITerm QN] connect $inverted
  [$inverter findITerm A] connect $inverted
  [$inverter findITerm Y] connect $value
  set load_cells [lmap term $loads {$term getInst}]
  foreach term $loads {
    repoint $term $value
  }
  touch $source
  place_at $flop [centre $load_cells]
  place_at $inverter [centre $load_cells]
  lappend register_cells $flop
}

# Handshake register
set fire_flop [new_cell $flop_master [odb_name $regs/$handshake_register]]
set fire_inverted [new_net eco_write_fire_q_n]
set fire_value [new_net eco_write_fire_q]
set fire_inverter [new_cell INVx2_ASAP7_75t_L eco_write_fire_q_inv]
set fire_loads {}
foreach term [$fire getITerms] {
  if {[$term isInputSignal]} { lappend fire_loads $term }
}
[$fire_flop findITerm QN] connect $fire_inverted
[$fire_inverter findITerm A] connect $fire_inverted
[$fire_inverter findITerm Y] connect $fire_value
foreach term $fire_loads {
  repoint $term $fire_value
}
[$fire_flop findITerm D] connect $fire
touch $fire
place_at $fire_flop [centre [list $fire_gate]]
place_at $fire_inverter [centre [list $fire_gate]]
lappend register_cells $fire_flop

# Decode pins of the handshake signals
# Outside the handshake cone, each pin that read a valid signal, the ready
# output or the ready register reads the handshake register instead, in the
# same sense. The decode reads them only as their conjunction, write_fire, so
# the substitution gives write_fire_q in its place.
set decode_pins 0
foreach {net sense} [list $address_valid 1 $data_valid 1 $ready_output 1 $ready_inverted 0] {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set cell [$term getInst]
    if {$cell eq $fire_gate || [dict exists $handshake [$cell getName]]} continue
    if {[[$term getMTerm] getName] eq "SI"} continue
    set master [[$cell getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      error "[$cell getName] reads a handshake signal at its D pin"
    }
    repoint $term [expr {$sense ? $fire_value : $fire_inverted}]
    incr decode_pins
  }
}
puts "decode pins moved to write_fire_q: $decode_pins"

# Ready register
# The next write waits until the captured one has been applied.
set ready_next [pin_net $ready_register D]
set ready_gate [new_cell AND2x2_ASAP7_75t_L eco_write_ready_gate]
set ready_gated [new_net eco_write_ready_next]
[$ready_gate findITerm A] connect $ready_next
[$ready_gate findITerm B] connect $fire_inverted
[$ready_gate findITerm Y] connect $ready_gated
repoint [$ready_register findITerm D] $ready_gated
place_at $ready_gate [centre [list $ready_register]]

# Legal sites for the new cells
place_added $block $added

# Clocks
# Each new register takes the free reg_clk leaf of the register file whose
# buffer is nearest. A leaf whose buffers lead up to a clock gate is left out.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc behind_gate {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [pin_net $driver A]
  }
}

set leaves [dict create]
foreach cell [$block getInsts] {
  if {![string match $regs/* [$cell getName]] || $cell in $added} continue
  if {![string match SDF* [[$cell getMaster] getName]]} continue
  set net [pin_net $cell CLK]
  if {[dict exists $leaves [$net getName]] || [behind_gate $net]} continue
  set driver [net_driver $net]
  if {$driver ne ""} { dict set leaves [$net getName] $driver }
}
puts "free reg_clk leaves of the register file: [dict keys $leaves]"
if {[dict size $leaves] == 0} { error "no reg_clk leaf found in the register file" }
foreach flop $register_cells {
  lassign [centre [list $flop]] x y
  set best ""
  dict for {name driver} $leaves {
    lassign [centre [list $driver]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect [$block findNet $best]
  touch [$block findNet $best]
  puts "clock [$flop getName]: $best, [format %.1f [expr {double($best_distance) / $units}]] um from its buffer"
}

# Scan
# The new registers form eight groups by position, one a chain, each stitched
# between the two consecutive stages of its chain that lie nearest, and each
# takes the scan enable of the stage after it. Chain lengths and inversions
# are renumbered in the new chain list.
set chain_file [file dirname $::env(ECO_BASE)]/scan_chains.txt
set channel [open $chain_file]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set stages [dict create]
foreach line $chain_lines {
  if {[string match #* $line]} continue
  lassign [split $line] chain position name
  dict lappend stages $chain $name
}
set chains [lsort -integer [dict keys $stages]]

set ordered [lsort -command {apply {{a b} {
  lassign [centre [list $a]] ax ay
  lassign [centre [list $b]] bx by
  expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} $register_cells]
set groups {}
set count [llength $ordered]
set start 0
for {set group 0} {$group < [llength $chains]} {incr group} {
  set size [expr {$count / [llength $chains] + ($group < $count % [llength $chains])}]
  lappend groups [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
}

set free_chains $chains
set insertions [dict create]
foreach group $groups {
  lassign [centre [list [lindex $group 0]]] fx fy
  lassign [centre [list [lindex $group end]]] lx ly
  set best ""
  foreach chain $free_chains {
    set names [dict get $stages $chain]
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set before [$block findInst [lindex $names $index]]
      set after [$block findInst [lindex $names [expr {$index + 1}]]]
      if {$before eq "NULL" || $after eq "NULL"} continue
      if {![string match SDF* [[$before getMaster] getName]] || ![string match SDF* [[$after getMaster] getName]]} continue
      # only a direct hop, without a lockup latch between
      if {[pin_net $after SI] ne [pin_net $before QN]} continue
      lassign [centre [list $before]] bx by
      lassign [centre [list $after]] ax ay
      set cost [expr {abs($bx - $fx) + abs($by - $fy) + abs($ax - $lx) + abs($ay - $ly)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { error "no chain hop left for a group of new registers" }
  lassign $best chain index
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  dict set insertions $chain [list $index $group]
  set names [dict get $stages $chain]
  set before [inst [lindex $names $index]]
  set after [inst [lindex $names [expr {$index + 1}]]]
  set link [pin_net $after SI]
  foreach flop $group {
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [pin_net $after SE]
    touch [pin_net $after SE]
    touch $link
    set link [pin_net $flop QN]
  }
  repoint [$after findITerm SI] $link
  puts "chain $chain: [llength $group] registers after [lindex $names $index], [format %.1f [expr {double($best_cost) / $units}]] um of hops"
}

# New chain list
set channel [open $build/scan_chains.txt w]
set position 0
set current ""
foreach line $chain_lines {
  if {[string match #* $line]} {
    puts $channel $line
    continue
  }
  lassign [split $line] chain old_position name
  if {$chain ne $current} {
    set current $chain
    set position 0
  }
  puts $channel "$chain $position $name $position"
  incr position
  if {[dict exists $insertions $chain] && [lindex [dict get $insertions $chain] 0] == $old_position} {
    foreach flop [lindex [dict get $insertions $chain] 1] {
      puts $channel "$chain $position [$flop getName] $position"
      incr position
    }
  }
}
close $channel

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/functional_congestion.rpt

# Nets to route
set channel [open $::env(ECO_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Summary
set area 0.0
foreach cell $added {
  set master [$cell getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set report [open $build/reports/functional_eco.txt w]
puts $report "cells added [llength $added]"
puts $report "cell area added [format %.2f $area] um2"
puts $report "pins moved [llength $repointed]"
puts $report "nets to route [dict size $touched]"
foreach cell $added {
  set box [$cell getBBox]
  puts $report "added [$cell getName] [[$cell getMaster] getName] [format {%.3f %.3f} [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]"
}
foreach pin $repointed {
  puts $report "moved $pin"
}
close $report
puts "ECO: [llength $added] cells added, [llength $repointed] pins moved, [dict size $touched] nets to route"
write_db $::env(ECO_TARGET)
