# parasitics of a stage
# The constraints are read once the wires are in, because the port delays
# count from a register near the mean clock arrival, which is taken when the
# SDC is read. The SPEF is read again after them, because nets that the
# first mode's SDC has timed keep their reduced models through the loads of
# the next, which put shift hold up to 64 ps low. So the first SPEF of a
# stage brings every mode's constraints in, with the router's own settings
# for the final timing from their hook, and later ones are read alone.
proc read_parasitics {spef} {
  read_spef $spef
  if {[info exists ::parasitics_constrained]} {
    return
  }
  read_modes
  read_spef $spef
  if {[info exists ::env(FINAL_TIMING_TCL)]} {
    source $::env(FINAL_TIMING_TCL)
  }
  set ::parasitics_constrained 1
}

# Extracts a layout from its DEF in a session of its own, with the kit's
# rules, as sign-off does, and reads the SPEF. The router's own extraction
# prices the wide wires of the clock trunk by their width and reads about 6%
# more capacitance elsewhere, which put fast-corner hold at an input 3.5 ps
# above sign-off's.
proc extract_layout {layout} {
  global build_dir
  exec env EXTRACT_LAYOUT=$layout openroad -no_splash -no_init -exit flow/lib/extract.tcl \
    >& $build_dir/logs/extract_$layout.log
  read_parasitics $build_dir/$layout.spef
}

# extraction session
# Only the session that extract_layout starts has EXTRACT_LAYOUT set.
if {![info exists ::env(EXTRACT_LAYOUT)]} {
  return
}
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "tern_cfl"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set layout $::env(EXTRACT_LAYOUT)
source flow/$block/setup.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/$layout.def

# via resistance
# OpenRCX takes it from the cut layers, which the technology LEF leaves at
# zero. These are the platform's values (setRC.tcl), in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$layout.spef

# The extractor dates its SPEF. The date is blanked, so that a rebuild
# gives the same file.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $build_dir/$layout.spef
