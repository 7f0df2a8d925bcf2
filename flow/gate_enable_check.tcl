# Input ports that reach a clock gate's enable through logic alone

source flow/platform.tcl

read_physical_views
read_verilog $::env(GATE_CHECK_NETLIST)
link_design $::env(TOP)
read_sdc $::env(CONSTRAINTS)/func.sdc

set report_file $::env(GATE_CHECK_REPORT)
set report [open $report_file w]
puts $report "netlist $::env(GATE_CHECK_NETLIST)"

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  close $report
  error "no clock gate found in $::env(GATE_CHECK_NETLIST)"
}

# A gate is clocked ahead of its registers, so an enable that a port reaches
# through logic alone gets less of the port's budget than any register.
# OpenSTA's fan-in trace stops at register clock pins and input ports, and
# passes no arc that the case analysis disables.
set reached 0
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength $enable] != 1} {
    close $report
    error "[get_full_name $gate] has no ENA pin"
  }
  set starts [get_fanin -to $enable -flat -startpoints_only -trace_arcs enabled]
  set ports {}
  foreach port [get_ports -quiet [lmap start $starts {get_full_name $start}]] {
    lappend ports [get_full_name $port]
  }
  foreach port [lsort -unique $ports] {
    puts $report "reached [get_full_name $gate] $port"
    incr reached
  }
}

puts $report "clock gates [llength $gates]"
puts $report "port to enable pairs $reached"
if {$reached > 0} {
  puts $report "FAIL input ports reach clock gate enables"
} else {
  puts $report "PASS no input port reaches a clock gate enable"
}
close $report
if {$reached > 0} {
  exit 1
}
