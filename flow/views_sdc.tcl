# Stand-alone constraints of one mode at one corner
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set tag [string toupper $corner]
set build $::env(BUILD)
set original $::env(CONSTRAINTS)/$mode.sdc
set resolved $build/views_resolved_${mode}_$corner.sdc
set record $build/views_ports_${mode}_$corner.txt
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Liberty of this corner
source flow/eco_procs.tcl
read_corner_libs $corner

# Layout and parasitics
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
read_spef $::env(VIEWS_DIR)/${top}_$corner.spef
# The sign-off helper propagates the clocks and refers to registers only once
# the tree is marked as built.
set ::clock_tree_built 1

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Constraints, refused if they name an object that does not exist
proc read_constraints {path log} {
  tee -file $log -quiet [list read_sdc $path]
  if {[regexp -line {^\[WARNING STA-\d+\].*not found} [read_text $log]]} {
    error "$path names objects that do not exist, see $log"
  }
  sta::find_requireds
}

# Port timing as {port/direction/transition/side/clock/kind time}
# Inputs give their arrival, outputs their arrival and required time. Of
# several paths the worst is kept. An input that reaches no endpoint has no
# required time, which the timer gives as 0 in one session and leaves out in
# another, so inputs' required times are not used. The supply ports have no
# vertex.
proc port_times {} {
  set times {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]/$direction
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    if {$vertex eq ""} continue
    set kinds [expr {$direction eq "input" ? "arrival" : "arrival required"}]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ \S+ (\S+)} [$path tag] -> clock]} {
            error "[get_full_name $port]: path tag [$path tag] names no clock"
          }
          foreach kind $kinds {
            set time [sta::time_sta_ui [$path $kind]]
            if {abs($time) > 1e30} continue
            set key $name/$transition/$side/$clock/$kind
            set worse [expr {($kind eq "arrival") == ($side eq "max") ? "max" : "min"}]
            if {[dict exists $times $key]} {
              set time [tcl::mathfunc::$worse $time [dict get $times $key]]
            }
            dict set times $key $time
          }
        }
        $paths finish
      }
    }
  }
  return $times
}

# Latency of a clock's rising edge at a pin, late (max) or early (min)
proc clock_latency {pin clock side} {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set found {}
  set paths [[lindex [$pin vertices] end] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "$clock does not reach [get_full_name $pin] as a propagated clock"
  }
  return [tcl::mathfunc::$side {*}$found]
}

if {$step eq "resolve"} {
  # Reference registers of the port delays, as the sign-off helper picks them
  set references {}
  proc note_reference {command operation} {
    global references
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    set at [lsearch -exact $command -reference_pin]
    if {$at < 0} {
      error "[lindex $command 0] on $clock without a reference pin"
    }
    set pin [lindex $command $at+1]
    dict set references $clock [get_full_name $pin] $pin
  }
  trace add execution ::sta::set_input_delay enter note_reference
  trace add execution ::sta::set_output_delay enter note_reference
  read_constraints $original $build/views_resolve_read_${mode}_$corner.log
  trace remove execution ::sta::set_input_delay enter note_reference
  trace remove execution ::sta::set_output_delay enter note_reference

  # Reference arrivals, late and early, less those at the clock's source
  # A generated clock starts where it is defined, with the latency of its
  # master up to that pin, and port delays on it count from there.
  set arrivals {}
  set generated 0
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "$clock is referred to [dict size $pins] registers: [dict keys $pins]"
    }
    set pin [lindex [dict values $pins] 0]
    set figures [list [lindex [dict keys $pins] 0] [mean_clock_arrival $clock] \
                   [clock_latency $pin $clock max] [clock_latency $pin $clock min]]
    set object [sta::find_clock $clock]
    if {[$object is_generated]} {
      set sources [$object sources]
      if {[llength $sources] != 1} {
        error "$clock has [llength $sources] source pins"
      }
      set source [lindex $sources 0]
      lappend figures [get_full_name $source] [clock_latency $source $clock max] [clock_latency $source $clock min]
      set generated 1
    } else {
      lappend figures {} 0.0 0.0
    }
    dict set arrivals $clock $figures
  }
  if {![dict size $arrivals]} {
    error "$original sets no port delay against a reference pin"
  }

  # Rewrite the port delays
  # Everything up to the helper's source line is kept. After it, each delay
  # on a reference pin becomes one on the clock alone, and each block that
  # holds such delays gets a line on its figures below its heading.
  set lines [split [string trimright [read_text $original] \n] \n]
  set start [lsearch -regexp $lines {^source\s}]
  if {$start < 0 || [llength [lsearch -all -regexp $lines {^source\s}]] != 1} {
    error "$original does not source the sign-off helper exactly once"
  }
  set head [lrange $lines 1 $start-1]
  while {[lindex $head 0] eq ""} {
    set head [lrange $head 1 end]
  }
  while {[lindex $head end] eq ""} {
    set head [lrange $head 0 end-1]
  }

  set clocks {}
  set blocks {}
  set block {}
  foreach line [concat [lrange $lines $start+1 end] {{}}] {
    if {$line ne ""} {
      lappend block $line
      continue
    }
    if {[llength $block]} {
      lappend blocks $block
    }
    set block {}
  }

  set body {}
  foreach block $blocks {
    set comments {}
    set statements {}
    set figures {}
    foreach line $block {
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        dict set clocks $variable $clock
        continue
      }
      if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> direction variable side budget ports]} {
        if {![dict exists $clocks $variable] || ![dict exists $arrivals [dict get $clocks $variable]]} {
          error "$original: no reference clock for \$$variable in: $line"
        }
        set clock [dict get $clocks $variable]
        lassign [dict get $arrivals $clock] pin mean late early source source_late source_early
        set arrival [expr {$side eq "max" ? $late - $source_late : $early - $source_early}]
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        lappend statements [format "set_%s_delay -clock %s -%s %.3f %s" $direction $clock $side $delay $ports]
        dict set figures $clock $side $budget 1
        continue
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|/opt/|^source\s} $line]} {
        error "$original: cannot resolve: $line"
      }
      if {![llength $statements] && [string match "#*" $line]} {
        lappend comments $line
      } else {
        lappend statements $line
      }
    }
    if {![llength $statements]} continue
    dict for {clock sides} $figures {
      lassign [dict get $arrivals $clock] pin mean late early source source_late source_early
      set budgets {}
      foreach side {max min} {
        if {[dict exists $sides $side]} {
          lappend budgets "-$side [join [dict keys [dict get $sides $side]] /]"
        }
      }
      lappend comments [format "# Budget %s on %s, moved by %.3f late and %.3f early" \
                          [join $budgets ", "] $clock [expr {$late - $source_late}] [expr {$early - $source_early}]]
    }
    lappend body [join [concat $comments $statements] \n]
  }

  # Reference table
  set row "#   %-8s %8s  %-48s %8s %8s"
  set table [list [format $row clock mean "reference register" late early]]
  dict for {clock figures} $arrivals {
    lassign $figures pin mean late early source source_late source_early
    lappend table [format $row $clock [format %.3f $mean] $pin [format %.3f $late] [format %.3f $early]]
    if {$source ne ""} {
      lappend table [format $row $clock source $source [format %.3f $source_late] [format %.3f $source_early]]
    }
  }
  set title [lindex $lines 0]
  if {![regexp {^# (.*) \((.*)\)$} $title -> name units]} {
    error "$original: title line not in the form '# NAME (UNITS)': $title"
  }
  set text "# $name at $tag ($units)\n"
  append text "# Port delays resolved on the delivered layout with its $tag parasitics\n\n"
  append text [join $head \n]\n\n
  append text "# Clock trees\n"
  append text "# The port delays below hold for the block's own trees, so its clocks are\n"
  append text "# propagated.\n"
  append text "set_propagated_clock \[all_clocks\]\n\n"
  append text "# Port delays\n"
  append text "# The port budgets of the Lahore-SCE plan (Clocks) count from the mean arrival\n"
  append text "# of each clock at the block's registers, and sign-off times them from the\n"
  append text "# register nearest that mean. Here each budget is moved to the clock's own\n"
  append text "# source. The register's late arrival is added to a -max budget and its early\n"
  append text "# arrival to a -min budget of an input, and both are subtracted for an output.\n"
  if {$generated} {
    append text "# A generated clock starts at its source pin, where the timer already places\n"
    append text "# it at the master's arrival, so only the part after that pin is counted.\n"
  }
  append text "# Rising edge at $tag in ps, from the clk port:\n"
  append text [join $table \n]\n\n
  append text [join $body \n\n]\n
  write_text $resolved $text

  # Port timing of the original
  set channel [open $record w]
  dict for {key time} [port_times] {
    puts $channel "$key $time"
  }
  close $channel
  puts "$resolved written, port timing of $original in $record"
} else {
  # The resolved constraints against the original's port timing
  read_constraints $resolved $build/views_compare_read_${mode}_$corner.log
  set expected {}
  foreach line [split [string trim [read_text $record]] \n] {
    dict set expected {*}$line
  }
  set found [port_times]
  set only_expected {}
  foreach key [dict keys $expected] {
    if {![dict exists $found $key]} {
      lappend only_expected $key
    }
  }
  set only_found {}
  foreach key [dict keys $found] {
    if {![dict exists $expected $key]} {
      lappend only_found $key
    }
  }
  set worst {}
  set failed {}
  dict for {key time} $expected {
    if {![dict exists $found $key]} continue
    set difference [expr {abs([dict get $found $key] - $time)}]
    lassign [split $key /] port direction transition side clock kind
    set group "$direction $kind $side"
    if {![dict exists $worst $group] || $difference > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $difference $key]
    }
    if {$difference > 0.1} {
      lappend failed $key
    }
  }
  set report [list "$resolved against $original, $mode at $tag, port timing in ps"]
  lappend report "compared: [dict size $expected] figures of the original, [dict size $found] of the resolved constraints"
  dict for {group figures} $worst {
    lappend report [format "largest difference, %-17s %.6f at %s" $group {*}$figures]
  }
  foreach {what keys} [list "only with the original" $only_expected "only with the resolved constraints" $only_found \
                             "differ by more than 0.1 ps" $failed] {
    if {[llength $keys]} {
      lappend report "FAIL: [llength $keys] figures $what: [lrange $keys 0 9]"
    }
  }
  set verdict [expr {[llength $only_expected] || [llength $only_found] || [llength $failed] ? "FAIL" : "PASS"}]
  lappend report "port timing: $verdict"
  write_text $build/reports/views_sdc_${mode}_$corner.txt [join $report \n]\n
  puts [join $report \n]
  if {$verdict ne "PASS"} {
    error "$resolved does not reproduce the port timing of $original"
  }
}
