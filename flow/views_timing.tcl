# Liberty model and SPEF of the hand-off database at one corner
# A session holds one corner alone. With both loaded, the fast model gets the
# slow corner's clock-to-output, which hides hold misses at the chip level.
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Liberty of this corner
# The SRAM macros have one typical view, which serves both corners.
set libs {}
foreach vt $::env(PLACE_VT) {
  foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                 SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt # $tag] $group]
  }
}
foreach macro $::env(MACROS) {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]

# Functional mode
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $libs
set log $::env(BUILD)/views_sdc_$corner.log
tee -file $log -quiet [list read_sdc -mode func $::env(VIEWS_SDC)]
set channel [open $log]
set text [read $channel]
close $channel
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $text]} {
  error "$::env(VIEWS_SDC) names objects that do not exist, see $log"
}

# Parasitics
source flow/extract.tcl
extract_routed
write_spef $views/${top}_$corner.spef

# Timing model
write_timing_model -scene func_$corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
