# Fill and decap cells in every free site
# Each threshold voltage's rows take fill of their own implant.
proc place_fill {} {
  set fill {}
  foreach vt $::env(PLACE_VT) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_[string map {VT ""} $vt]
    }
  }
  filler_placement $fill
  check_placement -verbose
  global_connect
}
