# Record of the metal-only ECO: spares, routing, wire and the touched paths' slack
set step $::env(METAL_REPORT_STEP)

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

if {$step eq "timing"} {
  # One corner's Liberty and one mode, as sign-off times them
  suppress_message STA 1212
  source flow/eco_procs.tcl
  read_corner_libs $::env(CORNER)
  set_thread_count $::env(THREADS)
  read_db $::env(METAL_REPORT_DB)
  read_spef $::env(METAL_REPORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc

  set check [expr {$::env(CORNER) eq "ss" ? "setup" : "hold"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set prefix "$::env(METAL_REPORT_STATE) $::env(MODE) $::env(CORNER) $check"
  set channel [open $::env(METAL_REPORT_OUT) a]
  foreach name [read_lines $::env(METAL_REPORT_ENDPOINTS)] {
    set pin [get_pins -quiet $name]
    set slack -
    if {$pin ne ""} {
      set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
      if {[llength $paths]} { set slack [format %.1f [get_property [lindex $paths 0] slack]] }
    }
    puts $channel "$prefix endpoint [string map {\\ ""} $name] $slack"
  }
  foreach name [read_lines $::env(METAL_REPORT_NETS)] {
    set net [get_nets -quiet $name]
    set slack -
    if {$net ne ""} {
      foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "-" || $value < $slack} { set slack $value }
      }
      if {$slack ne "-"} { set slack [format %.1f $slack] }
    }
    puts $channel "$prefix net [string map {\\ ""} $name] $slack"
  }
  close $channel
  exit
}

if {$step eq "layout"} {
  # Every cell with its master and place, and every net's wire as a digest of
  # its paths, so that the nets the router changed can be found
  package require sha256
  read_db $::env(METAL_REPORT_DB)
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  set channel [open $::env(METAL_REPORT_OUT).cells w]
  puts $channel [join [lsort $cells] \n]
  close $channel

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set channel [open $::env(METAL_REPORT_OUT).wires w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set points {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        lappend points [$point getX] [$point getY]
        while {[$paths getNextShape $shape]} {
          set point [$shape cget -point]
          lappend points [[$shape cget -layer] getName] [$point getX] [$point getY]
        }
      }
    }
    puts $channel "[string map {\\ ""} [$net getName]] [::sha2::sha256 -hex $points]"
  }
  close $channel
  exit
}

if {$step eq "wire"} {
  # Wire of the listed nets by layer, from the router's report as in
  # eco/eco_size.tcl, which finds nets by their names without escapes
  read_db $::env(METAL_REPORT_DB)
  set block [ord::get_db_block]
  set nets {}
  set missing 0
  foreach name [read_lines $::env(METAL_REPORT_NETS)] {
    if {[get_nets -quiet $name] ne ""} {
      lappend nets $name
    } else {
      incr missing
    }
  }
  set log $::env(METAL_REPORT_OUT).log
  tee -file $log -quiet [list report_wire_length -net $nets -detailed_route -verbose]
  set lengths [dict create]
  set found 0
  foreach line [read_lines $log] {
    if {[regexp {detailed route wire length} $line]} { incr found }
    if {[regexp {^\s*Layer\s+(\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  if {$found != [llength $nets]} { error "the router reported $found of [llength $nets] nets" }
  set channel [open $::env(METAL_REPORT_OUT) w]
  puts $channel "nets [llength $nets], not in this database $missing"
  dict for {layer length} $lengths {
    puts $channel "wire $layer [format %.2f $length]"
  }
  close $channel
  exit
}

# Summary
set metal $::env(METAL)
set margin_setup $::env(METAL_SETUP_MARGIN)
set margin_hold $::env(METAL_HOLD_MARGIN)
set channel [open $metal/reports/metal.txt w]
puts $channel "Metal-only ECO on $::env(METAL_BASE)"
puts $channel ""

# Spares by cluster
set clusters [dict create]
foreach line [lrange [read_lines $metal/reports/metal_edit.txt] 1 end] {
  lassign $line role spare cluster distance
  regexp {^spare_[a-z0-9]+_(.+)_[0-9]+$} $spare -> kind
  dict lappend clusters $cluster "$kind ($role, $distance um)"
}
puts $channel "Spares taken: [llength [concat {*}[dict values $clusters]]] in [dict size $clusters] clusters"
foreach cluster [lsort [dict keys $clusters]] {
  puts $channel [format "  %-6s %2d  %s" $cluster [llength [dict get $clusters $cluster]] [join [dict get $clusters $cluster] {, }]]
}
puts $channel ""

# Nets routed again
set listed [read_lines $metal/edit.odb.nets]
set rerouted [read_lines $metal/reports/metal_rerouted.txt]
set plain_listed [lmap name $listed {string map {\\ ""} $name}]
set others {}
foreach name $rerouted {
  if {$name ni $plain_listed} { lappend others $name }
}
puts $channel "Nets routed again: [llength $rerouted], of which [llength $listed] listed by the edit"
if {[llength $others]} {
  puts $channel "  others whose wires changed: [join $others {, }]"
}
if {[file exists $metal/eco_access_pins.txt] && [file size $metal/eco_access_pins.txt]} {
  puts $channel "  pins without access at the first attempt: [join [read_lines $metal/eco_access_pins.txt] {, }]"
}
if {[file exists $metal/eco_route_all.log]} {
  puts $channel "  the router fell back to every signal net (eco_route_all.log)"
}
puts $channel ""

# Wire and cells
proc wire_record {file} {
  set record [dict create]
  foreach line [read_lines $file] {
    if {[lindex $line 0] eq "wire"} { dict set record [lindex $line 1] [lindex $line 2] }
  }
  return $record
}
set before [wire_record $metal/reports/metal_wire_base.txt]
set after [wire_record $metal/reports/metal_wire_final.txt]
puts $channel "Wire of the nets routed again, by layer (um)"
puts $channel [format "  %-5s %10s %10s %10s" layer base final added]
set total_before 0.0
set total_after 0.0
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $before] [dict keys $after]]]] {
  set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0.0}]
  set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0.0}]
  puts $channel [format "  %-5s %10.2f %10.2f %+10.2f" $layer $old $new [expr {$new - $old}]]
  set total_before [expr {$total_before + $old}]
  set total_after [expr {$total_after + $new}]
}
puts $channel [format "  %-5s %10.2f %10.2f %+10.2f" all $total_before $total_after [expr {$total_after - $total_before}]]
set cells_before [read_lines $metal/reports/metal_layout_base.cells]
set cells_after [read_lines $metal/reports/metal_layout_final.cells]
set cells_kept [expr {$cells_before eq $cells_after}]
puts $channel "Cells: [llength $cells_before] in the base, [llength $cells_after] after,\
  masters and places [expr {$cells_kept ? "unchanged" : "changed"}]"
