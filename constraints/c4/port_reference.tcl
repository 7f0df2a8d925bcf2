# Port reference register of the four-column derivative
#
# Sign-off times one corner a session and refers each port delay to the
# register nearest the mean clock arrival at that corner (at_mean_arrival).
# The flow's repair sessions load SS and FF together, where at_mean_arrival
# takes the register nearest the mean at both, which lay 38.7 ps from
# sign-off's register at SS on release 1.3's base (run 025). With several
# corners loaded we therefore take the register nearest the mean at the setup
# corner, which is the one sign-off uses there. Hold at FF from the input
# ports is timed again one corner a session by the port-hold stage.
proc port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} {
    return [at_mean_arrival $clock]
  }
  set setup_corner ""
  foreach corner [dict keys $means] {
    if {[string match -nocase *ss* $corner]} { set setup_corner $corner }
  }
  if {$setup_corner eq ""} {
    error "port_reference: no slow corner among [dict keys $means]"
  }
  set mean [dict get $means $setup_corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $setup_corner]} continue
    set off [expr {abs([dict get $rising $name $setup_corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_reference: $name reaches no register upright at $setup_corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}
