set eco_name $::env(ECO_NAME)
set start_dir $::env(ECO_START)
set stage_input ../[file tail $start_dir]/7_eco.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
source flow/lib/extract.tcl
source flow/lib/scan.tcl
set ::clock_tree_built 1
source flow/$block/$eco_name.tcl
set db [ord::get_db]
set block_db [ord::get_db_block]
sta::make_equiv_cells [get_libs *]

read_parasitics $start_dir/7_eco.spef
report_scene_slack $report_dir/eco_logic_before.slack.rpt

# routing settings as in the route stage
# The incremental global route starts ahead of the edits, so that it sees
# every cell and net that they add or remove.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source flow/$block/route.tcl
set tech [$db getTech]
set bottom_layer [[$tech findRoutingLayer [$block_db getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block_db getMaxRoutingLayer]] getName]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
global_route -start_incremental

# cones
# Each row names a pin of a new or changed register or of a new cell, and
# the net that it takes: a new net, a register's output or a port.
proc port_source {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $port in the layout"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc register_source {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {[^A-Za-z0-9_.]} $name _]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Names of the netlist's escaped identifiers keep their brackets escaped in
# the database.
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

set rows {}
set channel [open $::env(ECO_CONES)]
gets $channel header
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name master status pin from source
  if {$from eq "register"} {
    set source [db_name $source]
  }
  lappend rows [list $kind [db_name $name] $master $status $pin $from $source]
}
close $channel

set new_insts {}
foreach row $rows {
  lassign $row kind name master status pin from source
  if {$status ne "new" || [dict exists $new_insts $name]} continue
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  dict set new_insts $name [odb::dbInst_create $block_db $cell $name]
}

set old_nets {}
set changed_nets {}
foreach row $rows {
  lassign $row kind name master status pin from source
  set inst [$block_db findInst $name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "eco: no pin $name/$pin in the layout"
  }
  switch $from {
    new {
      set net [$block_db findNet $source]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db $source]
      }
    }
    port {
      set net [port_source $source]
    }
    register {
      set net [register_source {*}[split $source /]]
    }
    default {
      error "eco: cannot read the cone row $row"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}
puts "eco: [dict size $new_insts] new cells, [llength $old_nets] register inputs taken off their old cones"

# scan chain
# The new flops are stitched in name order in front of the link flop.
set link [$block_db findInst $eco_scan_link]
if {$link eq "NULL"} {
  error "eco: no scan link flop $eco_scan_link"
}
set new_flops {}
dict for {name inst} $new_insts {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend new_flops $name
  }
}
set new_flops [lsort -dictionary $new_flops]
set previous [[$link findITerm SI] getNet]
[$link findITerm SI] disconnect
foreach name $new_flops {
  set flop [dict get $new_insts $name]
  [$flop findITerm SI] connect $previous
  dict set changed_nets [$previous getName] 1
  set previous [register_source $name QN]
}
[$link findITerm SI] connect $previous
puts "eco: [llength $new_flops] flops stitched in front of $eco_scan_link"

# dead logic
# A cell whose outputs drive nothing is removed, and so in turn are the
# cells that then drive nothing, hold cells included.
set removed {}
set work [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $work]} {
  set net [$block_db findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  dict set changed_nets [$net getName] 1
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm SI] ne "NULL"} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  set reason [expr {[string match hold* $name] ? "hold cell on a removed cone" : "gate of a removed cone"}]
  lappend removed [list $name $master $reason]
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set changed_nets [$input getName] 1
    lappend work [$input getName]
  }
}
puts "eco: [llength $removed] dead cells removed"

# placement
# A new flop is aimed at the mean of the registers and ports that feed its
# next state, so that a counter sits beside its inputs. Every other new
# cell is aimed at the mean of the pins that it connects to, over a few
# passes, so that cells joined only to new cells follow.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

proc mean_point {points} {
  set count [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

proc cone_inputs {flop new_insts} {
  set points {}
  set seen {}
  set work [list [[$flop findITerm D] getNet]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![dict exists $new_insts [$driver getName]]} {
        lappend points [pin_point $iterm]
      } elseif {[[$driver getMaster] findMTerm SI] eq "NULL"} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  return $points
}

set aims {}
foreach name $new_flops {
  set points [cone_inputs [dict get $new_insts $name] $new_insts]
  if {![llength $points]} {
    error "eco: nothing feeds $name"
  }
  dict set aims $name [mean_point $points]
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_insts {
    if {$name in $new_flops} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $new_insts $other_name]} {
          if {[dict exists $aims $other_name]} {
            lappend points [dict get $aims $other_name]
          }
        } else {
          lappend points [pin_point $other]
        }
      }
    }
    if {[llength $points]} {
      dict set aims $name [mean_point $points]
    }
  }
}
# clock and scan enable
# Each new flop takes the clock net of the ungated clk flop nearest to its
# aim, a leaf of the tree that is already balanced with its neighbours, as
# long as that leaf has taken fewer new flops than the settings allow.
# The new flops' scan enable comes through a buffer of its own from the
# scan enable of the flop nearest to their mean, which so takes one load.
set ungated {}
foreach inst [$block_db getInsts] {
  if {![is_scan_flop $inst] || [dict exists $new_insts [$inst getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] eq {clk ungated}} {
    lappend ungated [list $inst {*}[center_of $inst]]
  }
}
proc nearest_flop {flops point} {
  lassign $point x y
  lindex [lsort -integer -index 1 [lmap entry $flops {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
  }]] 0 0
}

set leaf_loads {}
foreach name $new_flops {
  lassign [dict get $aims $name] x y
  foreach entry [lsort -integer -index 1 [lmap entry $ungated {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
  }]] {
    set nearest [lindex $entry 0]
    set net [[$nearest findITerm CLK] getNet]
    if {![dict exists $leaf_loads [$net getName]] || [dict get $leaf_loads [$net getName]] < $eco_leaf_loads} break
  }
  dict incr leaf_loads [$net getName]
  [[dict get $new_insts $name] findITerm CLK] connect $net
  dict set changed_nets [$net getName] 1
  puts "eco: $name is clocked with [$nearest getName]"
}

set flop_mean [mean_point [lmap name $new_flops {dict get $aims $name}]]
set nearest [nearest_flop $ungated $flop_mean]
set enable_buffer [odb::dbInst_create $block_db [$db findMaster $eco_scan_enable_buffer] eco_scan_enable_buffer]
set enable_net [odb::dbNet_create $block_db eco_scan_enable]
[$enable_buffer findITerm A] connect [[$nearest findITerm SE] getNet]
[$enable_buffer findITerm Y] connect $enable_net
foreach name $new_flops {
  [[dict get $new_insts $name] findITerm SE] connect $enable_net
}
dict set new_insts eco_scan_enable_buffer $enable_buffer
dict set aims eco_scan_enable_buffer $flop_mean
dict set changed_nets [[[$nearest findITerm SE] getNet] getName] 1
dict set changed_nets eco_scan_enable 1
puts "eco: scan enable of the new flops from [$nearest getName]"

dict for {name inst} $new_insts {
  if {![dict exists $aims $name]} {
    error "eco: no place to aim $name at"
  }
  $inst setLocation {*}[dict get $aims $name]
  $inst setPlacementStatus PLACED
}

proc place_cells {insts} {
  global eco_fill_window fill_cells
  set block [ord::get_db_block]
  set reach_x [expr {round($eco_fill_window * [$block getDbUnitsPerMicron])}]
  set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + 2 * $reach_y}]]
  }

  # Fill and decap in the windows are taken out while the new cells are
  # legalized with every other cell locked, and each one that no new cell
  # has taken goes back under its own name.
  set taken_out {}
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $insts} continue
    if {[[$inst getMaster] getName] in $fill_cells} {
      set box [$inst getBBox]
      set hit 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend taken_out [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
          [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set lost {}
  foreach entry $taken_out {
    lassign $entry name master x y orient status
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && $x < [$box xMax] && [$box yMin] < $y1 && $y < [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus $status
    } else {
      lappend lost [list $name [$master getName] "fill or decap under a new cell"]
    }
  }
  return $lost
}

lappend removed {*}[place_cells [dict values $new_insts]]
check_placement

# routing
# Only the changed nets lose their wires. The router then routes them again
# and mends what it has to around them.
proc route_nets {names} {
  global bottom_layer top_layer route_args report_dir
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_logic_groute.congestion.rpt
  detailed_route -output_drc $report_dir/eco_logic_droute.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$route_args
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "eco: routing left $markers markers"
  }
}

route_nets [dict keys $changed_nets]
write_def $build_dir/8_eco.def
extract_layout 8_eco
report_scene_slack $report_dir/eco_logic_routed.slack.rpt

# repair over every endpoint
# The new loads and clock pins move existing paths too, so every endpoint
# of every scene is held to the margins on the stage's own extraction.
proc short_endpoints {side target} {
  set found {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
        dict set found $name [list $pin $slack $path]
      }
    }
  }
  return $found
}

proc best_size {cell pin} {
  set current [get_property [get_property $cell liberty_cell] name]
  set best $current
  set best_slack [get_property [lindex [find_timing_paths -path_delay max -through $pin] 0] slack]
  foreach option [sta::find_equiv_cells [lindex [get_lib_cells $current] 0]] {
    if {[get_property $option dont_use]} continue
    replace_cell $cell [get_name $option]
    set slack [get_property [lindex [find_timing_paths -path_delay max -through $pin] 0] slack]
    if {$slack > $best_slack} {
      set best [get_name $option]
      set best_slack $slack
    }
  }
  replace_cell $cell $best
  expr {$best ne $current}
}

set repaired {}
set rounds 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set hold_short [short_endpoints min $eco_hold_margin]
  set setup_short [short_endpoints max $eco_setup_margin]
  puts "eco: round $round finds [dict size $hold_short] hold and [dict size $setup_short] setup endpoints short"
  if {![dict size $hold_short] && ![dict size $setup_short]} break
  set rounds $round
  global_route -start_incremental
  set edited {}
  set nets {}
  dict for {name entry} $hold_short {
    lassign $entry pin slack
    if {[get_property $pin is_port]} {
      error "eco: hold at port $name is $slack ps, which a delay cell in the block cannot lift"
    }
    lassign [[[sta::sta_to_db_inst [get_property $pin instance]] findITerm [get_property $pin lib_pin_name]] getAvgXY] ok x y
    set cell [insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name eco_hold -net_name eco_hold_net]
    set inst [sta::sta_to_db_inst $cell]
    lappend edited $inst
    lappend repaired [list $name hold [format %.1f $slack] [[$inst getMaster] getName] $inst [list $x $y]]
  }
  dict for {name entry} $setup_short {
    lassign $entry pin slack path
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} continue
      set cell [get_property $point_pin instance]
      if {[is_scan_flop [sta::sta_to_db_inst $cell]]} continue
      if {[best_size $cell $point_pin]} {
        lappend edited [sta::sta_to_db_inst $cell]
      }
    }
    lappend repaired [list $name setup [format %.1f $slack] sized "" ""]
  }
  foreach inst [lsort -unique $edited] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  lappend removed {*}[place_cells [lsort -unique $edited]]
  route_nets [lsort -unique $nets]
  write_def $build_dir/8_eco.def
  extract_layout 8_eco
}
set hold_short [short_endpoints min $eco_hold_margin]
set setup_short [short_endpoints max $eco_setup_margin]
if {[dict size $hold_short] || [dict size $setup_short]} {
  error "eco: [dict size $hold_short] hold and [dict size $setup_short] setup endpoints still short after $rounds rounds"
}

# fill and checks
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
check_supplies
drt::check_drc -output_file $report_dir/eco_logic.drc.rpt
if {[file size $report_dir/eco_logic.drc.rpt] > 0} {
  error "the ECO layout breaks the routing rules, see $report_dir/eco_logic.drc.rpt"
}
set antenna_faults [check_antennas -report_file $report_dir/eco_logic.antenna.rpt]
if {$antenna_faults > 0} {
  error "the ECO layout has $antenna_faults antenna faults"
}

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
extract_layout 8_eco
report_scene_slack $report_dir/eco_logic_after.slack.rpt

# removed start cells, for the sign-off's frozen table
set file [open $report_dir/eco_logic.removed.tsv w]
puts $file [join {instance master reason} \t]
foreach entry [lsort -index 0 $removed] {
  puts $file [join $entry \t]
}
close $file
# scan chains
# The start layout's chain file with the new flops in front of the link
# flop, for the shift simulation and the tester.
set channel [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set file [open $report_dir/eco_logic.scan_chains.tsv w]
puts $file [lindex $lines 0]
set shift 0
set found 0
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] chain position instance cell clock gate
  if {$instance eq $eco_scan_link} {
    foreach name $new_flops {
      puts $file [join [list $chain [expr {$position + $shift}] $name [[[dict get $new_insts $name] getMaster] getName] \
        clk ungated] \t]
      incr shift
    }
    set found 1
    set link_chain $chain
  }
  if {$found && $chain eq $link_chain} {
    set position [expr {$position + $shift}]
  }
  puts $file [join [list $chain $position $instance $cell $clock $gate] \t]
}
close $file
if {!$found} {
  error "eco: $eco_scan_link is in no chain of $::env(ECO_CHAINS)"
}

# repairs, in the tables of the 1.1 ECO stage's report, so that the count
# of hold cells reads them as it reads that stage's
set file [open $report_dir/eco_logic.rpt w]
puts $file "repairs of the ECO stage over every endpoint"
puts $file "hold margin $eco_hold_margin ps, setup margin $eco_setup_margin ps, rounds $rounds"
puts $file ""
puts $file [join {line kind target value cells hold_fast_ps hold_slow_ps setup_slow_ps result} \t]
set number 0
foreach entry $repaired {
  lassign $entry name kind slack change
  incr number
  set target [expr {$kind eq "hold" ? $eco_hold_margin : $eco_setup_margin}]
  puts $file [join [list $number $kind $name $target $change - - $slack applied] \t]
}
puts $file ""
puts $file [join {new_instance master x_um y_um from_pin_um line} \t]
set number 0
foreach entry $repaired {
  lassign $entry name kind slack change inst point
  incr number
  if {$kind ne "hold"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs([microns $x] - [microns [lindex $point 0]]) + abs([microns $y] - [microns [lindex $point 1]])}]
  puts $file [join [list [$inst getName] $change [microns $x] [microns $y] [format %.2f $distance] $number] \t]
}
close $file

set file [open $report_dir/eco_logic.nets w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file
puts "eco: [llength $removed] start cells removed, [dict size $changed_nets] nets changed"
report_stage eco_logic
