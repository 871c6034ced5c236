# Hold slack at every endpoint of a stage's database, timed as the stage's
# own repair timed it, for the comparison of the repairs with sign-off.
# GAP_STAGE names the database: 4_cts (placement parasitics) or 5_1_grt
# (global routes).
set gap_stage $::env(GAP_STAGE)
set stage_input $gap_stage.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
set ::clock_tree_built 1
read_modes

if {$gap_stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  source flow/$block/route.tcl
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}
report_hold_endpoints $report_dir/$gap_stage.hold_endpoints.tsv
