set stage_input 2_floorplan.odb
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
read_constraints $sdc_file

# global placement
global_placement -timing_driven -density $place_density

# spare islands
# They take fixed places among the placed cells, ahead of the scan stitch,
# which takes their flops into the chains.
source flow/lib/spares.tcl
source flow/$block/spares.tcl
insert_spare_islands $spare_points $report_dir/place.spares.tsv

# clock gate copies
# The base revision copies the gates, and later revisions find the copies in
# its scan netlist.
if {![info exists ::env(START_NETLIST)]} {
  source flow/lib/clock_gates.tcl
  copy_clock_gates [concat {*}[dict values $gate_copy_groups]] $gate_copy_slice $gate_copy_least $report_dir/place.gate_copies.tsv
}

# scan chains
# The base revision stitches them and writes the scan netlist that later
# revisions start from. The constraints are read again because some of them
# name the lockup latches.
if {![info exists ::env(START_NETLIST)]} {
  stitch_scan_chains $scan_chain_count $scan_in_port $scan_out_port $scan_clock_order \
    $lockup_cell $scan_port_buffer $sync_first_stage $report_dir/place.scan_chains.tsv
  write_verilog -remove_cells {TAPCELL*} $build_dir/3_scan.v
  read_constraints $sdc_file
  global_placement -incremental -density $place_density
}

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design

# Setup is repaired ahead of the tree because the macros will be clocked
# early, which comes off the slack of every path into them.
repair_timing -setup
detailed_placement
optimize_mirroring
global_connect
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/place.timing.rpt
report_checks -path_delay max -sort_by_slack -format end -group_path_count 200 -digits 1 \
  > $report_dir/place.endpoints.rpt
report_tns -digits 1 > $report_dir/place.slack.rpt
report_wns -digits 1 >> $report_dir/place.slack.rpt
report_worst_slack -max -digits 1 >> $report_dir/place.slack.rpt
report_design_area > $report_dir/place.area.rpt
report_cell_usage -verbose > $report_dir/place.cells.rpt

# gates
check_constraints $report_dir/place.check_setup.rpt
check_macros
check_supplies

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
