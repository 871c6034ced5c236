set stage_input 6_final.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
source flow/lib/extract.tcl
set ::clock_tree_built 1
source flow/$block/eco.tcl
source flow/lib/layout_sum.tcl
check_layout_sum $eco_changes $build_dir/[file rootname $stage_input]
set block_db [ord::get_db_block]
sta::make_equiv_cells [get_libs *]

# parasitics and constraints
read_parasitics $build_dir/6_final.spef

# Worst slack of the paths that end at a pin, over the scenes of one corner
# in every mode, or "" where none ends there.
proc pin_slack {pin side corner} {
  set worst ""
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$name ne $corner && ![string match *_$corner $name]} continue
    foreach path [find_timing_paths -scenes $name -path_delay $side -to $pin] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc endpoint_slacks {pin} {
  list [pin_slack $pin min fast] [pin_slack $pin min slow] [pin_slack $pin max slow]
}

proc lowest {values} {
  tcl::mathfunc::min {*}[lsearch -all -inline -not $values ""]
}

proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  $inst findITerm [get_property $pin lib_pin_name]
}

proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# change list
# Every line is read and checked before the first edit, and each fault is
# listed, so that a list is either applied whole or not at all.
set faults {}
set items {}
set channel [open $eco_changes]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  set where "$eco_changes:$number"
  lassign $words kind target value
  if {[llength $words] != 3 || $kind ni {hold setup size buffer}} {
    lappend faults "$where: cannot read '[string trim $line]'"
    continue
  }
  if {[string first * $target] >= 0 || [string first ? $target] >= 0} {
    lappend faults "$where: $target is a pattern, not a name"
    continue
  }
  if {$kind in {hold setup} && ![string is double -strict $value]} {
    lappend faults "$where: margin $value is not a number"
    continue
  }
  if {$kind eq "size"} {
    set found [get_cells -quiet $target]
    if {[llength $found] != 1} {
      lappend faults "$where: no instance $target"
      continue
    }
  } else {
    set found [get_pins -quiet $target]
    if {[llength $found] != 1} {
      set port [expr {[llength [get_ports -quiet $target]] ? ", and ports take no changes" : ""}]
      lappend faults "$where: no pin $target$port"
      continue
    }
    if {[get_property $found direction] ne "input"} {
      lappend faults "$where: $target is not an input pin"
      continue
    }
  }
  if {$kind in {size buffer}} {
    set master [[ord::get_db] findMaster $value]
    if {$master eq "NULL" || ![llength [get_lib_cells -quiet $value]]} {
      lappend faults "$where: no master $value"
      continue
    }
  }
  if {$kind eq "buffer" && ![[lindex [get_lib_cells $value] 0] is_buffer]} {
    lappend faults "$where: $value is not a buffer"
    continue
  }
  if {$kind eq "size"} {
    set current [get_property [get_property $found liberty_cell] name]
    set sizes [lmap cell [sta::find_equiv_cells [lindex [get_lib_cells $current] 0]] {get_name $cell}]
    if {$value ni $sizes} {
      lappend faults "$where: $value is not another size of $current"
      continue
    }
  }
  if {$kind eq "hold" && [pin_slack $found min fast] eq "" && [pin_slack $found min slow] eq ""} {
    lappend faults "$where: no hold check ends at $target"
    continue
  }
  if {$kind eq "setup" && [pin_slack $found max slow] eq ""} {
    lappend faults "$where: no setup check ends at $target"
    continue
  }
  set before [expr {$kind eq "size" ? {} : [endpoint_slacks $found]}]
  lappend items [dict create line $number kind $kind target $target value $value object $found \
    before $before cells {} result ""]
}
close $channel
foreach cell $eco_hold_cells {
  set views [get_lib_cells -quiet $cell]
  if {![llength $views] || ![[lindex $views 0] is_buffer] || [get_property [lindex $views 0] dont_use]} {
    lappend faults "hold cell $cell is not a usable buffer"
  }
}
foreach fault $faults {
  puts "eco: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in the change list $eco_changes"
}
puts "eco: [llength $items] changes from $eco_changes"
report_scene_slack $report_dir/eco_before.slack.rpt

# routing settings as in the route stage
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source flow/$block/route.tcl
set tech [[ord::get_db] getTech]
set bottom_layer [[$tech findRoutingLayer [$block_db getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block_db getMaxRoutingLayer]] getName]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]


