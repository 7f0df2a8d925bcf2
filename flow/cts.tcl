# Clock tree
source flow/platform.tcl
read_db $build/place.odb
read_modes
set_parasitics
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Register clock source
# The divider, its output inverter and the mux are moved next to the clock pin,
# where the root side buffer will clock them.
set divider [$block findInst {u_clkgen/divider_q$_DFF_P_}]
set mux [$block findInst u_clkgen/u_clock_mux/u_mux]
if {$divider eq "NULL" || $mux eq "NULL"} {
  error "the register clock divider or mux is missing"
}
set divider_output NULL
foreach term [[[$mux findITerm B1] getNet] getITerms] {
  if {[$term isOutputSignal]} { set divider_output [$term getInst] }
}

# The divider's scan lockup latch goes with it but stays on the port net, ahead
# of the divider, so that it closes before the divider launches.
set divider_lockup NULL
foreach term [[[$divider findITerm QN] getNet] getITerms] {
  if {[$term isInputSignal] && [string match DLL* [[[$term getInst] getMaster] getName]]} {
    set divider_lockup [$term getInst]
  }
}
if {$divider_lockup eq "NULL"} {
  error "the divider's scan output has no lockup latch"
}

# All three are sized up or made LVT, because every reg_clk register waits on
# their delay.
set db [ord::get_db]
$divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
$divider_output swapMaster [$db findMaster INVx6_ASAP7_75t_L]
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
set offset 0
foreach inst [list $divider $divider_output $mux $divider_lockup] {
  $inst setLocation [expr {$pin_x - 6 * $dbu + $offset}] [expr {$pin_y - 3 * $dbu}]
  incr offset [expr {[[$inst getMaster] getWidth] + $dbu / 2}]
}

# Clock gates
# Each gate will drive the first level of its own tree, where the tree builder
# would put a BUFx12, so every gate becomes an ICGx8DC.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
  }
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers they talk to. Their pins are taken off the clock now
# and hung on the nearest register leaf once the tree is built.
set sram_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}
if {[llength $sram_pins] != 8} {
  error "found [llength $sram_pins] SRAM clock pins, the design has 8"
}

# Trunk and gate tap
# The free registers and the clk gates hang on two BUFx16f of our own, so that
# the tree builder gives each group a tree of its own. The gates' tree starts
# from the trunk after the tree is built, one stage ahead of the free
# registers' second level. Both are made with odb, because the tree builder
# skips a net that already has a buffer from insert_buffer (CTS-0105).
proc add_tap {name x y loads} {
  global block db clock_net
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $clock_net
  [$inst findITerm Y] connect $net
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return $inst
}

# Gates named in CLOCK_GATES_ROOT hang on a third tap, which is fed from the
# pin after the tree is built (Gate root tap, below).
set root_gates [expr {[info exists ::env(CLOCK_GATES_ROOT)] ? $::env(CLOCK_GATES_ROOT) : {}}]
set free_loads {}
set gate_loads {}
set root_gate_loads {}
foreach term [$clock_net getITerms] {
  if {[$term isOutputSignal]} continue
  set inst [$term getInst]
  if {$inst eq $divider || $inst eq $mux || $inst eq $divider_lockup} continue
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_loads $term
  } elseif {[string map {\\ {}} [$inst getName]] in $root_gates} {
    lappend root_gate_loads $term
  } else {
    lappend gate_loads $term
  }
}
if {[llength $root_gate_loads] != [llength $root_gates]} {
  error "found [llength $root_gate_loads] of the [llength $root_gates] gates of CLOCK_GATES_ROOT on clk"
}
set trunk [add_tap clock_trunk $pin_x [expr {$pin_y - 6 * $dbu}] $free_loads]
set gate_tap [add_tap clock_gate_tap [expr {$pin_x + 4 * $dbu}] [expr {$pin_y - 6 * $dbu}] $gate_loads]
set tapped {}
foreach term $gate_loads { lappend tapped [[$term getInst] getName] }