puts $channel ""

# Slack of the touched paths
set slack [dict create]
foreach line [read_lines $metal/reports/metal_timing.txt] {
  lassign $line state mode corner check what name value
  dict set slack $what $name $mode $check $state $value
}
set failures {}
proc cell {value} { return [format %8s $value] }
proc lookup {table args} {
  if {[dict exists $table {*}$args]} { return [dict get $table {*}$args] }
  return -
}
proc judge {name mode check value} {
  global failures margin_setup margin_hold
  if {$value eq "-"} return
  set margin [expr {$check eq "setup" ? $margin_setup : $margin_hold}]
  if {$value < $margin} { lappend failures "$name $mode $check $value ps" }
}

puts $channel "Slack of the new logic's endpoints (ps; setup at SS, hold at FF; base / after)"
puts $channel [format "  %-44s %17s %17s %17s %17s" endpoint "func setup" "func hold" "shift setup" "shift hold"]
foreach name [lsort -dictionary [dict keys [dict get $slack endpoint]]] {
  set row [format "  %-44s" $name]
  foreach mode {func shift} {
    foreach check {setup hold} {
      set old [lookup $slack endpoint $name $mode $check base]
      set new [lookup $slack endpoint $name $mode $check final]
      append row " [cell $old] [cell $new]"
      judge $name $mode $check $new
    }
  }
  puts $channel $row
}
puts $channel ""

puts $channel "Worst slack through the edited nets (ps; base / after)"
puts $channel [format "  %-44s %17s %17s %17s %17s" net "func setup" "func hold" "shift setup" "shift hold"]
foreach name [lsort -dictionary [dict keys [dict get $slack net]]] {
  set row [format "  %-44s" $name]
  foreach mode {func shift} {
    foreach check {setup hold} {
      set old [lookup $slack net $name $mode $check base]
      set new [lookup $slack net $name $mode $check final]
      append row " [cell $old] [cell $new]"
      judge $name $mode $check $new
    }
  }
  puts $channel $row
}
puts $channel ""

if {[llength $failures]} {
  puts $channel "Under the margins ($margin_setup ps setup, $margin_hold ps hold):"
  foreach failure $failures { puts $channel "  $failure" }
} else {
  puts $channel "Every touched path keeps $margin_setup ps of setup and $margin_hold ps of hold in both modes."
}
if {!$cells_kept} { puts $channel "The cells changed, which a metal-only ECO must not do." }
close $channel

set channel [open $metal/reports/metal.txt]
puts [read $channel]
close $channel
if {[llength $failures] || !$cells_kept} { exit 1 }
