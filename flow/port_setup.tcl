# Input-port setup paths behind hold buffers, on the routed database
# The hold repairs of the earlier stages put hold buffers after a port's input
# buffer, where every load of the port waits for them, while the loads that
# needed them are the port's direct captures. On the derivative load_dest[1]
# passed two hold buffers after its input buffer on the way to the loader's
# ready register, whose setup then missed by 3.7 ps at SS at sign-off (run
# 034), where its hold had 86.7 ps at FF.
#
# PORT_SETUP_STEP=find times func at SS, one corner a session as sign-off
# does, and lists each input-port endpoint under PORT_SETUP_MARGIN (ps) of
# setup whose path runs from the input buffer through hold buffers alone into
# its first logic cell. That cell's pin moves onto the input buffer's output,
# ahead of the hold buffers, which keep their other loads.
# PORT_SETUP_STEP=edit makes the moves and lists the nets to route again.
# Sign-off judges the result; the stage itself times nothing after the move.
set step $::env(PORT_SETUP_STEP)
set margin $::env(PORT_SETUP_MARGIN)
set moves_file $::env(PORT_SETUP_MOVES)

proc master_of {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getMaster]
}

if {$step eq "find"} {
  suppress_message STA 1212
  source flow/eco_procs.tcl
  read_corner_libs $::env(CORNER)
  set_thread_count $::env(THREADS)
  read_db $::env(PORT_SETUP_SOURCE)
  read_spef $::env(PORT_SETUP_SOURCE).spef
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
  set tag "$::env(MODE) at [string toupper $::env(CORNER)]"
  set moves {}
  set channel [open $moves_file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $margin] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    # Cells along the path, each with the pin that the path enters
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
      lappend cells [list [get_full_name [$pin instance]] $pin]
    }
    # A hold buffer is named holdN in whichever module it stands, as
    # u_loader/hold1828 behind release 1.3's load_dest[1] input buffer.
    set state port
    set found ""
    foreach entry $cells {
      lassign $entry name pin
      set master [[master_of $pin] getName]
      set buffer [string match BUF* $master]
      set hold [expr {$buffer && [regexp {(^|/)hold[0-9]+$} $name]}]
      if {$state eq "port"} {
        if {$buffer && [string match input* $name]} {
          set state input
          set input $name
        } elseif {!$hold} {
          break
        }
      } elseif {$state in {input hold}} {
        if {$hold} {
          set state hold
        } elseif {$state eq "hold"} {
          set found [get_full_name $pin]
          break
        } else {
          break
        }
      }
    }
    if {$found eq ""} {
      puts [format "port setup, %s: %s from %s, %.1f ps, no hold buffer between its input buffer and its logic" \
        $tag $end [get_full_name $start] $slack]
      continue
    }
    if {$found in $moves} continue
    lappend moves $found
    puts $channel "$found $input"
    puts [format "port setup, %s: %s from %s, %.1f ps: %s onto %s/Y" $tag $end [get_full_name $start] $slack $found $input]
  }
  close $channel
  puts "port setup, $tag: [llength $moves] pins to move"
  exit
}

# Edit
source flow/platform.tcl
source flow/mode.tcl
read_db $::env(PORT_SETUP_SOURCE)
load_mode func
set_parasitics
set block [ord::get_db_block]
remove_fillers
set_routing
global_route -start_incremental
set touched [dict create]
set channel [open $moves_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name input
  set term [sta::sta_to_db_pin [get_pins $name]]
  set buffer [$block findInst $input]
  if {$buffer eq "NULL"} {
    error "input buffer $input does not exist"
  }
  set net [[$buffer findITerm Y] getNet]
  dict set touched [[$term getNet] getName] 1
  dict set touched [$net getName] 1
  $term disconnect
  $term connect $net
  puts "port setup: $name onto [$net getName]"
}
close $channel
global_route -end_incremental -allow_congestion -congestion_report_file $reports/port_setup_congestion.rpt
set channel [open $::env(PORT_SETUP_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $::env(PORT_SETUP_TARGET)
