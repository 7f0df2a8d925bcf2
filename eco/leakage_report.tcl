# Record of the leakage recovery, as reStructuredText
# tclsh eco/leakage_report.tcl RECOVERED RUN COMMIT OUTPUT [TARGET]
lassign $argv recovered run commit output target
if {$target eq ""} { set target leakage-report }
set reports $recovered/reports

proc lines_of {file} {
  if {![file exists $file]} {
    error "$file does not exist, so the record cannot be written"
  }
  set channel [open $file]
  set text [read -nonewline $channel]
  close $channel
  return [split $text \n]
}

proc table {header rows} {
  set text [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [linsert $rows 0 $header] {
    lappend text "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] { lappend text "     - $cell" }
  }
  return [join $text \n]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Swaps
set rows {}
set swapped 0
foreach line [lines_of $recovered/plan_swaps.txt] {
  if {![regexp {^(LVT|SLVT) (LVT|RVT) (\d+)$} $line -> from to cells]} {
    error "plan_swaps.txt has a line that is no swap count: $line"
  }
  lappend rows [list $from $to [thousands $cells]]
  incr swapped $cells
}
if {!$swapped} {
  error "plan_swaps.txt counts no swap"
}
set swap_table [table {From To Cells} $rows]

# Leakage
proc leakage {file} {
  set rows [dict create]
  foreach line [lines_of $file] {
    if {[regexp {^(LVT|RVT|SLVT|standard cells|SRAM \(estimate\)|total \(estimate\))\s+(\d+)\s+([\d.]+)$} $line -> group cells microwatts]} {
      dict set rows $group [list $cells $microwatts]
    }
  }
  if {[dict size $rows] != 6} {
    error "$file holds [dict size $rows] of the 6 leakage rows"
  }
  return $rows
}

set before [leakage $reports/leakage_before.txt]
set after [leakage $reports/leakage_after.txt]
set rows {}
foreach group {LVT RVT SLVT "standard cells" "SRAM (estimate)" "total (estimate)"} {
  lassign [dict get $before $group] cells_before microwatts_before
  lassign [dict get $after $group] cells_after microwatts_after
  lappend rows [list [string totitle $group 0 0] [thousands $cells_before] $microwatts_before \
    [thousands $cells_after] $microwatts_after]
}
set leakage_table [table {Group "Cells before" "Before (uW)" "Cells after" "After (uW)"} $rows]
set standard_before [lindex [dict get $before "standard cells"] 1]
set standard_after [lindex [dict get $after "standard cells"] 1]
set saving [format %.0f [expr {100.0 * (1.0 - $standard_after / $standard_before)}]]

# Vt mix
proc shares {file} {
  set rows [dict create]
  foreach line [lines_of $file] {
    if {[regexp {^(LVT|RVT|SLVT|other)\s+(\d+)\s+([\d.]+)%$} $line -> vt cells share]} {
      dict set rows $vt [list $cells $share]
    }
  }
  if {[dict size $rows] != 4} {
    error "$file holds [dict size $rows] of the 4 Vt rows"
  }
  return $rows
}

set mix_before [shares $reports/vt_mix_before.txt]
set mix_after [shares $reports/vt_mix_after.txt]
set rows {}
foreach vt {LVT RVT SLVT} {
  lassign [dict get $mix_before $vt] cells_before share_before
  lassign [dict get $mix_after $vt] cells_after share_after
  lappend rows [list $vt [thousands $cells_before] "$share_before%" [thousands $cells_after] "$share_after%"]
}
set mix_table [table {Flavour "Cells before" "Share before" "Cells after" "Share after"} $rows]

# Timing
# A report that counts endpoints under their floor comes from a failed check.
set rows {}
set slew_rows {}
foreach mode {func shift} {
  set file $reports/recovery_timing_$mode.txt
  set failures ""
  foreach line [lines_of $file] {
    if {[regexp {^(\w+)\s+(setup|hold)\s+(-?[\d.]+) ps\s+(-?[\d.]+) ps\s+(-?[\d.]+) ps\s+(-?[\d.]+) ps$} $line -> \
           scene check worst_before worst_after total_before total_after]} {
      lappend rows [list $scene $check $worst_before $worst_after $total_before $total_after]
    }
    if {[regexp {^(\w+)\s+slew\s+(\d+) pins over their limit before, (\d+) after$} $line -> scene count_before count_after]} {
      lappend slew_rows [list $scene $count_before $count_after]
    }
    regexp {^floor: setup ([\d.]+) ps, hold ([\d.]+) ps} $line -> setup_margin hold_margin
    regexp {^endpoints under their floor .*: (\d+)$} $line -> failures
  }
  if {$failures eq ""} {
    error "[file tail $file] gives no count of endpoints under their floor"
  }
  if {$failures != 0} {
    error "[file tail $file] counts $failures endpoints or pins under their floor"
  }
}
if {[llength $rows] != 8} {
  error "the timing reports hold [llength $rows] of the 8 scene rows"
}
if {[llength $slew_rows] != 4} {
  error "the timing reports hold [llength $slew_rows] of the 4 slew rows"
}
if {![info exists setup_margin]} {
  error "the timing reports give no floor"
}
set timing_table [table {Scene Check "WNS before (ps)" "WNS after (ps)" "TNS before (ps)" "TNS after (ps)"} $rows]
set slew_table [table {Scene "Pins over max_transition before" "After"} $slew_rows]

# Text
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  return [join [lappend lines $line] \n]
}

set text [join [list \
  ".. Written by make $target (eco/leakage_report.tcl) from the recovered\n   build folder.\
   Edit the script rather than this file." \
  "Leakage recovery of run $run\n[string repeat = [string length "Leakage recovery of run $run"]]" \
  [paragraph "The recovery of run $run (commit $commit) moved [thousands $swapped] standard cells of\
    the closed database to a slower threshold voltage. The recovered database holds the same routed\
    layout, and only the masters of the swapped cells differ. Cells of the clock network keep their\
    flavour."] \
  $swap_table \
  "Leakage\n-------" \
  [paragraph "Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell leakage fell\
    by $saving%, from $standard_before uW to $standard_after uW. The SRAM figures come from the\
    macros' typical-only views, so they and the totals are estimates. Taps, fill and decap cells\
    have no Liberty view and are left out."] \
  $leakage_table \
  "Threshold-voltage mix\n---------------------" \
  [paragraph "The shares count standard cells without taps, fill and decap cells. The specification\
    asks for RVT on at least 30% of them and SLVT on at most 35%."] \
  $mix_table \
  "Timing\n------" \
  [paragraph "Each mode was timed on extracted parasitics in a fresh session. An endpoint may lose\
    setup slack only while it stays at or above $setup_margin ps, and hold slack only while it stays\
    at or above $hold_margin ps. An endpoint that was already below that in the closed database may\
    lose nothing. No pin may get a new or a worse max_transition violation."] \
  $timing_table \
  $slew_table] \n\n]
set channel [open $output w]
puts $channel $text
close $channel
