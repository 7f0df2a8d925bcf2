# Setup ECO by threshold voltage on the routed database
# Only Vt swaps are allowed: the flavours share their layout but for the
# implant, so no wire changes and the routed database stays valid. Routing
# every net again after a full ECO moved setup by up to 60 ps.
source flow/platform.tcl
source flow/mode.tcl
source flow/extract.tcl
read_db $::env(VT_ECO_SOURCE)
load_mode func
set_parasitics
set_cell_limits
extract_routed

set reports $build/reports/vt_eco
file mkdir $reports
source flow/report.tcl
report_mode func
file rename -force $reports/timing_func.txt $reports/timing_func_before.txt

# Each cell's function, size, place and pin connections
proc cell_state {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend pins [[$term getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""] {*}[$inst getLocation] [$inst getOrient] $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The resizer's swaps call back into the global router, which crashed
# (addDirtyNet) unless it was started for incremental work.
set_routing
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering \
  -setup_margin $::env(VT_ECO_MARGIN) -repair_tns 100

# Guard
# The edit must leave every cell where it was, with the same function, size
# and connections. A first attempt without -skip_last_gasp sized one cell up.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "the Vt ECO changed $changed cells beyond their threshold voltage"
}

report_mode func

# Swap list
# Extraction drops the router's patches, so this session writes no database.
# flow/vt_apply.tcl applies the list to the routed database in a fresh one.
set channel [open $::env(VT_ECO_SWAPS) w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel
