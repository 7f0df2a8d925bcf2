# Spare cells of one database: kinds, clusters, reach, clocks and scan stages
set database $::env(SPARE_DB)
set scan_list $::env(SPARE_SCAN_LIST)
set report_file $::env(SPARE_REPORT)
set cells_file $::env(SPARE_CELLS)
file delete $report_file $cells_file
set_thread_count $::env(THREADS)
if {![file exists $database]} {
  error "database $database does not exist"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set failures {}
set offenders [dict create]
set notes {}

proc um {length} {
  global dbu
  return [expr {double($length) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Walks back from a net through buffers, inverters and clock gates to a port
# or to the first other driver. Returns the end, the net's own driver and the
# first clock gate passed.
proc trace_back {net} {
  set first ""
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list open $first $gate] }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      if {$first eq ""} { set first "port [[lindex $ports 0] getName]" }
      return [list "port [[lindex $ports 0] getName]" $first $gate]
    }
    set term [driver_of $net]
    if {$term eq "NULL"} { return [list undriven $first $gate] }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    if {$first eq ""} { set first "$pin $master" }
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $pin $first $gate]
    }
  }
  return [list loop $first $gate]
}

# Ends of a scan output: SI pins and ports, past buffers, inverters and
# lockup latches. Anything else is listed as a load of its own.
proc scan_loads {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} { return {} }
  set loads {}
  foreach port [$net getBTerms] {
    lappend loads "port [$port getName]"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]] }
      }
    } elseif {$pin eq "SI"} {
      lappend loads "SI [$inst getName]"
    } else {
      lappend loads "pin [$inst getName]/$pin"
    }
  }
  return $loads
}

# Scan list
if {![file readable $scan_list]} {
  error "scan list '$scan_list' cannot be read"
}
set stages [dict create]
set stage_at [dict create]
set channel [open $scan_list]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain position name inversions]} {
    close $channel
    error "$scan_list: line not read: $line"
  }
  set name [string map {\\ ""} $name]
  dict set stages $name [list $chain $position]
  dict set stage_at $chain $position $name
}
close $channel
if {![dict size $stages]} {
  error "$scan_list lists no scan stage"
}

