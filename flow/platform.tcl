# ASAP7 views, modes and analysis settings shared by the OpenROAD stages

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message PPL 70

# Liberty by corner
# SS is the setup corner and FF the hold corner. The SRAM macros have one
# typical view, which serves both.
set corner_libs [dict create]
foreach corner {ss ff} tag {SS FF} {
  foreach vt $::env(PLACE_VT) {
    foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                   SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_[string map [list % $vt # $tag] $group]
    }
  }
  foreach macro $::env(MACROS) {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}
foreach lib [lsort -unique [concat {*}[dict values $corner_libs]]] {
  read_liberty $lib
}

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(PLACE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Modes
# Both modes are analysed and repaired together, each at both corners. A
# constraint that names an object that does not exist stops the flow. The
# scenes are defined once every mode is read, or OpenSTA binds them wrongly.
proc read_modes {} {
  global reports corner_libs
  foreach mode {func shift} {
    set log $reports/sdc_$mode.log
    tee -file $log -quiet [list read_sdc -mode $mode $::env(CONSTRAINTS)/$mode.sdc]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
    if {$unmatched} {
      puts $text
      error "$mode.sdc names $unmatched objects that do not exist"
    }
  }
  foreach mode {func shift} {
    dict for {corner libs} $corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
}

# Parasitic estimates
# Clock nets are estimated on M5, where the tree will be routed, and not at the
# platform's average of 51 ohm/um.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_cell_limits {} {
  foreach pattern $::env(PLACE_DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
}
