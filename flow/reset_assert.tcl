# Reset assertion through the synchronizers' clear arcs, one corner a session
source flow/eco_procs.tcl
source flow/extract.tcl
suppress_message STA 1212
suppress_message EST 5
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set database $::env(RESET_ASSERT_DB)
set corner $::env(RESET_ASSERT_CORNER)
set mode $::env(MODE)
set parasitics_wanted $::env(RESET_ASSERT_PARASITICS)
set report_file $::env(RESET_ASSERT_REPORT)
file delete $report_file
if {$corner ni {ss ff}} {
  error "corner $corner is neither ss nor ff"
}
if {$parasitics_wanted ni {extracted estimated}} {
  error "RESET_ASSERT_PARASITICS is $parasitics_wanted, not extracted or estimated"
}
if {![file exists $database]} {
  error "database $database does not exist"
}

# Only this corner's Liberty is loaded, since with both corners in one session
# the fast corner can be timed with the slow delays.
read_corner_libs $corner
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# Clock tree
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}

# Clear arcs
# OpenSTA leaves out the clear and preset arcs of a flop unless told, and a
# reset pin reaches the ready and valid outputs only through them.
# RESET_ASSERT_CLEAR_ARCS=0 leaves them out, for the failing case.
set clear_arcs [expr {[info exists ::env(RESET_ASSERT_CLEAR_ARCS)] ? $::env(RESET_ASSERT_CLEAR_ARCS) : 1}]
sta::set_preset_clr_arcs_enabled $clear_arcs

# Constraints
set sdc $::env(CONSTRAINTS)/$mode.sdc
if {![file exists $sdc]} {
  error "constraints $sdc do not exist"
}
set sdc_log [file rootname $report_file]_sdc.log
tee -file $sdc_log -quiet [list read_sdc $sdc]
set channel [open $sdc_log]
set sdc_text [read $channel]
close $channel
file delete $sdc_log
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $sdc_text]} {
  puts $sdc_text
  error "$sdc names objects that do not exist"
}

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$parasitics_wanted eq "extracted"} {
  if {!$routed} {
    error "$database is not routed, so it has no parasitics to extract"
  }
  if {![file exists $platform/rcx_patterns.rules]} {
    error "extraction rules $platform/rcx_patterns.rules do not exist"
  }
  extract_routed
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# One pair's worst path, from the timer's own report
# Every line of the report must be read, and a line of any other form stops the
# check rather than be skipped.
proc time_pair {pin output path_file} {
  tee -file $path_file -quiet [list report_checks -path_delay max -fall_from [get_ports $pin] -fall_to [get_ports $output] \
    -format full -fields {input_pins slew cap fanout} -digits 1]
  set channel [open $path_file]
  set text [string trimright [read $channel]]
  close $channel
  file delete $path_file
  set result [dict create text $text found 0 arc none]
  if {[string trim $text] eq "No paths found."} {
    return $result
  }
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^Path Group: |^Path Type: max$|^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} continue
    if {[regexp {^Startpoint: (\S+) \(input port\)$} $line -> start]} {
      dict set result start $start
    } elseif {[regexp {^Endpoint: (\S+) \(output port} $line -> end]} {
      dict set result end $end
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[v^]\s+input external delay$} $line]} {
      continue
    } elseif {[regexp {^\s*(?:-?[\d.]+\s+)*(-?\d+\.\d)\s+(-?\d+\.\d)\s+([v^])\s+(\S+) \(([^)]+)\)$} $line -> delay time edge name cell]} {
      lappend rows [list $name $cell $edge $delay $time]
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+data arrival time$} $line -> time]} {
      # The summary repeats the arrival negated.
      if {![dict exists $result arrival]} { dict set result arrival $time }
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+max_delay$} $line -> delay]} {
      dict set result max_delay $delay
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+output external delay$} $line -> delay]} {
      dict set result output_delay [expr {-$delay}]
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+data required time$} $line -> time]} {
      dict set result required $time
    } elseif {[regexp {^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set result slack $slack
    } else {
      error "$pin to $output: report line not read: '$line'"
    }
  }
  foreach key {start end arrival max_delay output_delay required slack} {
    if {![dict exists $result $key]} {
      error "$pin to $output: the report has no $key"
    }
  }
  if {[dict get $result start] ne $pin || [dict get $result end] ne $output} {
    error "$pin to $output: the report gives a path from [dict get $result start] to [dict get $result end]"
  }
  set start_row [lsearch -index 0 -exact $rows $pin]
  if {$start_row < 0} {
    error "$pin to $output: the report has no line for $pin"
  }
  dict set result input [lindex $rows $start_row 4]
  dict set result rows $rows
  dict set result found 1

  # The flop whose clear or preset arc the path takes
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set here [lindex $rows $row 0]
    set next [lindex $rows [expr {$row + 1}] 0]
    if {[regexp {^(.*)/(RESETN|SETN)$} $here -> inst] && $next in [list $inst/QN $inst/Q]} {
      dict set result arc $inst
    }
  }
  return $result
}

