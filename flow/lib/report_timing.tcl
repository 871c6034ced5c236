# Worst and total negative slack, setup and hold, in each scene (a mode at
# a corner), in ps:
#   mode  scene  setup_wns  setup_tns  setup_failing  hold_wns  hold_tns  hold_failing
proc report_scene_slack {file_name} {
  set file [open $file_name w]
  puts $file [join {mode scene setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing} \t]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set fields [list [sta::scene_mode_name $scene] $name]
    foreach side {max min} {
      set worst [find_timing_paths -scenes $name -path_delay $side -sort_by_slack]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $name -path_delay $side -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      lappend fields [format %.1f $wns] [format %.1f $total] $failing
    }
    puts $file [join $fields \t]
  }
  close $file
  puts [read [set channel [open $file_name]]][close $channel]
}

# Paths, slack by scene, limits, clock arrivals and area of a stage.
proc report_stage {stage} {
  global report_dir
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/$stage.$name.setup.rpt
    report_checks -scenes $name -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/$stage.$name.hold.rpt
  }
  report_scene_slack $report_dir/$stage.slack.rpt
  report_clock_skew -digits 1 > $report_dir/$stage.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.limits.rpt
  report_design_area > $report_dir/$stage.area.rpt
  report_cell_usage -verbose > $report_dir/$stage.cells.rpt
  report_clock_arrivals $report_dir/$stage.clock.rpt
}

# Hold slack of every timed endpoint in every scene, in ps, so that each
# repair can be compared with sign-off endpoint by endpoint:
#   scene  endpoint  slack_ps
proc report_hold_endpoints {file_name} {
  set file [open $file_name w]
  puts $file [join {scene endpoint slack_ps} \t]
  set count 0
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path [find_timing_paths -scenes $name -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      puts $file [join [list $name [string map {\\ {}} $pin] [format %.2f [get_property $path slack]]] \t]
      incr count
    }
  }
  close $file
  if {!$count} {
    error "report_hold_endpoints: no hold endpoint timed"
  }
  puts "hold slack of $count endpoints in $file_name"
}