set tree_nets [list clock_trunk_net clock_gate_tap_net [[[$mux findITerm Y] getNet] getName]]
if {[llength $root_gate_loads]} {
  set root_tap [add_tap clock_gate_root_tap [expr {$pin_x - 4 * $dbu}] [expr {$pin_y - 6 * $dbu}] $root_gate_loads]
  lappend tree_nets clock_gate_root_tap_net
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Tree
# Clock buffers are LVT. The tree is built without non-default rules, because
# repair after the tree stops on them (ODB-0445), and without matching
# insertion delay, which added a chain of 13 BUFx12 ahead of the registers.
# Leaf clusters of 14 sinks within 35 um kept the clock-pin transition near
# 80 ps at SS, where clusters of 20 within 50 um reached 132 ps. Routed, a
# BUFx8 leaf of 14 array registers still reached 61.7 ps at TT against 60, so
# every leaf is a BUFx12 and clusters are 12 sinks within 30 um.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -distance_between_buffers 60 -no_insertion_delay -apply_ndr none -repair_clock_nets \
  -clk_nets [join $tree_nets]

# Port net repeaters
# The tree builder moves each tap to the root of its tree, and its long-wire
# repair may then put a repeater on the port net. The root buffers at the pin
# below take its place, so a repeater there goes.
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || ![string match wire* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $clock_net
  }
  puts "port net repeater [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Divider and mux at the root
# Both stayed on the port net, out of the tree, and get a buffer of their own
# at the pin.
insert_buffer -net clk -load_pins [get_pins {u_clkgen/divider_q$_DFF_P_/CLK u_clkgen/u_clock_mux/u_mux/A1}] \
  -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 4}]] \
  -buffer_name clock_root_side -net_name clock_root_side_net

# Divider scan output
# The divider's lockup latch feeds the last stage of its chain, which may lie
# across the core. A buffer of its own at the divider keeps that load off the
# reg_clk source.
set scan_loads {}
foreach term [[[$divider findITerm QN] getNet] getITerms] {
  if {[$term isInputSignal] && [$term getInst] ne $divider_output} {
    lappend scan_loads [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
lassign [$divider getLocation] divider_x divider_y
insert_buffer -net [[[$divider findITerm QN] getNet] getName] -load_pins $scan_loads \
  -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($divider_x) / $dbu}] [expr {double($divider_y) / $dbu - 2}]] \
  -buffer_name divider_scan_out -net_name divider_scan_out_net

# Tree roots into their drivers
# The tree builder puts a root buffer at the centre of every tree. The taps and
# the gates take its place and its loads, a stage less on every path. A gate
# moves there too, to the centre of its own sinks, so that its tree starts
# where the tree builder planned it.
proc absorb_root {inst output} {
  set net [[$inst findITerm $output] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] != 1} return
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf* [$buffer getName]]} return
  set buffered [[$buffer findITerm Y] getNet]
  set location [$buffer getLocation]
  [$inst findITerm $output] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  [$inst findITerm $output] connect $buffered
  $inst setLocation {*}$location
}
absorb_root $trunk Y
absorb_root $gate_tap Y
if {[llength $root_gates]} { absorb_root $root_tap Y }
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { absorb_root $inst GCLK }
}

# Gate tap on the trunk
[$gate_tap findITerm A] disconnect
[$gate_tap findITerm A] connect [[$trunk findITerm Y] getNet]

# Root buffer at the pin
# The trunk now stands at the centre of the registers, about 86 um from the
# pin. A BUFx16f at the pin drives that wire, so that the port and the
# divider's lockup latch see a short net.
insert_buffer -net clk -load_pins [get_pins clock_trunk/A] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {double($pin_x) / $dbu + 3}] [expr {double($pin_y) / $dbu - 4}]] \
  -buffer_name clock_root -net_name clock_root_net
[[$trunk findITerm A] getNet] setSigType CLOCK

# Gate root tap
# On the four-column core the clock pin is on the north edge, the trunk at the
# core's centre 78 um south of it, and the accumulator and requantizer gates
# back north near the pin, so on the gate tap their clock ran down to the
# trunk and up again. The accumulator registers were the latest of clk (343.4
# ps at SS in run 029), and their hold from the column sums on the free tree
# the tightest (+1.7 ps at FF). Their tap is fed from the root buffer beside
# the trunk instead, through a BUFx16f of its own at the pin. Without that
# stage the groups came 15 to 60 ps before the free registers, and the load
# port's registers 30 ps after the mean.
if {[llength $root_gates]} {
  [$root_tap findITerm A] disconnect
  [$root_tap findITerm A] connect [[$trunk findITerm A] getNet]
  insert_buffer -net [[[$trunk findITerm A] getNet] getName] -load_pins [get_pins clock_gate_root_tap/A] \
    -buffer_cell BUFx16f_ASAP7_75t_L -location [list [expr {double($pin_x) / $dbu - 3}] [expr {double($pin_y) / $dbu - 4}]] \
    -buffer_name clock_gate_root -net_name clock_gate_root_net
  [[$root_tap findITerm A] getNet] setSigType CLOCK
}

