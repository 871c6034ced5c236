# A later revision starts from the scan netlist of the base revision, which
# the make file names in START_NETLIST.
set stage_input [expr {[info exists ::env(START_NETLIST)] ? $::env(START_NETLIST) : "1_synth.v"}]
set scan_inserted [info exists ::env(START_NETLIST)]
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl

# die and core
lassign $core_size core_width core_height
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# macros and pins
source flow/$block/floorplan.tcl
check_macros
check_pins

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$block/pdn.tcl

# scan flops
# The swap replaces instances, which would drop the exceptions that name
# them, so the constraints are read after it.
if {!$scan_inserted} {
  insert_scan_flops $scan_flop_map $scan_enable
}
global_connect
read_constraints $sdc_file

report_design_area > $report_dir/floorplan.area.rpt
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
