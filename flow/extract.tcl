# Extraction of a routed database
# The technology LEF gives the cut layers no resistance, so RCX alone counts
# every via as ideal, and setup came out about 90 ps better than sign-off's.
# The platform's via figures (setRC.tcl, in kohm) are set on the cut layers
# in ohms for the extraction, V9 taking V8's, and the LEF values are put back
# before any database is written.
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
}

proc restore_cut_resistance {} {
  global cut_resistance
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