# Tries each hold cell in the new instance and keeps the first that reaches
# the target at both corners with setup met at the slow one, else the one
# that gives the most hold slack with setup met.
proc choose_hold_cell {inst pin target} {
  global eco_hold_cells
  set best ""
  set best_hold ""
  foreach cell $eco_hold_cells {
    replace_cell $inst $cell
    lassign [endpoint_slacks $pin] hold_fast hold_slow setup_slow
    set hold [lowest [list $hold_fast $hold_slow]]
    if {$setup_slow ne "" && $setup_slow < 0} continue
    if {$hold >= $target} {
      return $cell
    }
    if {$best eq "" || $hold > $best_hold} {
      set best $cell
      set best_hold $hold
    }
  }
  if {$best eq ""} {
    set best [lindex $eco_hold_cells 0]
  }
  replace_cell $inst $best
  return $best
}

# Sizes the driver of a pin to the equivalent cell that gives the pin the
# most setup slack at the slow corner, and returns the new master.
proc size_for_setup {pin} {
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_property $other instance]
    }
  }
  if {$driver eq ""} {
    error "eco: [get_full_name $pin] is not driven by a cell"
  }
  set current [get_property [get_property $driver liberty_cell] name]
  set best $current
  set best_slack [pin_slack $pin max slow]
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells $current] 0]] {
    if {[get_property $cell dont_use]} continue
    replace_cell $driver [get_name $cell]
    set slack [pin_slack $pin max slow]
    if {$slack > $best_slack} {
      set best [get_name $cell]
      set best_slack $slack
    }
  }
  replace_cell $driver $best
  list [sta::sta_to_db_inst $driver] $current $best
}

proc hold_short {item} {
  global eco_hold_allowance
  lassign [endpoint_slacks [dict get $item object]] hold_fast hold_slow
  expr {[lowest [list $hold_fast $hold_slow]] < [dict get $item value] + $eco_hold_allowance}
}

# rounds of edits, placement and routing
# The first round applies every change, and each later one adds a hold
# cell in front of the hold items that the extraction still finds short.
set new_insts {}
set resized {}
set touched_nets {}
set rounds 0
set fill_removed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  set edited {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    set item [lindex $items $index]
    set object [dict get $item object]
    set kind [dict get $item kind]
    set line [dict get $item line]
    if {$round > 1 && $kind ne "hold"} continue
    if {$kind eq "hold" && ![hold_short $item]} continue
    if {$kind eq "setup" && [pin_slack $object max slow] >= [dict get $item value]} continue
    if {$kind in {hold buffer}} {
      lassign [[db_iterm $object] getAvgXY] ok x y
      set master [expr {$kind eq "hold" ? [lindex $eco_hold_cells 0] : [dict get $item value]}]
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $object \
        -location [list [microns $x] [microns $y]] -buffer_name eco_$kind -net_name eco_${kind}_net]]
      if {$kind eq "hold"} {
        set master [choose_hold_cell [$inst getName] $object [expr {[dict get $item value] + $eco_hold_allowance}]]
      }
      dict lappend item cells $master
      lappend new_insts [list $inst $x $y $line]
      lappend edited $inst
    } elseif {$kind eq "size"} {
      set inst [sta::sta_to_db_inst $object]
      set old [[$inst getMaster] getName]
      if {![replace_cell $object [dict get $item value]]} {
        error "eco: line $line: [$inst getName] did not take [dict get $item value]"
      }
      lappend resized [list [$inst getName] $old [dict get $item value] $line]
      lappend edited $inst
    } else {
      lassign [size_for_setup $object] inst old new
      if {$old ne $new} {
        lappend resized [list [$inst getName] $old $new $line]
        lappend edited $inst
      }
      dict set item cells [list $old $new]
    }
    lset items $index $item
  }
  if {![llength $edited]} {
    global_route -end_incremental
    break
  }
  set rounds $round
  puts "eco: round $round edits [llength $edited] instances"

  # fill out of the way
  # Every other cell is locked while the legalizer runs, so that only new
  # and resized cells move.
  set reach_x $eco_fill_window
  set reach_y [microns [[[lindex [$block_db getRows] 0] getSite] getHeight]]
  set windows {}
  foreach inst $edited {
    set box [$inst getBBox]
    lappend windows [list [expr {[microns [$box xMin]] - $reach_x}] [expr {[microns [$box yMin]] - $reach_y}] \
      [expr {[microns [$box xMax]] + $reach_x}] [expr {[microns [$box yMax]] + $reach_y}]]
  }
  set removed 0
  set held {}
  foreach inst [$block_db getInsts] {
    if {$inst in $edited} continue
    if {[[$inst getMaster] getName] in $fill_cells} {
      set box [$inst getBBox]
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set hit 0
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: round $round removed $removed fill cells"
  incr fill_removed $removed
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # reroute the nets of the edited cells
  # Their wires are destroyed whole.
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getName] ni $touched_nets} {
        lappend touched_nets [$net getName]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_groute.congestion.rpt
  detailed_route -output_drc $report_dir/eco_droute.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$route_args
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "eco: routing in round $round left $markers markers"
  }

  write_def $build_dir/7_eco.def
  extract_layout 7_eco
  set short 0
  foreach item $items {
    if {[dict get $item kind] eq "hold" && [hold_short $item]} {
      incr short
    }
  }
  puts "eco: round $round leaves $short hold items short"
  if {!$short} break
}