# Spare cells by name
set spares {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "" base
  if {[regexp {^spare_(x\d+y\d+|a\d+)_(tielo|tiehi)$} $name -> cluster kind]} {
    set role tie
    if {![string match -nocase ${kind}x* $base]} { set role "" }
  } elseif {[regexp {^spare_(x\d+y\d+|a\d+)_(clk|reg_clk)_\d+$} $name -> cluster kind]} {
    set role flop
    if {![regexp {^(SDFH|DFFHQN)} $base]} { set role "" }
  } elseif {[regexp {^spare_(x\d+y\d+|a\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
    set role gate
    if {[string tolower $base] ne $kind} { set role "" }
  } else {
    dict lappend offenders "spare names not of the form spare_<cluster>_<kind>_<n>" $name
    continue
  }
  if {$role eq ""} {
    dict lappend offenders "spares not of the kind their names give" "$name ($master)"
    continue
  }
  lappend spares [list $inst $cluster $kind $role]
  dict lappend clusters $cluster $inst
}
if {![llength $spares]} {
  error "$database holds no spare cell (no instance named spare_*)"
}

# Tie nets
dict for {cluster members} $clusters {
  foreach level {low high} {
    set net [$block findNet spare_${cluster}_$level]
    if {$net eq "NULL"} {
      dict lappend offenders "tie nets missing" spare_${cluster}_$level
    } else {
      set outside 0
      foreach term [$net getITerms] {
        if {![string match spare_${cluster}_* [[$term getInst] getName]]} { incr outside }
      }
      if {$outside} { lappend notes "spare_${cluster}_$level also feeds $outside pins outside its cluster" }
    }
    dict set tie_nets $cluster $level $net
  }
}

# Register file's flops
set register_points {}
foreach inst [$block getInsts] {
  if {[string first u_regs/ [string map {\\ ""} [$inst getName]]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend register_points [centre $inst]
  }
}
if {![llength $register_points]} {
  error "$database holds no register-file flop under u_regs/"
}

# State of each spare
# A gate is free while its inputs sit on its cluster's tie nets and its output
# is open. A flop is free while D sits on a tie net, SE on the scan-enable tree
# and QN drives only the next stage of its chain.
set scan_enable [$block findBTerm scan_en]
set states {}
set flop_lines {}
set register_near 0
foreach spare $spares {
  lassign $spare inst cluster kind role
  set name [$inst getName]
  set reasons {}
  set tied [list [dict get $tie_nets $cluster low] [dict get $tie_nets $cluster high]]
  if {$role ne "flop" && ![$inst isDoNotTouch]} {
    dict lappend offenders "spare gates and ties not dont_touch" $name
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isInputSignal]} {
      if {$net eq "NULL"} {
        dict lappend offenders "unconnected spare inputs" $name/$pin
      } elseif {$role eq "flop" && $pin eq "SE"} {
        if {$scan_enable eq "NULL" || [lindex [trace_back $net] 0] ne "port scan_en"} {
          lappend reasons "SE off the scan-enable tree"
        }
      } elseif {($role ne "flop" || $pin eq "D") && $net ni $tied} {
        lappend reasons "$pin on [$net getName]"
      }
    } elseif {[$term isOutputSignal] && $net ne "NULL" && $role eq "gate"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} { lappend reasons "$pin drives [$net getName] ($loads loads)" }
    } elseif {[$term isOutputSignal] && $role eq "tie" && $net ne [dict get $tie_nets $cluster [expr {$kind eq "tielo" ? "low" : "high"}]]} {
      dict lappend offenders "tie cells off their cluster's tie net" $name
    }
  }

  if {$role eq "flop"} {
    set clock_term [$inst findITerm CLK]
    lassign [trace_back [$clock_term getNet]] root leaf gate
    if {$root eq "port clk"} {
      set clock clk
    } elseif {$root eq "u_clkgen/u_clock_mux/u_mux/Y"} {
      set clock reg_clk
    } else {
      set clock "none ($root)"
    }
    if {$gate ne ""} { append clock " gated by $gate" }
    if {![regexp {^\S+ (BUF|CKINV|INV|HB)} $leaf]} {
      dict lappend offenders "spare flops not clocked by a tree buffer" "$name ($leaf)"
    }
    if {$clock ne $kind} {
      lappend notes "$name is named for $kind but clocked from $clock"
    }

    if {![dict exists $stages $name]} {
      dict lappend offenders "spare flops missing from the scan list" $name
      set place "- -"
    } else {
      lassign [dict get $stages $name] chain position
      set place "$chain $position"
      set next ""
      if {[dict exists $stage_at $chain [expr {$position + 1}]]} {
        set next [dict get $stage_at $chain [expr {$position + 1}]]
      }
      set expected [expr {[string match scan_out* $next] ? "port $next" : "SI $next"}]
      set loads [lmap load [scan_loads [[$inst findITerm QN] getNet]] { string map {\\ ""} $load }]
      foreach load $loads {
        if {$load ne $expected} { lappend reasons "QN reaches $load" }
      }
      if {$expected ni $loads} {
        lappend notes "$name does not reach the next stage of its chain ($expected)"
      }
    }

    lassign [centre $inst] x y
    set nearest inf
    foreach point $register_points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    set nearest [um $nearest]
    if {$clock eq "reg_clk" && $nearest <= 40.0} { incr register_near }
    lappend flop_lines [format "%-22s %-20s %-8s %5s %8s %8.1f  %s" $name [[$inst getMaster] getName] \
      $clock {*}$place $nearest $leaf]
    dict set flop_clock $name $clock
  }
  lappend states [list $inst $cluster $kind $role [expr {[llength $reasons] ? "taken" : "free"}] [join $reasons "; "]]
}

# Clusters
# A cluster stands at the mean of its cells' centres. Its spread is the
# distance of its farthest cell, which legalization may have moved.
set required {
  {a flop on clk} {} {NAND2} {^nand2x} {NOR2} {^nor2x} {XOR2 or XNOR2} {^xn?or2x} {an AOI or OAI} {^(aoi|oai)}
  {AO22 or AOI22} {^aoi?22x} {INV} {^invx} {a buffer} {^bufx} {TIELO} {^tielo$} {TIEHI} {^tiehi$}
}
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set spread 0
  set farthest ""
  foreach inst $members {
    lassign [centre $inst] x y
    set length [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$length > $spread} { set spread $length; set farthest [$inst getName] }
  }
  dict set site_of $cluster [list $centre_x $centre_y [um $spread] $farthest]

  set kinds {}
  foreach state $states {
    lassign $state inst state_cluster kind role
    if {$state_cluster ne $cluster} continue
    if {$role eq "flop"} {
      if {[dict get $flop_clock [$inst getName]] eq "clk"} { lappend kinds "clock clk" }
    } else {
      lappend kinds $kind
    }
  }
  set lacking {}
  foreach {label pattern} $required {
    if {$pattern eq ""} {
      set found [expr {"clock clk" in $kinds}]
    } else {
      set found [llength [lsearch -all -regexp $kinds $pattern]]
    }
    if {!$found} { lappend lacking $label }
  }
  if {[llength $lacking]} {
    lappend failures "cluster $cluster lacks [join $lacking {, }]"
  }
}

