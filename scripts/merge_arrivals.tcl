source [file join [file dirname [info script]] design_inputs.tcl]

# Clock arrivals and hold of the merge stages' payload registers at one
# corner, in the functional mode. Arrivals are derated, early for a launch
# and late for a capture, as the hold check takes them, and the common path
# is what the timer removes again (CRPR).
set def_file [setting MERGE_DEF ""]
set spef [setting MERGE_SPEF ""]
set corner [setting MERGE_CORNER FF]
set sdc_file [setting MERGE_SDC constraints/tern_cfl_func.sdc]
set report_file [setting MERGE_REPORT merge_arrivals.txt]
set paths_file [setting MERGE_PATHS ""]
foreach path [list $def_file $sdc_file] {
  if {![file readable $path]} {
    error "merge_arrivals: cannot read '$path'"
  }
}

read_kit $corner
read_design $def_file "" tern_cfl
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set stages {
  input_data {u_input.g_entry*.data*}
  is_data {u_issue.is_data*}
  rd_payload {u_merge.rd_payload*}
  mg_payload {u_merge.mg_payload*}
  mg_stored {u_merge.mg_stored*}
  wr_data {u_merge.wr_data*}
  wb_data {u_merge.wb_data*}
  window_data {u_emit.g_entry*.data*}
  rec_data {u_emit.rec_data*}
}
set gates {
  input_data {}
  is_data u_issue.u_is_gate.u_cell
  rd_payload u_merge.u_rd_gate.u_cell
  mg_payload u_merge.u_mg_gate.u_cell
  mg_stored u_merge.u_mg_gate.u_cell
  wr_data u_merge.u_wr_gate.u_cell
  wb_data u_merge.u_wb_gate.u_cell
  window_data {}
  rec_data u_emit.u_rec_gate.u_cell
}
set pairs {
  {input_data is_data}
  {is_data rd_payload}
  {rd_payload mg_payload}
  {mg_payload wr_data}
  {mg_stored wr_data}
  {wr_data wr_data}
  {wb_data wr_data}
  {wr_data wb_data}
  {wr_data rec_data}
  {wb_data rec_data}
  {window_data rec_data}
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return -
  }
  format %.1f [lindex $values [expr {$count / 2}]]
}

proc clock_pins {pattern} {
  get_pins -quiet $pattern/CLK
}

set out [open $report_file w]
puts $out "corner $corner, [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics $spef"}]"
puts $out ""
puts $out [format "%-12s %6s %-28s %-24s %9s %9s %9s" stage flops gate "gate clock net" gate_early early late]

# arrivals of each stage's registers and of its clock gate
foreach {stage pattern} $stages {
  set pins [clock_pins $pattern]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set gate [dict get $gates $stage]
  set gate_pin [expr {$gate eq "" ? "" : [get_pins -quiet $gate/CLK]}]
  if {$gate_pin eq ""} {
    puts $out [format "%-12s %6d %-28s %-24s %9s %9s %9s" $stage [llength $pins] - - - [median $early] [median $late]]
    continue
  }
  set gate_net [get_property [get_nets -of_objects $gate_pin] full_name]
  puts $out [format "%-12s %6d %-28s %-24s %9.1f %9s %9s" $stage [llength $pins] $gate $gate_net \
    [get_property $gate_pin arrival_min_rise] [median $early] [median $late]]
}

# hold of each pair of stages
puts $out ""
puts $out [format "%-24s %9s %9s %9s %9s %9s %9s %9s" "launch -> capture" endpoints "< 0 ps" "< 6 ps" "< 8.4 ps" least "2nd pct" median]
foreach pair $pairs {
  lassign $pair from to
  set ends [get_pins -quiet [dict get $stages $to]/D]
  set slacks {}
  foreach path [find_timing_paths -path_delay min -from [clock_pins [dict get $stages $from]] -to $ends \
      -group_path_count [llength $ends] -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  set under0 [llength [lmap s $slacks {expr {$s < 0 ? $s : [continue]}}]]
  set under6 [llength [lmap s $slacks {expr {$s < 6 ? $s : [continue]}}]]
  set under8 [llength [lmap s $slacks {expr {$s < 8.4 ? $s : [continue]}}]]
  set sorted [lsort -real $slacks]
  set least [expr {[llength $sorted] ? [format %.1f [lindex $sorted 0]] : "-"}]
  set low [expr {[llength $sorted] ? [format %.1f [lindex $sorted [expr {[llength $sorted] / 50}]]] : "-"}]
  puts $out [format "%-24s %9d %9d %9d %9d %9s %9s %9s" "$from -> $to" [llength $slacks] $under0 $under6 $under8 \
    $least $low [median $slacks]]
  if {$paths_file ne ""} {
    set worst [find_timing_paths -path_delay min -from [clock_pins [dict get $stages $from]] -to $ends]
    if {[llength $worst]} {
      report_checks -path_delay min -from [clock_pins [dict get $stages $from]] -to $ends \
        -format full_clock_expanded -digits 1 >> $paths_file
    }
  }
}
# setup into and out of each stage, from any start and to any end
# A path found earlier is gone once the timer is asked again, so each slack
# is read at once.
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}
}
puts $out ""
puts $out [format "%-12s %12s %12s" stage "setup in" "setup out"]
foreach {stage pattern} $stages {
  set into [worst_setup -to [get_pins -quiet $pattern/D]]
  set from [worst_setup -from [clock_pins $pattern]]
  puts $out [format "%-12s %12s %12s" $stage $into $from]
}
close $out
puts "merge_arrivals: wrote $report_file"
