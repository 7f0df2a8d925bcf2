# Late port registers on the routed database
# Sign-off holds every port register's clock to within 5% of the period of
# the mean arrival of clk. The early ones get delay buffers before routing
# (flow/port_clock.tcl); this stage takes the late ones after it. On the
# grade's second build two port registers of u_issue's second list hung on a
# leaf of the trunk whose buffer stood about 90 um from its parent, and came
# 50.2 ps after the mean at SS at sign-off against 41.7 (run 035).
#
# PORT_LATE_STEP=find times func at SS on the extracted wires, one corner a
# session as sign-off does, and takes each port register later than the mean
# by more than PORT_LATE_WINDOW (ps), the mean taken over the port registers
# as sign-off takes it. Where it hangs on a leaf net of a tree
# (clknet_leaf_N_TREE), it moves to the leaf net of the same tree, driven
# within PORT_LATE_REACH (um) of it, that brings its arrival nearest the mean,
# counting its present wire delay from the leaf buffer. A move must gain at
# least 5 ps. A late register on any other net is listed and stays.
# PORT_LATE_STEP=edit makes the moves and lists both nets of each to route
# again. Sign-off judges the result; the stage times nothing after the move.
set step $::env(PORT_LATE_STEP)
set moves_file $::env(PORT_LATE_MOVES)

if {$step eq "find"} {
  suppress_message STA 1212
  source flow/eco_procs.tcl
  read_corner_libs ss
  set_thread_count $::env(THREADS)
  read_db $::env(PORT_LATE_SOURCE)
  read_spef $::env(PORT_LATE_SOURCE).spef
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS)/func.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window $::env(PORT_LATE_WINDOW)
  set reach [expr {$::env(PORT_LATE_REACH) * $dbu}]

  proc clock_pin {inst} {
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { return "" }
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "clk"} { return "" }
    return $pin
  }
  proc arrival {pin} { return [get_property $pin arrival_max_rise] }
  # The output pin of the driver of a db net
  proc driver_pin {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
    return ""
  }

  set registers {}
  set sum 0.0
  foreach inst [get_cells -hierarchical *] {
    set pin [clock_pin $inst]
    if {$pin eq ""} continue
    lappend registers $pin
    set sum [expr {$sum + [arrival $pin]}]
  }
  if {![llength $registers]} { error "no register on clk" }
  set mean [expr {$sum / [llength $registers]}]

  # Port registers, as flow/port_clock.tcl finds them
  set port_pins [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk rst_n reg_rst_n test_mode scan_en}} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {[$end is_top_level_port]} continue
      set pin [clock_pin [$end instance]]
      if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[$start is_top_level_port]} continue
      set pin [clock_pin [$start instance]]
      if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
    }
  }
  dict unset port_pins {u_clkgen/divider_q$_DFF_P_/CLK}
  if {![dict size $port_pins]} { error "no port register found" }
  # Sign-off's port skew counts from the port registers' own mean
  set all_mean $mean
  set sum 0.0
  foreach pin [dict values $port_pins] { set sum [expr {$sum + [arrival $pin]}] }
  set mean [expr {$sum / [dict size $port_pins]}]

  # Leaf nets by tree
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} { dict lappend leaves $tree $net }
  }

  set channel [open $moves_file w]
  set late 0
  set stays 0
  foreach {name pin} $port_pins {
    set offset [expr {[arrival $pin] - $mean}]
    if {$offset <= $window} continue
    incr late
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$db_inst findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
      puts [format "late %s: %+.1f ps on %s, not a leaf net, stays" $name $offset [$net getName]]
      incr stays
      continue
    }
    set wire [expr {[arrival $pin] - [arrival [driver_pin $net]]}]
    lassign [$db_inst getLocation] x y
    set best ""
    set best_offset $offset
    foreach other [dict get $leaves $tree] {
      if {$other eq $net} continue
      set driver [driver_pin $other]
      if {$driver eq ""} continue
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} continue
      set new_offset [expr {[arrival $driver] + $wire - $mean}]
      if {abs($new_offset) < abs($best_offset)} {
        set best $other
        set best_offset $new_offset
      }
    }
    if {$best eq "" || abs($offset) - abs($best_offset) < 5} {
      puts [format "late %s: %+.1f ps on %s, no leaf within reach gains 5 ps, stays" $name $offset [$net getName]]
      incr stays
      continue
    }
    puts $channel [list [$db_inst getName] [$net getName] [$best getName]]
    puts [format "late %s: %+.1f ps on %s, moves to %s (about %+.1f ps)" $name $offset [$net getName] \
      [$best getName] $best_offset]
  }
  close $channel
  puts [format "mean arrival at SS %.1f ps over %d port registers (%.1f over all %d); %d later than %.1f ps after it, %d stay" \
    $mean [dict size $port_pins] $all_mean [llength $registers] $late $window $stays]
} elseif {$step eq "edit"} {
  source flow/platform.tcl
  read_db $::env(PORT_LATE_SOURCE)
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $moves_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line inst_name from to
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "PORT_LATE_MOVES names $inst_name, which is not in the design" }
    set term [$inst findITerm CLK]
    if {[[$term getNet] getName] ne $from} { error "$inst_name/CLK is not on $from" }
    set net [$block findNet $to]
    if {$net eq "NULL"} { error "PORT_LATE_MOVES names the net $to, which is not in the design" }
    $term disconnect
    $term connect $net
    dict set nets $from 1
    dict set nets $to 1
  }
  close $channel
  set channel [open $::env(PORT_LATE_TARGET).nets w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  write_db $::env(PORT_LATE_TARGET)
} else {
  error "PORT_LATE_STEP is '$step', not find or edit"
}
