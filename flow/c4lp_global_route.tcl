# Global routing of release 3.1
# Release 3.0's stage, flow/global_route.tcl, with the leaf clock nets at
# double spacing too. Release 3.0 spaces only the nets above the leaves. The
# leaf nets carry most of the tree's switching, and their coupling to the
# signal wires beside them is most of their capacitance. The shared script
# stays as release 3.0 builds it, so the rule goes in ahead of its first
# routing command.
rename pin_access release30_pin_access
proc pin_access {args} {
  create_ndr -name clock_leaf_spacing -spacing {M2:M7 *2}
  set spaced 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr clock_leaf_spacing -net [$net getName]
    incr spaced
  }
  puts "leaf clock nets at double spacing: $spaced"
  release30_pin_access {*}$args
}

source flow/global_route.tcl
