# Leakage recovery on the closed database: choice of Vt swaps for one mode
# A swap is modelled as an instance derate on the cell's delay, one
# RECOVERY_STEP_DERATE for each step (SLVT to LVT, LVT to RVT), and the timer
# is run again with the derates. The database itself is never edited here,
# because OpenSTA's slacks after an in-session swap were wrong (FF hold read
# -1.4 ps in the session and -34.2 ps in a fresh one).
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
source eco/timing.tcl
read_db $::env(RECOVERY_SOURCE)
set mode $::env(MODE)
load_mode $mode
extract_routed

set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set step_derate $::env(RECOVERY_STEP_DERATE)
set guard $::env(RECOVERY_GUARD)

# Slacks and slew violations of the closed database, down to the margins and
# a guard band above
set baseline [endpoint_slacks $mode [expr {$setup_margin + $guard}] [expr {$hold_margin + $guard}]]
set baseline [dict merge $baseline [slew_violations $mode]]
write_slacks $baseline $::env(RECOVERY_BASELINE)
set channel [open $::env(RECOVERY_BASELINE).summary w]
foreach row [slack_summary $mode] { puts $channel $row }
close $channel

# Late cell derate of the mode, which an instance derate replaces
set sdc [open $::env(CONSTRAINTS)/$mode.sdc]
set text [read $sdc]
close $sdc
if {![regexp -line {^set_timing_derate -late ([\d.]+) -cell_delay$} $text -> ocv_derate]} {
  error "$mode.sdc sets no late cell derate for the whole design"
}

# Cells kept
# The clock network keeps its flavour, registers included, so that the tree's
# balance and the mean clock arrivals that the port delays refer to stay as
# built. An endpoint under its margin keeps every cell of its fan-in cone and
# every cell on the cone's nets, so that its slack cannot move at all. One in
# the guard band above its margin keeps the cells on the nets of its worst
# path, because RVT inputs load a net about 3% less and speed up its driver.
set kept [clock_network]
puts "clock network cells: [dict size $kept]"
set cones 0
set paths 0
set slews 0
dict for {key value} $baseline {
  lassign $key scene check pin
  lassign $value slack names pins
  if {$check eq "slew"} {
    set neighbours [slew_neighbours $pin]
    incr slews
  } elseif {$slack < [expr {$check eq "setup" ? $setup_margin : $hold_margin}]} {
    set neighbours [cone_neighbours [lindex $pins 0]]
    incr cones
  } else {
    set neighbours [path_neighbours $pins]
    incr paths
  }
  foreach name $neighbours { dict set kept $name 1 }
}
# Input-port paths
# This session times both corners, so an input port's delay refers to
# another register than in sign-off, which times one: on release 1.3's base
# 38.7 ps earlier at SS (run 025). With RECOVERY_INPUT_LIMIT set, each setup
# path from an input port under that slack (ps) keeps the cells on its nets.
set inputs 0
if {[info exists ::env(RECOVERY_INPUT_LIMIT)] && $::env(RECOVERY_INPUT_LIMIT) ne ""} {
  foreach corner {ss ff} {
    foreach end [find_timing_paths -from [all_inputs] -path_delay max -scenes ${mode}_$corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $::env(RECOVERY_INPUT_LIMIT)] {
      foreach name [path_neighbours [[$end path] pins]] { dict set kept $name 1 }
      incr inputs
    }
  }
  puts "input-port paths under $::env(RECOVERY_INPUT_LIMIT) ps: $inputs"
}
if {$::env(RECOVERY_KEEP) ne "" && [file exists $::env(RECOVERY_KEEP)]} {
  set channel [open $::env(RECOVERY_KEEP)]
  while {[gets $channel line] >= 0} { dict set kept [lindex $line 0] 1 }
  close $channel
}
puts "cells kept: [dict size $kept], with the cones of $cones endpoints under their margins, the paths of $paths\
  in the guard band and the nets of $slews pins over their slew limit"

