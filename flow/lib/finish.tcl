set stage_input 5_route.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
source flow/lib/extract.tcl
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

# parasitics and constraints
extract_layout 6_final

# reports
report_stage final
