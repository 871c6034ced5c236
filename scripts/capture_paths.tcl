source [file join [file dirname [info script]] design_inputs.tcl]

# Hold at FF around the skid buffer's upd_* capture registers, in the
# functional mode: each input path with the delay of its hold cells, each
# path that the registers launch with the same, and the registers' clock
# arrival against the mean of all registers.
set def_file [setting CAPTURE_DEF ""]
set spef [setting CAPTURE_SPEF ""]
set sdc_file [setting CAPTURE_SDC constraints/tern_cfl_func.sdc]
set report_file [setting CAPTURE_REPORT capture_paths.tsv]
set capture_cells [setting CAPTURE_CELLS {u_input.g_entry*}]
set hold_pattern [setting CAPTURE_HOLD_CELLS {hold* eco_hold*}]
foreach path [list $def_file $spef $sdc_file] {
  if {![file readable $path]} {
    error "capture_paths: cannot read '$path'"
  }
}

read_kit FF
read_design $def_file "" tern_cfl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

proc is_hold_cell {name} {
  foreach pattern $::hold_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# delay of the hold cells on a path, and their count
proc hold_delay {path} {
  set delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [is_hold_cell [get_full_name [$pin instance]]]} {
      set delay [expr {$delay + $arrival - $previous}]
      incr count
    }
    set previous $arrival
  }
  list $delay $count
}

set capture [get_cells $capture_cells]
if {![llength $capture]} {
  error "capture_paths: no cell matches $capture_cells"
}
set out [open $report_file w]
puts $out [join {side endpoint startpoint slack_ps hold_cell_delay_ps hold_cells} \t]

# inputs
set inputs 0
foreach path [find_timing_paths -from [get_ports -filter "direction == input" upd_*] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lassign [hold_delay $path] delay count
  puts $out [join [list in [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [format %.2f [get_property $path slack]] [format %.2f $delay] $count] \t]
  incr inputs
}

# launched paths
set launched 0
foreach path [find_timing_paths -from $capture -path_delay min -group_path_count 200000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lassign [hold_delay $path] delay count
  puts $out [join [list out [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [format %.2f [get_property $path slack]] [format %.2f $delay] $count] \t]
  incr launched
}

# clock arrival against the mean of every register
set all {}
set chosen {}
foreach pin [all_registers -clock_pins] {
  if {[get_name [[$pin instance] cell]] in $macro_cells} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} continue
  lappend all $arrival
  if {[lsearch -exact $capture [$pin instance]] >= 0} {
    lappend chosen $arrival
  }
}
if {![llength $chosen]} {
  error "capture_paths: no clock arrival at the capture registers"
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set captured [expr {[tcl::mathop::+ {*}$chosen] / [llength $chosen]}]
puts $out [join [list arrival capture_registers mean_of_[llength $all] [format %.2f [expr {$captured - $mean}]] \
  [format %.2f [tcl::mathfunc::min {*}$chosen]] [format %.2f [tcl::mathfunc::max {*}$chosen]]] \t]
close $out
if {!$inputs || !$launched} {
  error "capture_paths: $inputs input paths and $launched launched paths"
}
puts "capture_paths: $inputs input paths, $launched launched paths, registers [format %.2f [expr {$captured - $mean}]] ps after the mean"