# fill and checks
filler_placement -prefix ECO_FILLER_ $fill_cells
set fill_added [llength [lsearch -all [lmap inst [$block_db getInsts] {$inst getName}] ECO_FILLER_*]]
global_connect
check_placement
check_supplies
drt::check_drc -output_file $report_dir/eco.drc.rpt
if {[file size $report_dir/eco.drc.rpt] > 0} {
  error "the ECO layout breaks the routing rules, see $report_dir/eco.drc.rpt"
}
set antenna_faults [check_antennas -report_file $report_dir/eco.antenna.rpt]
if {$antenna_faults > 0} {
  error "the ECO layout has $antenna_faults antenna faults"
}

# final database
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
extract_layout 7_eco

# report of the changes
# Hold and setup items are judged on the flow's own extraction, each against
# its margin (hold items with the allowance added).
set failed {}
set file [open $report_dir/eco.rpt w]
puts $file "change list $eco_changes"
puts $file "hold allowance $eco_hold_allowance ps"
puts $file "rounds $rounds"
puts $file "fill cells removed $fill_removed, added $fill_added"
puts $file ""
puts $file [join {line kind target value cells hold_fast_ps hold_slow_ps setup_slow_ps result} \t]
foreach item $items {
  set kind [dict get $item kind]
  set fields [list [dict get $item line] $kind [dict get $item target] [dict get $item value]]
  if {$kind eq "size"} {
    lappend fields [dict get $item value] - - - applied
    puts $file [join $fields \t]
    continue
  }
  lassign [dict get $item before] hold_fast hold_slow setup_slow
  lassign [endpoint_slacks [dict get $item object]] after_fast after_slow after_setup
  set result [expr {[llength [dict get $item cells]] ? "applied" : "met before"}]
  if {$kind eq "hold"} {
    set target [expr {[dict get $item value] + $eco_hold_allowance}]
    if {[lowest [list $after_fast $after_slow]] < $target} {
      set result "short of $target ps"
    }
  } elseif {$kind eq "setup" && $after_setup < [dict get $item value]} {
    set result "short of [dict get $item value] ps"
  }
  if {$kind in {hold buffer} && $after_setup ne "" && $after_setup < 0} {
    set result "setup broken"
  }
  if {$result ni {applied "met before"}} {
    lappend failed "line [dict get $item line]: $result"
  }
  lappend fields [expr {[llength [dict get $item cells]] ? [join [dict get $item cells] ,] : "-"}] \
    "[ps $hold_fast] -> [ps $after_fast]" "[ps $hold_slow] -> [ps $after_slow]" \
    "[ps $setup_slow] -> [ps $after_setup]" $result
  puts $file [join $fields \t]
}
puts $file ""
puts $file [join {new_instance master x_um y_um from_pin_um line} \t]
foreach entry $new_insts {
  lassign $entry inst x y line
  lassign [$inst getLocation] ix iy
  set distance [expr {abs([microns $ix] - [microns $x]) + abs([microns $iy] - [microns $y])}]
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [microns $ix] [microns $iy] \
    [format %.2f $distance] $line] \t]
}
puts $file ""
puts $file [join {resized_instance from to line} \t]
foreach entry $resized {
  puts $file [join $entry \t]
}
puts $file ""
puts $file "nets touched [llength $touched_nets]"
foreach name [lsort $touched_nets] {
  puts $file $name
}
close $file
set file [open $report_dir/eco.nets w]
puts $file [join [lsort $touched_nets] \n]
close $file
puts [read [set channel [open $report_dir/eco.rpt]]][close $channel]

report_stage eco
if {[llength $failed]} {
  error "eco: [llength $failed] changes missed their aim: [join $failed {; }]"
}
