# Extraction of a routed database
# The timer takes RCX's result only through a SPEF, so it is written and read
# back. Without that, nets kept their pin capacitance alone, and setup read
# 70 ps where sign-off found -23 ps. The technology LEF gives the cut layers
# no resistance, so the platform's via figures (setRC.tcl, in kohm) are set on
# them in ohms, V9 taking V8's, as sign-off does, and the LEF values are put
# back before any database is written.
proc extract_routed {} {
  global platform cut_resistance
  set tech [ord::get_db_tech]
  set cut_resistance [dict create]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    dict set cut_resistance $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(BUILD)/extracted_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc restore_cut_resistance {} {
  global cut_resistance
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
