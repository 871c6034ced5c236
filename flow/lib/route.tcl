set stage_input 4_cts.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
set ::clock_tree_built 1
read_modes

# Settings that only the router in use understands, such as the layer of
# the clock trunk, come from its own hook.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# global route
# The layers are those that the floorplan set. A route that ends with
# overflow beyond the real tracks stops here.
source flow/$block/route.tcl
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $report_dir/groute_before_repair.slack.rpt

# repair on global routes
# As after the tree, the constant inputs' nets are repaired with their case
# analysis lifted.
global_route -start_incremental
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin 10 -cap_margin 10
read_modes
# Hold is repaired ahead of setup as well, because the setup repair mends
# any hold miss that it meets with cells and margins of its own.
repair_hold [dict get $hold_margin groute]
repair_timing -setup -setup_margin $setup_margin
repair_hold [dict get $hold_margin groute]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_repair.congestion.rpt
global_connect
check_placement

estimate_parasitics -global_routing
report_stage groute
report_hold_endpoints $report_dir/groute.hold_endpoints.tsv
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

# Detailed routing starts only from a global route with setup met, to
# within what routing usually recovers.
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts "global route: setup WNS [format %.1f $setup_wns] ps"
if {$setup_wns < -20} {
  error "global route not fit for detailed routing: setup WNS $setup_wns ps"
}

# antennas
# The kit's LEF states no antenna rules, so the check finds nothing while
# that holds. Faults that it finds are repaired before detailed routing,
# and the router cures what is left.
if {[check_antennas -report_file $report_dir/groute.antenna.rpt] > 0} {
  repair_antennas -ratio_margin 10
}

# detailed route
set tech [[ord::get_db] getTech]
set bottom_layer [[$tech findRoutingLayer [[ord::get_db_block] getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
detailed_route -output_drc $report_dir/droute.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}$route_args

set markers [detailed_route_num_drvs]
set antenna_faults [check_antennas -report_file $report_dir/droute.antenna.rpt]
puts "detailed route: $markers markers, $antenna_faults antenna faults"
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
if {$markers > 0 || $antenna_faults > 0} {
  error "routing left $markers markers and $antenna_faults antenna faults"
}
