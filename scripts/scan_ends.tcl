source [file join [file dirname [info script]] design_inputs.tcl]

# The scan paths that shift-mode timing must clock in the open timer: from
# each scan_in to its chain head, from each chain tail to its scan_out, and
# through each lockup latch. Writes the worst setup and hold path of each
# group at the given corner, and fails where a group has an untimed path.
set def_file [setting SCAN_DEF ""]
set spef [setting SCAN_SPEF ""]
set corner [setting SCAN_CORNER FF]
set sdc_file [setting SCAN_SDC constraints/tern_cfl_shift.sdc]
set report_file [setting SCAN_REPORT scan_ends.rpt]
foreach path [list $def_file $spef $sdc_file] {
  if {![file readable $path]} {
    error "scan_ends: cannot read '$path'"
  }
}

read_kit $corner
read_design $def_file "" tern_cfl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

set latches [get_cells -quiet scan_lockup_*]
set groups [list \
  "scan_in to chain heads" [list -from [get_ports {scan_in[*]}]] \
  "chain tails to scan_out" [list -to [get_ports {scan_out[*]}]] \
  "into the lockup latches" [list -to [get_pins -of_objects $latches -filter "direction == input && name == D"]] \
  "out of the lockup latches" [list -from $latches]]

set out [open $report_file w]
puts $out "scan ends in [file tail $sdc_file] at $corner, $def_file"
set untimed 0
foreach {title selection} $groups {
  foreach side {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    set expected [expr {[string match "*latch*" $title] ? [llength $latches] : 8}]
    if {[llength $paths] < $expected} {
      puts $out "FAIL $title, $side: [llength $paths] timed paths of $expected"
      incr untimed
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    puts $out [format "%-28s %-5s %2d paths, worst %8.1f ps  %s -> %s" $title [expr {$side eq "max" ? "setup" : "hold"}] \
      [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
close $out
puts [read [set channel [open $report_file]]][close $channel]
if {$untimed} {
  error "scan_ends: $untimed groups with untimed paths"
}
