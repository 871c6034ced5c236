set stage_input 5_route.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
set ::clock_tree_built 1

# fill
# Every free site of every row is filled and the taps stay. The router's
# own check then looks at the decap cells' M1 beside the routed wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies
drt::check_drc -output_file $report_dir/final.drc.rpt
if {[file size $report_dir/final.drc.rpt] > 0} {
  error "the filled layout breaks the routing rules, see $report_dir/final.drc.rpt"
}

# final database
# The DEF is what sign-off reads. Both are written ahead of extraction,
# which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# parasitics
# The kit has one set of extraction rules, which serves both corners.
# OpenROAD's extractor reads them on the DEF, as sign-off does. The router's
# own extraction prices the wide wires of the clock trunk by their width and
# reads about 6% more capacitance elsewhere, which put fast-corner hold at an
# input 3.5 ps above sign-off's.
exec env EXTRACT_LAYOUT=6_final openroad -no_splash -no_init -exit flow/lib/extract.tcl >& $build_dir/logs/extract.log
read_spef $build_dir/6_final.spef

# constraints
# The port delays count from a register near the mean clock arrival, which
# is taken when the SDC is read, so it is read once the wires are in. Nets
# that the first mode's SDC has timed keep their reduced models through the
# loads of the next, which put shift hold up to 64 ps low until the SPEF is
# read again.
read_modes
read_spef $build_dir/6_final.spef

# reports
# The router's own settings for the final timing come through a hook.
if {[info exists ::env(FINAL_TIMING_TCL)]} {
  source $::env(FINAL_TIMING_TCL)
}
report_stage final
