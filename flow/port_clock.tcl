# Clock arrival of the port registers
# Port budgets count from the mean arrival of clk, and sign-off holds every
# port register to within 5% of the period (46.9 ps) of it. The free
# registers' tree is a stage shorter than the gated ones, so the output port's
# registers came 49 to 59 ps early at SS (run 011). A port register more than
# PORT_CLOCK_WINDOW early gets a buffer of its own between its leaf and its
# clock pin, shared with the other early port registers of that leaf, and a
# second one in front if it is still early. The placement estimate reads about
# 1.2 times the extracted spread, so the window is set in its terms.
source flow/platform.tcl
source flow/mode.tcl
# With PORT_CLOCK_STAGE=global_route the registers are balanced again on the
# global routes, after the global-route repair and clock split. On the
# four-column core that repair left the load port's head registers 52 ps
# early against 30 ps after the tree (run 028).
set stage [expr {[info exists ::env(PORT_CLOCK_STAGE)] ? $::env(PORT_CLOCK_STAGE) : "clock_tree"}]
set label [expr {$stage eq "clock_tree" ? "" : "${stage}_"}]
read_db $build/$stage.odb
load_mode func
set_parasitics
set_cell_limits
if {$stage eq "global_route"} {
  set_routing
  global_route -start_incremental
  # insert_buffer legalizes each buffer, which crashed in a session that had
  # not placed anything yet, so the legal placement is taken in first.
  detailed_placement
  proc estimate {} { estimate_parasitics -global_routing }
} else {
  proc estimate {} { estimate_parasitics -placement }
}
estimate

set window $::env(PORT_CLOCK_WINDOW)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of clk registers
proc clock_pin {inst} {
  if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { return "" }
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "clk"} { return "" }
  return $pin
}

set registers {}
foreach inst [get_cells -hierarchical *] {
  set pin [clock_pin $inst]
  if {$pin ne ""} { lappend registers $pin }
}

# Port registers
# Clock, reset and mode pins are no data ports. The divider is clocked at the
# root by design (flow/cts.tcl) and stays there.
set port_pins [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk rst_n reg_rst_n test_mode scan_en}} continue
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[$end is_top_level_port]} continue
    set pin [clock_pin [$end instance]]
    if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
  }
}
set divider_pin [get_pins {u_clkgen/divider_q$_DFF_P_/CLK}]
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[$start is_top_level_port]} continue
    set pin [clock_pin [$start instance]]
    if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
  }
}
dict unset port_pins [get_full_name $divider_pin]

proc mean_arrival {} {
  global registers
  set sum 0.0
  foreach pin $registers { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $registers]}]
}

proc report_spread {label} {
  global port_pins
  set mean [mean_arrival]
  set low 1e9
  set high -1e9
  foreach pin [dict values $port_pins] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  set channel [open $::reports/port_clock_$label.txt w]
  foreach {name pin} $port_pins {
    puts $channel [format "%8.1f %s" [expr {[get_property $pin arrival_max_rise] - $mean}] $name]
  }
  close $channel
  puts [format "%s: %d port registers from %.1f to %.1f ps around the mean arrival of %.1f ps (placement estimate, SS)" \
    $label [dict size $port_pins] $low $high $mean]
}
report_spread ${label}before

# Delay buffers
set added 0
for {set round 1} {$round <= 2} {incr round} {
  set mean [mean_arrival]
  set early [dict create]
  foreach {name pin} $port_pins {
    if {[get_property $pin arrival_max_rise] >= $mean - $window} continue
    set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    dict lappend early [[$term getNet] getName] $pin
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name port_clock_${label}${round}_$added -net_name port_clock_${label}${round}_${added}_net
    incr added
  }
  estimate
  puts "round $round: [dict size $early] leaf groups of early port registers buffered"
}
report_spread ${label}after

detailed_placement
if {$stage eq "global_route"} {
  global_route -end_incremental -congestion_report_file $reports/congestion_port_clock.rpt
}
check_placement -verbose
write_db $build/$stage.odb
