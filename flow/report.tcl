# Timing, area and cell reports of a placed database

proc report_mode {mode} {
  global reports
  set channel [open $reports/timing_$mode.txt w]
  foreach corner {ss ff} {
    foreach {check side} {setup -max hold -min} {
      puts $channel [format "%-5s %-2s %-5s WNS %9.1f ps  TNS %11.1f ps" $mode $corner $check \
        [sta::worst_slack -scene ${mode}_$corner $side] [sta::total_negative_slack -scene ${mode}_$corner $side]]
    }
  }
  close $channel

  set paths $reports/paths_$mode.txt
  tee -file $paths -quiet [list report_checks -scenes ${mode}_ss -path_delay max -sort_by_slack -group_path_count 500 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1]
  tee -file $paths -append -quiet [list report_checks -scenes ${mode}_ff -path_delay min -sort_by_slack -group_path_count 20 \
    -format full_clock_expanded -digits 1]

  # Worst setup paths by unit, from the 500 above
  set channel [open $paths]
  set units [dict create]
  set start ""
  set seen 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { set start $name }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { set end $name }
    if {[regexp {^Path Type: min} $line]} break
    if {[regexp {^\s*(-?[\d.]+)\s+slack \(VIOLATED\)} $line -> slack]} {
      set key "[unit_of $start] -> [unit_of $end]"
      if {![dict exists $units $key]} { dict set units $key [list 0 $slack] }
      lassign [dict get $units $key] count worst
      dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
    }
  }
  close $channel
  set channel [open $reports/worst_units_$mode.txt w]
  puts $channel [format "%-44s %6s %9s" "start unit -> end unit" paths "worst ps"]
  set rows {}
  dict for {key value} $units { lappend rows [list $key {*}$value] }
  foreach row [lsort -real -index 2 $rows] {
    puts $channel [format "%-44s %6d %9.1f" {*}$row]
  }
  close $channel
}

proc unit_of {name} {
  set first [lindex [split $name /] 0]
  if {$first eq $name} { return port }
  regsub {^g_\w+\[(\d+)\]\.} $first {} first
  return $first
}

proc report_design {} {
  global reports
  tee -file $reports/utilization.txt -quiet report_design_area
  tee -file $reports/cells.txt -quiet report_cell_usage
}
