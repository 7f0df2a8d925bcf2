# Metal-only ECO for release 1.3: LAYER.PERR_LANE from the base's spare cells
source flow/platform.tcl
source flow/mode.tcl
read_db $::env(METAL_BASE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Names and signals
set names {}
set cells {}
foreach inst [$block getInsts] {
  lappend names [string map {\\ ""} [$inst getName]]
  lappend cells $inst
}

proc register {pattern} {
  global names cells
  set found [lsearch -all -regexp $names $pattern]
  if {[llength $found] != 1} { error "[llength $found] cells match $pattern, not one" }
  return [lindex $cells [lindex $found 0]]
}

# Function of a standard cell, as AND3 for AND3x1_ASAP7_75t_R
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^([A-Z]+[0-9]*)x} $master -> kind]} { return $kind }
  return $master
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$term getNet]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# A signal is known by the net that its buffers start from.
proc origin {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set cell [driver $net]
    if {$cell eq "" || [kind $cell] ne "BUF"} { return $net }
    set net [pin_net $cell A]
  }
  error "[$net getName]: buffer chain too long"
}

proc same {net other} {
  return [expr {[origin $net] eq [origin $other]}]
}

proc source_cell {net} {
  set cell [driver [origin $net]]
  if {$cell eq ""} { error "[$net getName] has no driving cell" }
  return $cell
}

# Input pins on a signal, behind its buffers too
proc readers {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set cell [$term getInst]
    if {[kind $cell] eq "BUF"} {
      lappend terms {*}[readers [pin_net $cell Y]]
    } else {
      lappend terms $term
    }
  }
  return $terms
}

# Through buffers and inverters back to a flop's QN; the count of inverters
# gives the sense.
proc flop_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set cell [driver $net]
    if {$cell eq ""} { return "" }
    switch [kind $cell] {
      BUF { set net [pin_net $cell A] }
      INV { set net [pin_net $cell A]; set inverted [expr {!$inverted}] }
      default {
        if {[[$cell getMaster] isSequential]} { return [list $cell $inverted] }
        return ""
      }
    }
  }
  return ""
}

proc inputs {cell} {
  set terms {}
  foreach term [$cell getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error "structure not as expected: $message" }
}

# Layer register write
# perr_inject's next state is AND3(~reg_rst, OAI21(strobe_n, write_n, QN),
# OR3(strobe_n, data, write_n)), with strobe_n from write_strobe_q[2] and
# write_n low while an applied write addresses LAYER.
set inject [register {^u_regs/perr_inject\$}]
set inject_n [pin_net $inject QN]
set strobe_n [pin_net [register {^u_regs/write_strobe_q\[2\]\$}] QN]
set next_gate [source_cell [pin_net $inject D]]
expect {[kind $next_gate] eq "AND3"} "perr_inject's D comes from [$next_gate getName], not an AND3"

set hold_gate ""
set data_gate ""
set not_reset ""
foreach term [inputs $next_gate] {
  set net [$term getNet]
  set cell [source_cell $net]
  if {[kind $cell] eq "OAI21" && [same [pin_net $cell B] $inject_n]} {
    set hold_gate $cell
  } elseif {[kind $cell] eq "OR3"} {
    set data_gate $cell
  } else {
    set not_reset $net
  }
}
expect {$hold_gate ne "" && $data_gate ne "" && $not_reset ne ""} "perr_inject's next state lacks its hold, data or reset term"

if {[same [pin_net $hold_gate A1] $strobe_n]} {
  set write_n [pin_net $hold_gate A2]
} else {
  expect {[same [pin_net $hold_gate A2] $strobe_n]} "[$hold_gate getName] does not read write_strobe_q\[2\]"
  set write_n [pin_net $hold_gate A1]
}
set data_found 0
foreach term [inputs $data_gate] {
  set net [$term getNet]
  if {[same $net $strobe_n] || [same $net $write_n]} continue
  lassign [flop_of $net] flop inverted
  expect {$flop ne "" && $inverted} "[$data_gate getName] reads [$net getName], not a register's value"
  expect {[regexp {^u_regs/write_data_q\[16\]\$} [string map {\\ ""} [$flop getName]]]} "[$data_gate getName] does not read write_data_q\[16\]"
  set data_found 1
}
expect {$data_found} "[$data_gate getName] has no data input"

