set stage_input 3_place.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl

# The tree is built with the functional constraints alone.
lassign $mode_constraints main_mode main_sdc
read_constraints $main_sdc $main_mode

proc clock_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# clock wires
# The platform's clock wire value is near M1's and makes the tree deep and
# slow. The tree is routed on M4 to M7, so it is built for M5.
set_wire_rc -clock -layer M5

# clock structure
source flow/$block/clock.tcl

# Port budgets count from the mean clock arrival at the port registers,
# which the constraints find once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_arrivals $report_dir/cts_tree.clock.rpt

# repair
# Setup binds at the slow corner and hold at the fast one, in both modes,
# each with a margin for the routed wires. scan_en and test_mode are
# constant in every mode, so the timer gives their buffer trees no slew and
# repair would pass them by, while sign-off holds them to the limits. Their
# case analysis is lifted for the repair of slew and load, and the
# constraints are read again after it.
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin 10 -cap_margin 10
read_modes
# Hold is repaired ahead of setup as well, because the setup repair mends
# any hold miss that it meets with cells and margins of its own.
repair_hold [dict get $hold_margin cts]
repair_timing -setup -setup_margin $setup_margin
repair_hold [dict get $hold_margin cts]
detailed_placement
optimize_mirroring
global_connect
check_placement

# reports
estimate_parasitics -placement
report_stage cts
report_hold_endpoints $report_dir/cts.hold_endpoints.tsv

check_supplies

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
