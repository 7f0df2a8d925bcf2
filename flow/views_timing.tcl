# Liberty model and SPEF of the hand-off database at one corner
# A session holds one corner alone. With both loaded, the fast model gets the
# slow corner's clock-to-output, which hides hold misses at the chip level.
# Each corner takes two sessions (VIEWS_STEP). A second model written in one
# session after reg_clk was defined again came out different from that of a
# fresh session.
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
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
set model $views/${top}_$corner.lib
set clock_tree_model $::env(BUILD)/views_clock_tree_$corner.lib
set register_model $::env(BUILD)/views_register_$corner.lib

# Functional mode
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $libs
set log $::env(BUILD)/views_sdc_${step}_$corner.log
tee -file $log -quiet [list read_sdc -mode func $::env(VIEWS_SDC)]
set channel [open $log]
set text [read $channel]
close $channel
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $text]} {
  error "$::env(VIEWS_SDC) names objects that do not exist, see $log"
}

# Pin groups of a Liberty file, {name {first last}} by character index
proc liberty_pins {text} {
  set pins [dict create]
  foreach {whole indent name} [regexp -all -inline -indices -line {^( *)pin\("([^"]+)"\) \{$} $text] {
    set closing "\n[string range $text {*}$indent]\}\n"
    set last [string first $closing $text [lindex $whole 1]]
    if {$last < 0} {
      error "pin group [string range $text {*}$name] is not closed"
    }
    dict set pins [string range $text {*}$name] [list [lindex $whole 0] [expr {$last + [string length $closing] - 2}]]
  }
  return $pins
}

# Table references of a Liberty file mapped to the tables' definitions
# The writer numbers its table templates in the order that it meets them, so
# two models can give one table two names.
proc liberty_tables {text} {
  set tables {}
  foreach {whole name body} [regexp -all -inline -lineanchor {^ *lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    lappend tables "($name)" "([string trim [regsub -all {\s+} $body " "]])"
  }
  return $tables
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {$step eq "clock_tree"} {
  # Parasitics
  source flow/extract.tcl
  extract_routed
  write_spef $views/${top}_$corner.spef

  # Model with the sign-off clocks, for the clock-tree arcs of clk
  write_timing_model -scene func_$corner -library_name ${top}_$corner -cell_name $top $clock_tree_model
} else {
  # Model with reg_clk on the clk port as well
  read_spef $views/${top}_$corner.spef
  write_timing_model -scene func_$corner -library_name ${top}_$corner -cell_name $top $register_model

  # Clock-tree arcs
  # With two clocks on clk the writer leaves out its clock-tree arcs, so the
  # pin is taken from the first model. Every other pin that has arcs there
  # must be the same in both models, or the second clock definition changed
  # the clk paths and the model is not written.
  set first [read_text $clock_tree_model]
  set second [read_text $register_model]
  set first_pins [liberty_pins $first]
  set second_pins [liberty_pins $second]
  set first_tables [liberty_tables $first]
  set second_tables [liberty_tables $second]
  set changed {}
  dict for {name range} $first_pins {
    set group [string range $first {*}$range]
    if {$name eq "clk" || [string first "timing()" $group] < 0} continue
    if {![dict exists $second_pins $name]
        || [string map $second_tables [string range $second {*}[dict get $second_pins $name]]] ne [string map $first_tables $group]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "$clock_tree_model and $register_model differ on [llength $changed] pins: [lrange $changed 0 9]"
  }
  set clock_group [string range $first {*}[dict get $first_pins clk]]
  set bare_group [string range $second {*}[dict get $second_pins clk]]
  if {[string first "timing()" $bare_group] >= 0 || [string first [string range $bare_group 0 end-1] $clock_group] != 0} {
    error "pin clk of $register_model is not that of $clock_tree_model without its arcs"
  }
  foreach {reference definition} $first_tables {
    if {[string first $reference $clock_group] >= 0} {
      error "the clock-tree arcs of $clock_tree_model refer to table $reference"
    }
  }
  set channel [open $model w]
  puts -nonewline $channel [string replace $second {*}[dict get $second_pins clk] $clock_group]
  close $channel
  puts "$model written, [dict size $first_pins] pins, clock-tree arcs of clk from $clock_tree_model"
}