set reset_inverter [source_cell $not_reset]
expect {[kind $reset_inverter] eq "INV"} "the reset term of perr_inject comes from [$reset_inverter getName], not an inverter"
set reset [pin_net $reset_inverter A]
expect {[string match u_clkgen/u_register_reset/* [[source_cell $reset] getName]]} "[$reset getName] is not reg_rst"

set write_data {}
foreach bit {17 18 19} {
  lappend write_data [pin_net [register "^u_regs/write_data_q\\\[$bit\\\]\\\$"] QN]
}

# Layer register read
# A readback term is NOR2(QN, select_n) or an OR pair with QN in an OA gate,
# where select_n is low while the read addresses LAYER. relu's term must see
# the same select.
set select_n ""
foreach term [readers $inject_n] {
  set cell [$term getInst]
  set pin [[$term getMTerm] getName]
  if {![regexp {^OA[0-9]+$} [kind $cell]] || $pin ni {A1 A2}} continue
  set select_n [pin_net $cell [expr {$pin eq "A1" ? "A2" : "A1"}]]
}
expect {$select_n ne ""} "no readback term of perr_inject"
set relu_n [pin_net [register {^u_regs/relu\$}] QN]
set relu_found 0
foreach term [readers $relu_n] {
  set cell [$term getInst]
  if {[kind $cell] ne "NOR2"} continue
  foreach other [inputs $cell] {
    if {$other ne $term && [same [$other getNet] $select_n]} { set relu_found 1 }
  }
}
expect {$relu_found} "relu's readback does not use [$select_n getName]"

# The read load is AND3(read_ready_q, ~reg_rst, axi_arvalid).
set ready_n [pin_net [register {^u_regs/read_ready_q\$}] QN]
set arvalid [[$block findBTerm axi_arvalid] getNet]
set read_load ""
foreach term [readers $ready_n] {
  set inverter [$term getInst]
  if {[kind $inverter] ne "INV"} continue
  foreach gate_term [readers [pin_net $inverter Y]] {
    set cell [$gate_term getInst]
    if {[kind $cell] ne "AND3"} continue
    set port 0
    set reset_input 0
    foreach input [inputs $cell] {
      if {[same [$input getNet] $arvalid]} { set port 1 }
      if {[same [$input getNet] $not_reset]} { set reset_input 1 }
    }
    if {$port && $reset_input} {
      expect {$read_load eq ""} "two read loads"
      set read_load [pin_net $cell Y]
    }
  }
}
expect {$read_load ne ""} "no AND3 of read_ready_q, ~reg_rst and axi_arvalid"

set read_flops {}
foreach bit {17 18 19} {
  lappend read_flops [register "^u_regs/axi_rdata\\\[$bit\\\]\\\$"]
}

# Loader write stage
# Bit 48's loaded value is XOR2(split_parity_q[0] QN, split_inject_q QN),
# and the gate feeds nothing else.
set valid_n [pin_net [register {^u_loader/split_valid_q\$}] QN]
set split_inject_n [pin_net [register {^u_loader/split_inject_q\$}] QN]
set parity_n [pin_net [register {^u_loader/split_parity_q\[0\]\$}] QN]
set parity_gate ""
foreach term [readers $split_inject_n] {
  set cell [$term getInst]
  if {[kind $cell] ne "XOR2"} continue
  foreach other [inputs $cell] {
    if {$other ne $term && [same [$other getNet] $parity_n]} {
      set parity_gate $cell
      set parity_pin $term
    }
  }
}
expect {$parity_gate ne ""} "no XOR2 of split_parity_q\[0\] and split_inject_q"
expect {[llength [readers [pin_net $parity_gate Y]]] == 1} "[$parity_gate getName] has more than one load"

set write_flops {}
foreach bit {48 49 50 51 52 53} {
  lappend write_flops [register "^u_loader/occ_write_data\\\[$bit\\\]\\\$"]
}

# The parity gate must sit in bit 48's next state, two cells before D.
set path_found 0
set stage [source_cell [pin_net [lindex $write_flops 0] D]]
foreach term [inputs $stage] {
  set cell [source_cell [$term getNet]]
  foreach input [inputs $cell] {
    if {[same [$input getNet] [pin_net $parity_gate Y]]} { set path_found 1 }
  }
}
expect {$path_found} "[$parity_gate getName] is not in occ_write_data\[48\]'s next state"

puts "perr_inject: next [$next_gate getName], write_n [$write_n getName], strobe_n [$strobe_n getName], reset [$reset getName]"
puts "readback: select_n [$select_n getName], load [$read_load getName]"
puts "loader: parity gate [$parity_gate getName], valid_n [$valid_n getName], inject_n [$split_inject_n getName]"

# Spares
# A gate is free while every input sits on its cluster's low net, a flop while
# its D does.
set spares [dict create]
foreach name $names inst $cells {
  if {![regexp {^spare_([a-z0-9]+)_(.+)_([0-9]+)$} $name -> cluster kind index]} continue
  set low [$block findNet spare_${cluster}_low]
  if {$low eq "NULL"} { error "no tie net spare_${cluster}_low" }
  set free 1
  foreach term [inputs $inst] {
    if {[[$term getMTerm] getName] in {CLK SE SI}} continue
    if {[$term getNet] ne $low} { set free 0 }
  }
  if {$free} { dict lappend spares $kind [list $inst $cluster] }
}
if {![dict size $spares]} { error "no free spare cell in the base" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The nearest free spare of a kind to a point, by Manhattan distance
set taken {}
set touched [dict create]
set held_nets {}
proc take {role kind point} {
  global spares taken units
  set kind [string tolower $kind]
  if {![dict exists $spares $kind] || ![llength [dict get $spares $kind]]} {
    error "no free spare $kind left for $role"
  }
  lassign $point x y
  set best ""
  foreach entry [dict get $spares $kind] {
    lassign [centre [lindex $entry 0]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  lassign $best inst cluster
  lappend taken [list $role [$inst getName] $cluster [format %.1f [expr {double($best_distance) / $units}]]]
  return $inst
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# Tie nets and spare gates are dont_touch, which forbids moving their pins, so
# the flag is lifted for the edit and put back after it.
proc attach {inst pin net} {
  global held_nets
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc output {inst pin name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "could not create net $name" }
  attach $inst $pin $net
  return $net
}

proc gate {role kind point pins name} {
  set inst [take $role $kind $point]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  if {[$inst findITerm Y] eq "NULL"} { error "[$inst getName] has no output Y" }
  return [output $inst Y $name]
}

# Cut a register's D from its next-state net and return that net.
proc cut {flop name} {
  global block
  set old [pin_net $flop D]
  set net [odb::dbNet_create $block $name]
  attach $flop D $net
  return [list $old $net]
}

# Edit
set_routing
global_route -start_incremental

# PERR_LANE registers
# Three reg_clk spare flops nearest perr_inject hold the field in its own
# sense. Even bits take AO22 and NOR2 with reg_rst, odd bits AOI22 and AND2
# with ~reg_rst, since a cluster has one of each and so holds two bits.
set inject_point [centre $inject]
set lane_flops {}
foreach bit {0 1 2} {
  lappend lane_flops [take "perr_lane\[$bit\]" reg_clk $inject_point]
}
set write_point [middle $lane_flops]
set load [gate lane_load NOR2x1 $write_point [list A $strobe_n B $write_n] perr_lane_load]
set keep [gate lane_keep INVx2 $write_point [list A $load] perr_lane_keep]

set lane_n {}
set lane {}
foreach bit {0 1 2} flop $lane_flops data_n $write_data {
  set point [centre $flop]
  set state_n [pin_net $flop QN]
  if {$bit % 2 == 0} {
    set choice [gate lane_mux_$bit AO22x1 $point [list A1 $load A2 $data_n B1 $keep B2 $state_n] perr_lane_choice_$bit]
    set next [gate lane_next_$bit NOR2x1 $point [list A $reset B $choice] perr_lane_next_$bit]
  } else {
    set choice [gate lane_mux_$bit AOI22x1 $point [list A1 $load A2 $data_n B1 $keep B2 $state_n] perr_lane_choice_$bit]
    set next [gate lane_next_$bit AND2x2 $point [list A $not_reset B $choice] perr_lane_next_$bit]
  }
  attach $flop D $next
  lappend lane_n $state_n
  lappend lane [gate lane_drive_$bit INVx2 $point [list A $state_n] perr_lane_$bit]
}

# Readback in LAYER bits 19:17
# Each bit's D is OR-ed with perr_lane & LAYER selected & read load, which is
# zero whenever the register keeps its value.
set read_point [middle $read_flops]
set select [gate read_select INVx2 $read_point [list A $select_n] perr_lane_read_select]
set read_n [gate read_enable NAND2x1 $read_point [list A $read_load B $select] perr_lane_read_n]
foreach bit {0 1 2} flop $read_flops state_n $lane_n {
  set point [centre $flop]
  set term [gate read_term_$bit NOR2x1 $point [list A $read_n B $state_n] perr_lane_read_$bit]
  lassign [cut $flop perr_lane_read_next_$bit] old new
  set orgate [take read_or_$bit OR2x2 $point]
  $orgate setDoNotTouch 0
  attach $orgate A $old
  attach $orgate B $term
  attach $orgate Y $new
}

# Parity flips at the loader's write stage
# Every flip term carries split_valid_q, so it acts on the loaded value only.
# Bit 48 keeps its XOR2 with the inject input replaced by the inverted flip
# of lane 0. Bits 49 to 53 get an XOR2 or XNOR2 at D, and the flips
# alternate AND3 into XOR2 with NAND3 into XNOR2 to use both kinds of a
# cluster.
set loader_point [middle [concat $write_flops [list [register {^u_loader/split_inject_q\$}]]]]
set literal_n {}
foreach bit {0 1 2} net $lane {
  lappend literal_n [gate lane_literal_$bit INVx2 $loader_point [list A $net] perr_lane_${bit}_n]
}
lassign $lane lane_0 lane_1 lane_2
lassign $literal_n lane_0_n lane_1_n lane_2_n
set flip_low [gate flip_low NOR3x1 $loader_point [list A $valid_n B $split_inject_n C $lane_2] perr_flip_low]
set flip_high [gate flip_high NOR3x1 $loader_point [list A $valid_n B $split_inject_n C $lane_2_n] perr_flip_high]

set flip_0_n [gate flip_0 NAND3x1 [centre $parity_gate] [list A $flip_low B $lane_1_n C $lane_0_n] perr_flip_0_n]
attach $parity_gate [[$parity_pin getMTerm] getName] $flip_0_n

foreach bit {1 2 3 4 5} terms [list \
    [list AND3x1 $flip_low $lane_1_n $lane_0] \
    [list NAND3x1 $flip_low $lane_1 $lane_0_n] \
    [list AND3x1 $flip_low $lane_1 $lane_0] \
    [list NAND3x1 $flip_high $lane_1_n $lane_0_n] \
    [list AND3x1 $flip_high $lane_1_n $lane_0]] {
  set flop [lindex $write_flops $bit]
  set point [centre $flop]
  lassign $terms master a b c
  set flip [gate flip_$bit $master $point [list A $a B $b C $c] perr_flip_$bit]
  lassign [cut $flop perr_flip_next_$bit] old new
  set xor [take parity_$bit [expr {$master eq "AND3x1" ? "XOR2x1" : "XNOR2x1"}] $point]
  $xor setDoNotTouch 0
  attach $xor A $old
  attach $xor B $flip
  attach $xor Y $new
}

# Taken gates stay dont_touch
foreach entry $taken {
  set inst [$block findInst [lindex $entry 1]]
  if {![string match spare_*_reg_clk_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

global_route -end_incremental -allow_congestion -congestion_report_file $reports/metal_congestion.rpt

# Nets to route
set channel [open $::env(METAL_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Registers whose next state changed, for the timing record
set channel [open $::env(METAL_TARGET).endpoints w]
foreach flop [concat $lane_flops $write_flops $read_flops] {
  puts $channel [$flop getName]/D
}
close $channel

# Record of the edit
set channel [open $reports/metal_edit.txt w]
puts $channel "role spare cluster distance_um"
foreach entry $taken {
  puts $channel [join $entry " "]
}
close $channel
puts "metal ECO: [llength $taken] spares taken, [dict size $touched] nets to route"
write_db $::env(METAL_TARGET)
