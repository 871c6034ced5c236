set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "tern_cfl"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source flow/$block/setup.tcl
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# liberty
# Stages up to placement time the slow corner alone. Later stages name
# corners slow and fast in stage_corners, and repair setup at one and hold at
# the other. The memories have one typical view, read at both.
if {![info exists stage_corners]} {
  set stage_corners slow
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  set scope [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      dict lappend corner_libs $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_cells {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty {*}$scope $lib
  }
}

# design
if {[file extension $stage_input] eq ".odb"} {
  read_db $build_dir/$stage_input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog [expr {[file dirname $stage_input] eq "." ? "$build_dir/$stage_input" : $stage_input}]
  link_design $top_module
}

# A netlist frozen by an earlier revision is repaired by sizing and
# buffering alone. The router's setting for that comes through a hook.
if {[info exists ::env(START_NETLIST)]} {
  source $::env(KEEP_LOGIC_TCL)
}

# constraints and parasitics
# A name that matches nothing is only a warning while the SDC is read, so any
# message from reading it stops the flow. Messages that the tools' own hook
# lists in SDC_EXPECTED_MESSAGES as notes on the libraries are let through.
proc read_constraints {sdc_file {mode ""}} {
  set scope [expr {$mode eq "" ? {} : [list -mode $mode]}]
  with_output_to_variable messages {read_sdc {*}$scope $sdc_file}
  set expected [expr {[info exists ::env(SDC_EXPECTED_MESSAGES)] ? $::env(SDC_EXPECTED_MESSAGES) : {}}]
  foreach code $expected {
    set messages [join [lsearch -all -inline -not [split $messages \n] "*$code*"] \n]
  }
  if {[string trim $messages] ne ""} {
    puts $messages
    error "$sdc_file does not read cleanly"
  }
}

# Reads every mode's constraints, so that repairs and reports see scan shift
# beside the functional mode. The first mode takes the corners' own scenes,
# and each other mode gets a scene MODE_CORNER at every corner before its
# constraints are read.
proc read_modes {} {
  global mode_constraints stage_corners corner_libs
  set first [lindex $mode_constraints 0]
  dict for {mode sdc_file} $mode_constraints {
    set_mode $mode
    if {$mode ne $first && [sta::find_scene ${mode}_[lindex $stage_corners 0]] eq "NULL"} {
      foreach corner $stage_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      }
    }
    read_constraints $sdc_file $mode
  }
  set_mode $first
}

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops any analysis
# of the grid; these are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