# Far gates on the trunk's second level
# Gates far from the centre reach their own tree's buffers over long wires. A
# gate more than 20 um nearer to one of the trunk's second-level buffers than
# to its driver moves onto that buffer's net, where it takes the place of a
# third level.
set second_level {}
foreach term [[[$trunk findITerm Y] getNet] getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match clkbuf* [$inst getName]]} { lappend second_level $inst }
}
proc separation {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}
foreach name $tapped {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set driver NULL
  foreach term [[$clock_pin getNet] getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  set current [separation $inst $driver]
  set best NULL
  set nearest 1e12
  foreach buffer $second_level {
    set length [separation $inst $buffer]
    if {$length < $nearest} {
      set nearest $length
      set best $buffer
    }
  }
  if {$nearest + 20 * $dbu < $current} {
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    puts [format "%-50s from %s (%.0f um) to %s (%.0f um)" $name [$driver getName] \
      [expr {double($current) / $dbu}] [$best getName] [expr {double($nearest) / $dbu}]]
  }
}

# Registers between tree levels
# The tree builder leaves a register now and then on a net that also drives
# clock buffers. There it is clocked a stage early, on the slow edge of a
# heavily loaded net (77 ps at TT in run 011). Each such register moves to the
# nearest buffer on its net.
set strays 0
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    set buffers {}
    set registers {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers $term
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach term $registers {
      set inst [$term getInst]
      set best NULL
      set nearest 1e12
      foreach buffer $buffers {
        set length [separation $inst $buffer]
        if {$length < $nearest} {
          set nearest $length
          set best $buffer
        }
      }
      $term disconnect
      $term connect [[$best findITerm Y] getNet]
      incr strays
      incr moved
      puts "[$inst getName] from [$net getName] to [[[$best findITerm Y] getNet] getName] ([expr {$nearest / $dbu}] um)"
    }
  }
  if {!$moved} break
}
puts "registers moved from inner tree nets to a leaf: $strays"

# SRAMs on the register leaves
# A leaf qualifies when buffers alone lead back to the port, so no SRAM is
# clocked through a clock gate or from reg_clk.
proc from_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {![from_port $output]} continue
  set registers 0
  foreach term [$output getITerms] {
    if {[string match SDF* [[[$term getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers} {
    lappend leaves [list $output {*}[$inst getLocation]]
  }
}
set channel [open $reports/sram_clock.txt w]
foreach term $sram_pins {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $term connect $best
  puts $channel [format "%-20s %-28s %6.1f um" [[$term getInst] getName] [$best getName] [expr {double($nearest) / $dbu}]]
}
close $channel

# Register clock gates at the root
# The tree builder hangs the two reg_clk gates at the depth of the free
# reg_clk registers. They move up onto the output of the reg_clk root buffer,
# and leaves left without loads go.
set register_root NULL
foreach term [[[$mux findITerm Y] getNet] getITerms] {
  if {[$term isInputSignal] && [string match clkbuf* [[$term getInst] getName]]} {
    set register_root [[[$term getInst] findITerm Y] getNet]
  }
}
if {$register_root eq "NULL"} {
  error "the reg_clk tree has no root buffer"
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $tapped || [string map {\\ {}} [$inst getName]] in $root_gates} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $register_root
  puts "[$inst getName] on [$register_root getName]"
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}

# Register clock root buffer
# The tree builder leaves the mux at the centre of the reg_clk tree, so the
# divider's inverter at the pin drove 66.5 um to it on the four-column core,
# and the mux's output reached a transition of 113 ps (run 028). With
# CLOCK_REGISTER_ROOT the mux returns beside the inverter, and a BUFx16f
# beside it drives the wire to the tree's root.
if {[lindex [array get ::env CLOCK_REGISTER_ROOT] 1] eq "1"} {
  lassign [$divider_output getLocation] inverter_x inverter_y
  $mux setLocation [expr {$inverter_x + [[$divider_output getMaster] getWidth] + $dbu / 2}] $inverter_y
  set loads {}
  foreach term [[[$mux findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { lappend loads [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] }
  }
  lassign [$mux getLocation] mux_x mux_y
  insert_buffer -net [[[$mux findITerm Y] getNet] getName] -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 2}]] \
    -buffer_name reg_clock_root -net_name reg_clock_root_net
  foreach term [[[$mux findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { [[[$term getInst] findITerm Y] getNet] setSigType CLOCK }
  }
}

detailed_placement
check_placement -verbose
write_db $build/clock_tree.odb
