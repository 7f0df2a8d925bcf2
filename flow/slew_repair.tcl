# Slew repair after routing, found one mode and corner a session
# repair_design in the ECO sessions times routed nets on its own estimates, so
# it missed four pins that the extracted wires put over the 320 ps limit
# (run 022). Here the pins are found on the extracted SPEF, and each net's
# driver is sized up within its family, or the net is split with a buffer
# where the family has no larger cell.
set step $::env(SLEW_REPAIR_STEP)
set margin $::env(SLEW_REPAIR_MARGIN)

if {$step eq "find"} {
  suppress_message STA 1212
  source flow/eco_procs.tcl
  set corner $::env(SLEW_REPAIR_CORNER)
  read_corner_libs $corner
  set_thread_count $::env(THREADS)
  read_db $::env(SLEW_REPAIR_SOURCE)
  read_spef $::env(SLEW_REPAIR_SOURCE).spef
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc

  # The libraries' limit less the margin, on every pin whose own limit is higher
  set_max_transition [expr {320 - $margin}] [current_design]
  set report $::env(SLEW_REPAIR_PINS).$::env(MODE)_$corner.rpt
  tee -file $report -quiet {report_check_types -max_slew -violators}
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set found 0
  set channel [open $::env(SLEW_REPAIR_PINS) a]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin|-+|Limit|Slew|Slack|Driver|Corner|Scene)} $line]} continue
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      puts $channel [format "%s %s %.1f %.1f" $pin $::env(MODE)_$corner $slew $limit]
      incr found
      continue
    }
    error "unread line in $report: $line"
  }
  close $channel
  puts "slew repair, $::env(MODE) at [string toupper $corner]: $found pins within $margin ps of the limit or over"
  exit
}

# Edit
source flow/platform.tcl
source flow/mode.tcl
read_db $::env(SLEW_REPAIR_SOURCE)
load_mode func
set_parasitics
set_cell_limits
set block [ord::get_db_block]
set db [ord::get_db]

set nets {}
set channel [open $::env(SLEW_REPAIR_PINS)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set pin [get_pins [lindex $line 0]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ni $nets} { lappend nets $net }
}
close $channel

remove_fillers
set_routing
global_route -start_incremental

# Next larger drive of the same function and Vt, as in NAND2x1 to NAND2x2
proc larger {master} {
  global db
  if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} [$master getName] -> family size fraction fast vt]} {
    return NULL
  }
  set best NULL
  set best_size inf
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${family}x(\\d+)(p\\d+)?f?_ASAP7_75t_${vt}\$" [$candidate getName] -> other other_fraction]} continue
      set value [expr {$other + ($other_fraction eq "" ? 0 : 0.5)}]
      if {$value > $size && $value < $best_size && ![string match *x1p* [$candidate getName]]} {
        set best $candidate
        set best_size $value
      }
    }
  }
  return $best
}

set changed {}
set touched [dict create]
foreach net $nets {
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "NULL"} {
    # An input port under case analysis gets no input buffer from the flow,
    # and test_mode crosses the four-column core from the south pins to the
    # clock unit at the north pin (303 to 306 ps at SS in run 028). A
    # BUFx16f inside the core at the pin drives the wire instead.
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT"} { error "[$net getName] has no cell driving it" }
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_repair_[$port getName] -net_name slew_repair_[$port getName]_net
    set buffer [[lindex [$net getITerms] 0] getInst]
    puts "slew repair: [$buffer getName] [[$buffer getMaster] getName] at the port [$port getName]"
    lappend changed $buffer
    foreach term [$buffer getITerms] {
      set other [$term getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} { dict set touched [$other getName] 1 }
    }
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  set master [larger [$driver getMaster]]
  if {$master eq "NULL" || ([string match BUF* [[$driver getMaster] getName]] && [llength $loads] > 64)} {
    # A driver of its family's largest size, or a buffer on more than 64
    # loads, gets a copy on the same inputs, which takes the loads beyond the
    # median along the net's longer side. On the derivative the placement's
    # long-wire repeaters drove up to 132 loads each at up to 406 ps at SS,
    # and a BUFx24 on 132 loads still reached 334 ps at FF (run 030). The
    # copy stands beside the driver: at the centre of its loads it hung a
    # long wire on the net in front, which then reached 346 ps at FF.
    set xs {}
    set ys {}
    foreach term $loads {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach term $loads x $xs y $ys {
      lappend keyed [list [expr {$index ? $y : $x}] $term]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set moved [lrange $keyed [expr {[llength $keyed] / 2}] end]
    # An earlier round's copy may hold the name already (run 036).
    set index [llength $changed]
    while {[$block findInst slew_repair_copy_$index] ne "NULL" || [$block findNet slew_repair_copy_${index}_net] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$driver getMaster] slew_repair_copy_$index]
    set copy_net [odb::dbNet_create $block slew_repair_copy_${index}_net]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    [$copy findITerm Y] connect $copy_net
    foreach entry $moved {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts "slew repair: [$driver getName] [[$driver getMaster] getName] copied as [$copy getName] for [llength $moved] of [llength $loads] loads on [$net getName]"
    lappend changed $copy
    foreach item [list $driver $copy] {
      foreach term [$item getITerms] {
        set other [$term getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} { dict set touched [$other getName] 1 }
      }
    }
    continue
  }
  puts "slew repair: [$driver getName] [[$driver getMaster] getName] -> [$master getName] on [$net getName]"
  replace_cell [$driver getName] [$master getName]
  lappend changed $driver
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} { dict set touched [$other getName] 1 }
  }
}

source flow/eco_procs.tcl
place_added $block $changed
global_route -end_incremental -allow_congestion -congestion_report_file $reports/slew_repair_congestion.rpt

set channel [open $::env(SLEW_REPAIR_TARGET).nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $::env(SLEW_REPAIR_TARGET)
puts "slew repair: [llength $changed] cells sized up or added"
