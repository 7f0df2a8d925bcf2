# Leakage at TT, 25 C
source flow/platform.tcl
read_db $::env(LEAKAGE_DB)
set tt_libs {}
foreach vt $::env(PLACE_VT) {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    read_liberty $lib
    lappend tt_libs $lib
  }
}
foreach macro $::env(MACROS) {
  lappend tt_libs $lib_dir/$macro.lib
}
set ::clock_tree_built 1
set_mode func
define_scene func_tt -mode func -liberty $tt_libs
read_sdc -mode func $::env(CONSTRAINTS)/func.sdc
tee -file $::env(LEAKAGE_REPORT) -quiet {report_power -scene func_tt}
