# Hold buffers for input-port paths, timed one corner a session
set step $::env(PORT_HOLD_STEP)
set margin $::env(PORT_HOLD_MARGIN)

if {$step eq "find"} {
  # Only the corner's libraries and one scene, as sign-off times it. With both
  # corners loaded, a port's delay refers to the register nearest the mean
  # arrival at both, which at FF lay 13.8 ps later than the one nearest the
  # FF mean alone (run 021).
  suppress_message STA 1212
  source flow/eco_procs.tcl
  read_corner_libs $::env(CORNER)
  set tag [string toupper $::env(CORNER)]
  set_thread_count $::env(THREADS)
  read_db $::env(PORT_HOLD_SOURCE)
  read_spef $::env(PORT_HOLD_SOURCE).spef
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc

  set found 0
  set channel [open $::env(PORT_HOLD_PINS) a]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s %s %s %.1f" $end $::env(MODE) $::env(CORNER) [get_property $path slack]]
    incr found
  }
  close $channel
  puts "port hold, $::env(MODE) at $tag: $found endpoints from input ports under $margin ps"
  exit
}

# Edit
# A hold buffer goes in front of each listed endpoint whose setup, with both
# corners loaded, keeps at least twice the margin.
source flow/platform.tcl
source flow/mode.tcl
read_db $::env(PORT_HOLD_SOURCE)
load_mode func
set_parasitics
set_cell_limits
read_spef $::env(PORT_HOLD_SOURCE).spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pins {}
set channel [open $::env(PORT_HOLD_PINS)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set name [lindex $line 0]
  if {$name ni $pins} { lappend pins $name }
}
close $channel

remove_fillers
set_routing
global_route -start_incremental

set added {}
set touched [dict create]
set index 0
foreach name $pins {
  set pin [get_pins $name]

  # An asynchronous reset pin is held by its removal check, which sign-off
  # judges as it stands, and insert_buffer leaves such a net alone.
  if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] in {RESETN SETN}} {
    if {[lindex [array get ::env PORT_HOLD_RESETS] 1] ne "1"} {
      puts "port hold: $name is an asynchronous pin, left to its removal check"
      continue
    }
    # insert_buffer leaves a net into an asynchronous pin alone, so the
    # buffer is made and connected in the database.
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    dict set touched [$net getName] 1
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_HOLD_CELL)] port_hold_$index]
    set new_net [odb::dbNet_create $block port_hold_net_$index]
    $term disconnect
    $term connect $new_net
    foreach cell_term [$cell getITerms] {
      if {[$cell_term isInputSignal]} { $cell_term connect $net }
      if {[$cell_term isOutputSignal]} { $cell_term connect $new_net }
    }
    lassign [$term getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set touched [$new_net getName] 1
    lappend added $cell
    puts "port hold: $::env(PORT_HOLD_CELL) in front of the asynchronous pin $name"
    incr index
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 2 * $margin} {
    error "$name needs a hold buffer but has $setup ps of setup"
  }
  set term [sta::sta_to_db_pin $pin]
  dict set touched [[$term getNet] getName] 1
  lassign [$term getAvgXY] found x y
  insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_hold_$index -net_name port_hold_net_$index
  # insert_buffer appends a number to the names, so the buffer is found as
  # the new driver of the pin.
  set cell NULL
  foreach driver [[$term getNet] getITerms] {
    if {[$driver isOutputSignal]} { set cell [$driver getInst] }
  }
  if {$cell eq "NULL" || ![string match port_hold_* [$cell getName]]} {
    error "no hold buffer drives $name after insert_buffer"
  }
  lappend added $cell
  foreach cell_term [$cell getITerms] {
    set net [$cell_term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
  puts "port hold: $::env(PORT_HOLD_CELL) in front of $name"
  incr index
}

source flow/eco_procs.tcl
place_added $block $added
global_route -end_incremental -allow_congestion -congestion_report_file $reports/port_hold_congestion.rpt

set channel [open $::env(PORT_HOLD_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $::env(PORT_HOLD_TARGET)
puts "port hold: [llength $added] buffers added"
