set stage_input 6_final.odb
set view $::env(VIEW)
set mode_views {func shift}
set stage_corners [expr {$view in $mode_views ? "slow" : $view}]
source flow/lib/setup.tcl
source flow/lib/util.tcl

set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1
read_spef $build_dir/6_final.spef

# constraints of one mode
# The project's constraints call the sign-off command's procedures for the
# mean clock arrival, so the views carry them as the timer resolved them.
if {$view in $mode_views} {
  read_constraints [dict get $mode_constraints $view]
  write_sdc -no_timestamp $view_dir/${top_module}_$view.sdc
  exit
}

# timing model of one corner
# The model leaves the input drivers to the chip, which times them itself,
# so the constraints are read with set_driving_cell passed over. Else each
# input arc would carry the driving cell's delay.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $sdc_file
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $view_dir/${top_module}_$view.lib

# abstract
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}
