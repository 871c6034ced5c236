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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$layout.spef

# The extractor dates its SPEF. The date is blanked, so that a rebuild
# gives the same file.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $build_dir/$layout.spef
