# Procedures shared by the ECO scripts

# One corner's Liberty (SS, FF or TT), with nothing else loaded
proc read_corner_libs {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tag [string toupper $corner]
  foreach vt $::env(PLACE_VT) {
    foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                   SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $tag] $group]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}

# Legal sites for added cells, with every other placed cell locked so that
# only the added ones move
proc place_added {block added} {
  set locked {}
  foreach cell [$block getInsts] {
    if {$cell in $added} continue
    if {[$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  detailed_placement
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }
  check_placement -verbose
}