# Reach
# Points on a 1 um grid over the core, less each macro and its halo, each to
# the centre of its nearest cluster.
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set step $dbu
set reach 0
set reach_point ""
set points 0
dict for {cluster site} $site_of { dict set served $cluster 0 }
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    if {$inside} continue
    incr points
    set nearest inf
    dict for {cluster site} $site_of {
      set length [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$length < $nearest} { set nearest $length; set owner $cluster }
    }
    if {$nearest > [dict get $served $owner]} { dict set served $owner $nearest }
    if {$nearest > $reach} { set reach $nearest; set reach_point [list $x $y $owner] }
  }
}
if {!$points} {
  error "$database has no standard-cell area outside the macros"
}
set reach [um $reach]
if {$reach > 30.0} {
  lassign $reach_point x y owner
  lappend failures [format "largest distance to a spare cluster is %.1f um, at (%.1f, %.1f) from %s, over 30 um" \
    $reach [um $x] [um $y] $owner]
}
if {$register_near < 2} {
  lappend failures "$register_near reg_clk spare flops lie within 40 um of the register file's flops, fewer than 2"
}

# Share of the standard cells
set cells 0
set area 0
set spare_cells 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $size}]
  }
}
set cell_share [expr {100.0 * $spare_cells / $cells}]
set area_share [expr {100.0 * $spare_area / $area}]
if {$cell_share < 1.0 || $cell_share > 2.0} {
  lappend failures [format "spares are %.2f%% of the standard cells, outside 1 to 2%%" $cell_share]
}

# Rules broken by single cells
dict for {rule names} $offenders {
  set shown [lrange $names 0 7]
  if {[llength $names] > 8} { lappend shown "and [expr {[llength $names] - 8}] more" }
  lappend failures "$rule ([llength $names]): [join $shown {, }]"
}

# Cell list for the picture
set channel [open $cells_file w]
puts $channel "# instance cluster kind state"
foreach state $states {
  lassign $state inst cluster kind role state
  puts $channel "[$inst getName] $cluster $kind $state"
}
close $channel

# Report
set lines {}
lappend lines "Spare cells of $database" "scan list $scan_list" ""
lappend lines "By kind" [format "%-10s %6s %6s %6s" kind cells free taken]
set by_kind [dict create]
foreach state $states {
  lassign $state inst cluster kind role state
  dict update by_kind $kind entry { dict incr entry $state }
}
foreach kind [lsort [dict keys $by_kind]] {
  set entry [dict get $by_kind $kind]
  set free [expr {[dict exists $entry free] ? [dict get $entry free] : 0}]
  set taken [expr {[dict exists $entry taken] ? [dict get $entry taken] : 0}]
  lappend lines [format "%-10s %6d %6d %6d" $kind [expr {$free + $taken}] $free $taken]
}
set taken_total [llength [lsearch -all -exact -index 4 $states taken]]
lappend lines [format "%-10s %6d %6d %6d" total [llength $states] [expr {[llength $states] - $taken_total}] $taken_total] ""

lappend lines "By cluster (um; spread is the farthest cell from the centre, reach the farthest point served)"
lappend lines [format "%-8s %16s %6s %6s %6s %7s %7s  %s" cluster centre cells free taken spread reach "farthest cell"]
foreach cluster [lsort -dictionary [dict keys $site_of]] {
  lassign [dict get $site_of $cluster] x y spread farthest
  set members [lsearch -all -inline -exact -index 1 $states $cluster]
  set taken [llength [lsearch -all -exact -index 4 $members taken]]
  lappend lines [format "%-8s %16s %6d %6d %6d %7.1f %7.1f  %s" $cluster [format "(%.1f, %.1f)" [um $x] [um $y]] \
    [llength $members] [expr {[llength $members] - $taken}] $taken $spread [um [dict get $served $cluster]] $farthest]
}
lassign $reach_point x y owner
lappend lines "" [format "Reach: largest straight-line distance %.1f um, at (%.1f, %.1f) from cluster %s, over %d points of the standard-cell area on a 1 um grid (limit 30 um)" \
  $reach [um $x] [um $y] $owner $points]
lappend lines [format "Share: %d of %d standard cells (%.2f%%, limits 1 to 2%%), %.1f of %.1f um2 of cell area (%.2f%%)" \
  $spare_cells $cells $cell_share [expr {$spare_area / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] $area_share]
lappend lines "Fillers, decaps, tap cells and macros are not counted." ""

lappend lines "Spare flops ($register_near on reg_clk within 40 um of the register file, at least 2)"
lappend lines [format "%-22s %-20s %-8s %5s %8s %8s  %s" flop master clock chain position "regs um" "clock driver"]
lappend lines {*}[lsort $flop_lines] ""

lappend lines "Taken spares"
set taken_lines {}
foreach state $states {
  lassign $state inst cluster kind role state reasons
  if {$state eq "taken"} { lappend taken_lines "[$inst getName]: $reasons" }
}
if {![llength $taken_lines]} { set taken_lines none }
lappend lines {*}$taken_lines ""
if {[llength $notes]} {
  lappend lines "Notes" {*}$notes ""
}
if {[llength $failures]} {
  foreach failure $failures { lappend lines "FAIL $failure" }
} else {
  lappend lines "PASS every spare rule holds"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "spare check failed, [llength $failures] failures, see $report_file"
  exit 1
}
puts "spare check passed, see $report_file"
