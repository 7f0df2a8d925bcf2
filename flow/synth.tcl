# Hierarchical synthesis at the slow corner
yosys -import

set top $::env(TOP)
set results $::env(BUILD)
set reports $::env(BUILD)/reports
file mkdir $reports

# Libraries
# SLVT is left out here, so every SLVT cell in the layout comes from timing repair
# and the share stays countable against its cap.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# The RTL instantiates a few RVT cells by name (clock gate, clock mux), so the
# RVT views are read as cell definitions even when mapping leaves them out.
set instance_libs {}
if {"RVT" ni $::env(SYNTH_VT)} {
  foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    lappend instance_libs $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$instance_libs {*}$macro_libs

# Elaboration
set blackboxes {}
foreach macro $::env(MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS -G COLUMNS=$::env(COLUMNS) --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Unit boundaries
setattr -mod -set keep_hierarchy 1 {*}[tee -q -s result.string select -list-mod =* =A:liberty_cell %d]

# Generic synthesis
synth -top $top -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flip-flops keep the register names of the RTL
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap {*}$liberty_args {*}$dont_use
opt

# Combinational mapping
setundef -zero
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
abc -exe [file normalize flow/abc.sh] -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(PASS_BUFFER)

# Checks
tee -o $reports/synth_check.txt check
check -assert -mapped

# Netlist
write_verilog -noexpr -nohex -nodec $results/synth.v

# Cell counts and hierarchy
# Both come from the written netlist, where each unit is its own module.
tee -q -o $reports/synth_stat.txt stat -top $top {*}$liberty_args

set module ""
set leaves [dict create]
set children [dict create]
set channel [open $results/synth.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> module]} {
    dict set leaves $module {}
    dict set children $module {}
  } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
    dict lappend leaves $module $type
    dict lappend children $module [list $type $name]
  }
}
close $channel

proc walk {module path} {
  global leaves children tree
  set count 0
  foreach type [dict get $leaves $module] {
    if {![dict exists $leaves $type]} { incr count }
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    if {[dict exists $leaves $type]} {
      incr count [walk $type [string trimleft $path/$name /]]
    }
  }
  if {$path ne ""} {
    lappend tree [list $path [lindex [split $module $] 0] $count]
  }
  return $count
}

set tree {}
set total [walk $top ""]
set channel [open $reports/hierarchy.tsv w]
foreach entry [lsort -index 0 $tree] {
  puts $channel [join $entry \t]
}
close $channel

set channel [open $reports/synth_cells.txt w]
puts $channel [format "%-24s %-20s %8s" instance unit cells]
foreach entry [lsort -index 0 $tree] {
  lassign $entry path unit count
  if {[string first / $path] < 0} {
    puts $channel [format "%-24s %-20s %8d" $path $unit $count]
  }
}
puts $channel [format "%-24s %-20s %8d" total $top $total]
close $channel
