# Endpoint slacks and the clock network, shared by the recovery sessions

# Endpoints of one mode under a slack limit, with their worst paths
# Each value is {slack_ps pin_names pins}, the worst over path groups, and the
# key is {scene check pin}. Slacks come back from the timer in seconds.
proc endpoint_slacks {mode setup_limit hold_limit} {
  set slacks [dict create]
  foreach corner {ss ff} {
    foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
      set scene ${mode}_$corner
      foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $limit] {
        set slack [expr {[$end slack] * 1e12}]
        set key [list $scene $check [get_full_name [$end pin]]]
        if {[dict exists $slacks $key] && [lindex [dict get $slacks $key] 0] <= $slack} continue
        set pins [[$end path] pins]
        dict set slacks $key [list $slack [lmap pin $pins { get_full_name $pin }] $pins]
      }
    }
  }
  return $slacks
}

proc write_slacks {slacks file} {
  set channel [open $file w]
  dict for {key value} $slacks {
    puts $channel [list {*}$key {*}[lrange $value 0 1]]
  }
  close $channel
}

proc read_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line scene check pin slack pins
    dict set slacks [list $scene $check $pin] [list $slack $pins]
  }
  close $channel
  return $slacks
}

# Pins over their max_transition in each scene, by the timer's own limits
# Each value is {slew_ps {}} under the key {scene slew pin}, as for endpoints.
proc slew_violations {mode} {
  global build
  set slews [dict create]
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    set file $build/slew_violations_[pid].txt
    tee -file $file -quiet [list report_check_types -max_slew -violators -scenes $scene]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)$} $line -> pin slew]} {
        dict set slews [list $scene slew $pin] [list $slew {}]
      }
    }
    close $channel
    file delete $file
  }
  return $slews
}

# Worst slack and total negative slack of each scene and check
proc slack_summary {mode} {
  set summary {}
  foreach corner {ss ff} {
    foreach {check side} {setup -max hold -min} {
      lappend summary [list ${mode}_$corner $check [sta::worst_slack -scene ${mode}_$corner $side] \
        [sta::total_negative_slack -scene ${mode}_$corner $side]]
    }
  }
  return $summary
}

# Clock network
# Every cell with a pin on a clock net: buffers, clock gates and the registers
# and macros that they clock. The whole clock generator (divider, clock mux and
# reset synchronizers) is added by name, since the divided clock leaves it from
# a register. So is every other load on the generator's nets, because the
# divider's scan-out buffer, once swapped, moved reg_clk by 0.04 ps.
proc clock_network {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      dict set cells [$inst getName] 1
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match u_clkgen/* [$inst getName]]} continue
    dict set cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach term [[$output getNet] getITerms] { dict set cells [[$term getInst] getName] 1 }
    }
  }
  return $cells
}

# Flavours from the fastest to the slowest, by master suffix
set vt_suffixes {SL L R}

proc vt_split {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base suffix]} {
    return [list $base $suffix]
  }
  return {}
}

# Database name of a timer instance, with the escapes that odb keeps
proc db_name {inst} {
  return [[sta::sta_to_db_inst $inst] getName]
}

# Cells on every net of a path's cells, the endpoint's clock pin included
# Side inputs count too, because the timer merges the slews of all inputs at a
# gate's output. A swap behind a side input moved hold on an SRAM pin by 0.006 ps.
proc path_neighbours {pins} {
  set cells {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} { lappend cells [$pin instance] }
  }
  return [net_neighbours $cells [lmap pin $pins { $pin net }]]
}

# Cells on every net of an endpoint's whole fan-in cone, back to the registers
# and ports that start it, so that nothing which the endpoint's timing depends
# on can change
proc cone_neighbours {endpoint} {
  set cells [get_fanin -to $endpoint -flat -only_cells]
  if {![$endpoint is_top_level_port]} { lappend cells [$endpoint instance] }
  return [net_neighbours $cells [list [$endpoint net]]]
}

proc net_neighbours {cells nets} {
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] { lappend nets [$pin net] }
  }
  set names [dict create]
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_top_level_port]} { dict set names [db_name [$pin instance]] 1 }
    }
  }
  return [dict keys $names]
}

# Cells on a net with a slew violation and on the nets of its driver
proc slew_neighbours {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  } else {
    set net [$pin net]
  }
  if {$net eq "" || $net eq "NULL"} {
    error "$name is over its slew limit and is on no net"
  }
  set drivers {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[$other is_driver] && ![$other is_top_level_port]} { lappend drivers [$other instance] }
  }
  return [net_neighbours $drivers [list $net]]
}