# Candidates
# A cell with less than the setup margin through it stays, since its path may
# not lose any slack. A cell goes only as many steps as keep the slews on its
# output nets, taken to grow by the step derate each, under RECOVERY_SLEW_LIMIT.
# Each candidate starts there, or at its flavour in the plan of the mode before.
set slew_limit $::env(RECOVERY_SLEW_LIMIT)
set db [ord::get_db]
set block [ord::get_db_block]
set planned [dict create]
if {$::env(RECOVERY_PLAN_IN) ne ""} {
  set channel [open $::env(RECOVERY_PLAN_IN)]
  while {[gets $channel line] >= 0} {
    lassign $line name master
    dict set planned $name $master
  }
  close $channel
}
set candidates [dict create]
set low_slack 0
set slow_slew 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set split [vt_split [[$inst getMaster] getName]]
  if {![llength $split] || [dict exists $kept $name] || [$inst isDoNotTouch]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign $split base suffix
  set first [lsearch $vt_suffixes $suffix]
  set last $first
  while {$last + 1 < [llength $vt_suffixes] && \
         [$db findMaster ${base}_ASAP7_75t_[lindex $vt_suffixes $last+1]] ne "NULL"} {
    incr last
  }
  if {$last == $first} continue
  set worst 1e30
  set slew 0.0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin $name/[[$term getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    if {[$pin net] eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      set value [get_property $other slew_max]
      if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
    }
  }
  if {$worst < $setup_margin} {
    incr low_slack
    continue
  }
  while {$last > $first && $slew * $step_derate ** ($last - $first) > $slew_limit} {
    incr last -1
  }
  if {$last == $first} {
    incr slow_slew
    continue
  }
  if {$::env(RECOVERY_PLAN_IN) ne ""} {
    if {![dict exists $planned $name]} continue
    set steps [expr {min([lsearch $vt_suffixes [lindex [vt_split [dict get $planned $name]] 1]], $last) - $first}]
    if {$steps <= 0} continue
  } else {
    set steps [expr {$last - $first}]
  }
  dict set candidates $name [list [sta::find_instance $name] $base $first $steps]
}
puts "candidates: [dict size $candidates], left out with under $setup_margin ps of setup slack: $low_slack,\
  with slews too close to the limit: $slow_slew"

proc derate_of {steps} {
  global ocv_derate step_derate
  return [expr {$ocv_derate * $step_derate ** $steps}]
}

proc apply_derates {names} {
  global candidates
  set groups [dict create]
  foreach name $names {
    dict lappend groups [lindex [dict get $candidates $name] 3] [lindex [dict get $candidates $name] 0]
  }
  dict for {steps insts} $groups {
    set_timing_derate -late -cell_delay [derate_of $steps] $insts
  }
}

proc arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} { lappend times $value }
  }
  return [expr {[llength $times] ? max(0.0, [tcl::mathfunc::max {*}$times]) : 0.0}]
}

apply_derates [dict keys $candidates]

# Back off
# Each endpoint's slack may fall only while it stays at or above the margin,
# and one already under the margin may not fall at all. The model aims at the
# margin plus the guard band, because it leaves out the slower slews that an
# RVT cell hands to the next one (up to 13 ps on a long adder path at a derate
# of 1.40). For each endpoint that falls short, the derated cells on its worst
# path go back one step each, those with the most delay first, until the
# estimate covers half as much again as the shortfall.
for {set round 1} {$round <= 100} {incr round} {
  set violations 0
  set lowered [dict create]
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    # The path ends are read out first, because a property query can free them,
    # and sorted by name too, so that the choice does not follow memory order.
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max [expr {$setup_margin + $guard}]] {
      lappend ends [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] [[$end path] pins]]
    }
    foreach end [lsort -real -index 0 [lsort -index 1 $ends]] {
      lassign $end slack endpoint pins
      set key [list $scene setup $endpoint]
      set floor [expr {$setup_margin + $guard}]
      if {[dict exists $baseline $key]} { set floor [expr {min($floor, [lindex [dict get $baseline $key] 0])}] }
      if {$slack >= $floor} continue
      incr violations
      set shortfall [expr {1.5 * ($floor - $slack) + 1.0}]
      set savings {}
      set derated 0
      for {set index 1} {$index + 1 < [llength $pins]} {incr index} {
        set output [lindex $pins $index]
        set input [lindex $pins $index+1]
        if {[$output is_top_level_port] || [$input is_top_level_port]} continue
        if {[$output instance] ne [$input instance]} continue
        set inst [db_name [$output instance]]
        if {![dict exists $candidates $inst] || [lindex [dict get $candidates $inst] 3] == 0} continue
        incr derated
        if {[dict exists $lowered $inst]} continue
        set delay [expr {max(0.0, [arrival $output] - [arrival $input])}]
        lappend savings [list $inst [expr {$delay * (1.0 - 1.0 / $step_derate)}]]
      }
      if {!$derated} {
        error "[lindex $key 2] at $scene is [format %.1f $slack] ps with no derated cell on its path"
      }
      set covered 0.0
      foreach saving [lsort -real -decreasing -index 1 $savings] {
        lassign $saving inst amount
        dict set lowered $inst 1
        set covered [expr {$covered + $amount}]
        if {$covered >= $shortfall} break
      }
    }
  }
  puts "round $round: $violations endpoints under their floor, [dict size $lowered] cells back one step"
  if {!$violations} break
  foreach inst [dict keys $lowered] {
    dict set candidates $inst [lreplace [dict get $candidates $inst] 3 3 \
      [expr {[lindex [dict get $candidates $inst] 3] - 1}]]
  }
  apply_derates [dict keys $lowered]
}
if {$violations} {
  error "the swaps could not be backed off to meet every endpoint's floor"
}

# Plan, and its swaps counted by flavour
set flavours {SL SLVT L LVT R RVT}
set channel [open $::env(RECOVERY_PLAN) w]
set counts [dict create]
dict for {name candidate} $candidates {
  lassign $candidate inst base first steps
  if {$steps == 0} continue
  set suffix [lindex $vt_suffixes [expr {$first + $steps}]]
  dict incr counts "[dict get $flavours [lindex $vt_suffixes $first]] [dict get $flavours $suffix]"
  puts $channel [list $name ${base}_ASAP7_75t_$suffix]
}
close $channel
set channel [open [file rootname $::env(RECOVERY_PLAN)]_swaps.txt w]
foreach swap [lsort [dict keys $counts]] {
  puts $channel "$swap [dict get $counts $swap]"
}
close $channel
puts "planned swaps after $mode: $counts"
