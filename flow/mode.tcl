# One mode at both corners, after the clock tree
# OpenSTA crashes (enqueueRefPinInputDelays) when a second mode's SDC is read
# once the first mode has port delays referred to a clock pin, which
# at_mean_arrival gives after the tree. Every session after the tree therefore
# loads a single mode, and defines its scenes before it reads the SDC.
proc load_mode {mode} {
  global corner_libs reports
  set ::clock_tree_built 1
  # reset assertion paths through the clear arcs, as in flow/place.tcl
  sta::set_preset_clr_arcs_enabled 1
  set_mode $mode
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
  set log $reports/sdc_${mode}_tree.log
  tee -file $log -quiet [list read_sdc -mode $mode $::env(CONSTRAINTS)/$mode.sdc]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\[WARNING STA-\d+\].*not found} $text]} {
    error "$mode.sdc names objects that do not exist, see $log"
  }
}

proc set_routing {} {
  set top $::env(SIGNAL_TOP_LAYER)
  set_routing_layers -signal M2-$top -clock M4-$top
  set_global_routing_layer_adjustment M2-$top 0.25
}