# Pairs
set pairs {
  rst_n     {load_ready out_valid}
  reg_rst_n {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}
}
foreach {pin outputs} $pairs {
  foreach port [list $pin {*}$outputs] {
    if {[llength [get_ports -quiet $port]] != 1} {
      error "port $port does not exist"
    }
  }
}

set paths [dict create]
set path_file [file rootname $report_file]_path.txt
foreach {pin outputs} $pairs {
  foreach output $outputs {
    dict set paths $pin $output [time_pair $pin $output $path_file]
  }
}

# Bounds from the constraints as loaded
# The SDC is written back out and read for each output's max output delay and
# its clock, and for the set_max_delay from each reset pin. write_sdc splits a
# long command over lines, which are joined first.
set sdc_file [file rootname $report_file]_written.sdc
write_sdc -digits 4 $sdc_file
set channel [open $sdc_file]
set written [string map [list "\\\n" ""] [read $channel]]
close $channel
file delete $sdc_file

set output_delays [dict create]
set max_delays {}
foreach line [split $written \n] {
  if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]} $line -> value clock]} {
    if {[string match {* -min *} $line]} continue
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      if {![dict exists $output_delays $port] || $value > [lindex [dict get $output_delays $port] 0]} {
        dict set output_delays $port [list $value $clock]
      }
    }
  } elseif {[regexp {^set_max_delay\M.*\s-(?:rise_|fall_)?from\s+(.*)\s(\S+)\s*$} $line -> from value]} {
    set to ""
    regexp {^(.*)\s-(?:rise_|fall_)?to\s+(.*)$} $from -> from to
    if {[string match {*-through*} $from]} continue
    lappend max_delays [list [regexp -all -inline {get_ports \{[^\}]+\}} $from] [regexp -all -inline {get_ports \{[^\}]+\}} $to] $value]
  }
}

set bounds [dict create]
set bound_lines {}
foreach {pin outputs} $pairs {
  foreach output $outputs {
    if {![dict exists $output_delays $output]} {
      error "$sdc sets no max output delay on $output"
    }
    lassign [dict get $output_delays $output] output_delay clock
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set limits {}
    foreach entry $max_delays {
      lassign $entry from to value
      if {"get_ports \{$pin\}" in $from && ($to eq "" || "get_ports \{$output\}" in $to)} {
        lappend limits $value
      }
    }
    if {![llength $limits]} {
      error "$sdc sets no set_max_delay from $pin to $output"
    }
    set max_delay [tcl::mathfunc::min {*}$limits]
    set bound [expr {min($period, $max_delay) - $output_delay}]
    dict set bounds $pin $output $bound
    lappend bound_lines [format "%-9s %-12s %-7s period %7.1f  set_max_delay %7.1f  max output delay %6.1f  bound %7.1f" \
      $pin $output $clock $period $max_delay $output_delay $bound]

    # The timer's required time must agree with the SDC as read back.
    set path [dict get $paths $pin $output]
    if {[dict get $path found] && abs([dict get $path required] - ($max_delay - $output_delay)) > 0.15} {
      error "$pin to $output: the timer requires [dict get $path required] ps, the SDC read back gives [expr {$max_delay - $output_delay}] ps"
    }
  }
}

# Table
set tag [string toupper $corner]
set table {}
set arcs [expr {$clear_arcs ? "clear arcs timed" : "clear arcs left out"}]
lappend table "$tag: [file tail $database], $mode mode, parasitics $parasitics, $arcs"
lappend table [format "%-6s %-9s %-12s %8s %6s %8s %8s  %-7s %s" corner pin output delay input bound slack verdict "clear arc"]
set failed {}
foreach {pin outputs} $pairs {
  foreach output $outputs {
    set path [dict get $paths $pin $output]
    set bound [dict get $bounds $pin $output]
    if {![dict get $path found]} {
      lappend table [format "%-6s %-9s %-12s %8s %6s %8.1f %8s  %-7s %s" $tag $pin $output - - $bound - FAIL "no path"]
      lappend failed "$pin to $output: no path"
      continue
    }
    set arrival [dict get $path arrival]
    set input [dict get $path input]
    set slack [expr {$bound - $arrival}]
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      lappend failed [format "%s to %s: slack %.1f ps" $pin $output $slack]
    }
    lappend table [format "%-6s %-9s %-12s %8.1f %6.1f %8.1f %8.1f  %-7s %s" \
      $tag $pin $output [expr {$arrival - $input}] $input $bound $slack $verdict [dict get $path arc]]
  }
}
set lines $table
lappend lines ""
lappend lines "Bounds at $tag, ps: the clock's period or the set_max_delay, whichever is less, minus the max output delay"
lappend lines {*}$bound_lines
lappend lines ""
lappend lines "Delay is from the reset pin to the output. Input is the arrival at the reset pin that the SDC's"
lappend lines "driving cell gives, and slack is the bound less both."
foreach {pin outputs} $pairs {
  foreach output $outputs {
    lappend lines "" "$pin to $output at $tag" [dict get $paths $pin $output text]
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $table \n]
if {[llength $failed]} {
  error "reset assertion at $tag fails: [join $failed {; }]"
}
