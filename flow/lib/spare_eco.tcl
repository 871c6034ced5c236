# Metal-only ECO on spare cells
# Builds a change of logic from the spare islands of a signed-off layout
# alone: spare inputs leave their tie nets for nets of the design, spare
# outputs drive new nets, and an existing pin may move to a new net. No cell
# is added, removed, resized or moved, so only metal and via masks change.
# The block file flow/$block/$eco_name.tcl names the nets by query and the
# connections; this stage finds the spares, makes the connections, routes
# the touched nets again and extracts the result as sign-off does.
#
# Settings that the block file gives:
#   eco_start_sums   revision -> sha256 of the start database (7_eco.odb)
#   eco_anchor       instance names whose mean place the spares are taken by
#   eco_gates        {name kind {pin signal ...} output} for each spare gate
#   eco_flop         {name {pin signal ...} output}, a spare flop
#   eco_max_fanout_um  a new net longer than this (half-perimeter) stops the
#                    stage, unless a spare buffer drives it
# and the procedures eco_signals, which returns a dict of signal name ->
# {net NET reason TEXT} for the design's nets that the change reads, and
# eco_moves, which returns {instance pin signal reason} for each pin of the
# design that changes net.
# A signal is a name of eco_signals, an output of another gate, or hi or lo
# for the tie nets of the gate's own island.

set eco_name $::env(ECO_NAME)
set start_dir $::env(ECO_START)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "tern_cfl"}]
source flow/$block_name/$eco_name.tcl

# The stage starts only from the released layout that it was written for.
set start_db $start_dir/7_eco.odb
if {![dict exists $eco_start_sums $revision]} {
  error "spare_eco: no start sum for revision $revision"
}
set start_sum [lindex [exec sha256sum $start_db] 0]
if {$start_sum ne [dict get $eco_start_sums $revision]} {
  error "spare_eco: $start_db has sum $start_sum, not the released [dict get $eco_start_sums $revision]"
}
puts "spare_eco: start $start_db, sum $start_sum as released"

set stage_input ../[file tail $start_dir]/7_eco.odb
set stage_corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/util.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
set ::clock_tree_built 1
set db [ord::get_db]
set block_db [ord::get_db_block]

proc extract_layout {layout} {
  global build_dir
  exec env EXTRACT_LAYOUT=$layout openroad -no_splash -no_init -exit flow/lib/extract.tcl \
    >& $build_dir/logs/extract_$layout.log
  read_spef $build_dir/$layout.spef
}

read_spef $start_dir/7_eco.spef
read_modes
read_spef $start_dir/7_eco.spef
if {[info exists ::env(FINAL_TIMING_TCL)]} {
  source $::env(FINAL_TIMING_TCL)
}
report_scene_slack $report_dir/${eco_name}_before.slack.rpt

# netlist queries
# A buffer or an inverter passes a signal on; every other cell makes a new
# one. The queries of the block file walk through the first kind.
# Names of the netlist's escaped identifiers keep their brackets escaped in
# the database.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare_eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc is_passing {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc is_inverting {master} {
  return [string match INV* [$master getName]]
}

# the output iterm that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# input iterms of a cell, signal pins only
proc signal_inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
      lappend result $iterm
    }
  }
  return $result
}

# Walks back from a net through buffers and inverters to the net that a
# logic cell, a register or a port drives. Returns {net inversions}.
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![is_passing $master]} break
    if {[is_inverting $master]} {
      incr inversions
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return [list $net $inversions]
}

# The cell that makes a net's signal, through buffers and inverters.
proc source_inst {net} {
  set driver [net_driver [lindex [source_of $net] 0]]
  if {$driver eq "NULL"} {
    error "spare_eco: [$net getName] comes from a port"
  }
  return [$driver getInst]
}

# True if the fan-in of a net, to the given depth of logic cells, holds an
# instance or a port whose name matches the pattern. Buffers and inverters
# are passed without counting, and names are matched without the escapes of
# the database.
proc cone_holds {net pattern {depth 8}} {
  set frontier [list $net]
  set seen {}
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach item $frontier {
      set item [lindex [source_of $item] 0]
      if {[dict exists $seen [$item getName]]} continue
      dict set seen [$item getName] 1
      foreach bterm [$item getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          return 1
        }
      }
      set driver [net_driver $item]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        return 1
      }
      if {[[$inst getMaster] isSequential]} continue
      foreach iterm [signal_inputs $inst] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  return 0
}

# Inputs of an AND-OR or OR-AND cell by group: pins A1 A2 ... form group A.
proc pin_groups {inst} {
  set groups {}
  foreach iterm [signal_inputs $inst] {
    set pin [[$iterm getMTerm] getName]
    dict lappend groups [string index $pin 0] $iterm
  }
  return $groups
}

proc signal {net reason} {
  return [dict create net $net reason $reason]
}

# spares
# An island's cells are named ISLAND_ROLE, with ISLAND_lo and ISLAND_hi its
# tie nets. A spare is free while every signal input is on a tie net.
proc spare_kind {inst} {
  regsub {_\d+$} [regsub {^spare_i\d+_} [$inst getName] {}] {} kind
  return $kind
}

proc spare_island {inst} {
  regexp {^(spare_i\d+)_} [$inst getName] -> island
  return $island
}

proc spare_is_free {inst} {
  set island [spare_island $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && $pin ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${island}_lo ${island}_hi]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nearest free spare of a kind to a point, not yet taken
proc nearest_spare {kind point taken} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_i* $name] || [spare_kind $inst] ne $kind} continue
    if {[dict exists $taken $name] || ![spare_is_free $inst]} continue
    set d [distance [inst_point $inst] $point]
    if {$best eq "NULL" || $d < $best_distance || ($d == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "spare_eco: no free spare $kind"
  }
  return $best
}

# the change
set signals [eco_signals]
dict for {name entry} $signals {
  puts [format "spare_eco: signal %-12s %-14s %s" $name [[dict get $entry net] getName] [dict get $entry reason]]
}

set anchor_points {}
foreach name $eco_anchor {
  lappend anchor_points [inst_point [find_inst $name]]
}
set anchor [list [expr {round([::tcl::mathop::+ {*}[lmap p $anchor_points {lindex $p 0}]] / [llength $anchor_points])}] \
  [expr {round([::tcl::mathop::+ {*}[lmap p $anchor_points {lindex $p 1}]] / [llength $anchor_points])}]]
puts "spare_eco: spares taken by ([microns [lindex $anchor 0]], [microns [lindex $anchor 1]]) um"

# Spares are taken in the order of the block file, the flop first.
set taken {}
set used {}
lassign $eco_flop flop_name flop_pins flop_output
set flop [nearest_spare flop $anchor $taken]
dict set taken [$flop getName] 1
dict set used $flop_name $flop
foreach entry $eco_gates {
  lassign $entry name kind pins output
  set inst [nearest_spare $kind $anchor $taken]
  dict set taken [$inst getName] 1
  dict set used $name $inst
}

# new nets, one for each output
set touched {}
proc touch {net reason} {
  global touched
  set name [$net getName]
  if {![dict exists $touched $name]} {
    dict set touched $name $reason
  }
}

set new_nets {}
proc output_net {name} {
  global new_nets block_db eco_name
  if {![dict exists $new_nets $name]} {
    set net [$block_db findNet ${eco_name}_$name]
    if {$net ne "NULL"} {
      error "spare_eco: net ${eco_name}_$name is there already"
    }
    dict set new_nets $name [odb::dbNet_create $block_db ${eco_name}_$name]
  }
  return [dict get $new_nets $name]
}

proc resolve {signal inst} {
  global signals new_nets
  if {$signal in {hi lo}} {
    return [[ord::get_db_block] findNet [spare_island $inst]_$signal]
  }
  if {[dict exists $signals $signal]} {
    return [dict get $signals $signal net]
  }
  return [output_net $signal]
}

# the flop's output is the net that it drives already (its scan link), which
# the change takes as its own
set flop_qn_net [pin_net $flop $flop_output]
dict set signals $flop_name [signal $flop_qn_net "QN of the spare flop [$flop getName], also its scan link"]

set connections {}
proc reconnect {inst pin signal reason} {
  global connections
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [resolve $signal $inst]
  if {$old ne "NULL" && $old eq $new} return
  # The islands' gates and tie nets are dont_touch, which holds off the
  # repairs; the flags are lifted for the connection alone.
  set held {}
  foreach object [list $inst $old $new] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    touch $old "loses [$inst getName]/$pin"
    $iterm disconnect
  }
  $iterm connect $new
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch $new $reason
  lappend connections [list [$inst getName] $pin [$new getName] [expr {$old eq "NULL" ? "-" : [$old getName]}]]
}

foreach {pin signal} $flop_pins {
  reconnect $flop $pin $signal "$flop_name/$pin"
}
foreach entry $eco_gates {
  lassign $entry name kind pins output
  set inst [dict get $used $name]
  foreach {pin signal} $pins {
    reconnect $inst $pin $signal "$name/$pin"
  }
  set out [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
  reconnect $inst [[$out getMTerm] getName] $output "new, output of $name ([$inst getName])"
}
foreach entry [eco_moves] {
  lassign $entry inst_name pin signal reason
  reconnect [find_inst $inst_name] $pin $signal $reason
}

# Every new net reaches all of its pins within the bound, so that an x1
# spare drives it within the slew limit.
foreach {name net} $new_nets {
  set box [$net getTermBBox]
  set hpwl [expr {[microns [$box getDX]] + [microns [$box getDY]]}]
  puts [format "spare_eco: new net %-24s %3d pins, half-perimeter %.1f um" [$net getName] [llength [$net getITerms]] $hpwl]
  if {$hpwl > $eco_max_fanout_um} {
    error "spare_eco: [$net getName] spans $hpwl um, over $eco_max_fanout_um um: drive it from a spare buffer"
  }
}

# routing
# The touched nets lose their wires and are routed again on the signal
# layers of the start layout, by incremental global and detailed routing.
# Every other wire stays as it was, unless the detailed router has to move a
# neighbour, which the report of changed wires then shows.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source flow/$block/route.tcl
set tech [$db getTech]
set bottom_layer [[$tech findRoutingLayer [$block_db getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block_db getMaxRoutingLayer]] getName]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]

foreach name [dict keys $touched] {
  set net [$block_db findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_groute.congestion.rpt
detailed_route -output_drc $report_dir/${eco_name}_droute.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}$route_args
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "spare_eco: routing left $markers markers"
}
set antenna_faults [check_antennas -report_file $report_dir/${eco_name}.antenna.rpt]
if {$antenna_faults > 0} {
  error "spare_eco: $antenna_faults antenna faults"
}

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
extract_layout 8_eco
report_scene_slack $report_dir/${eco_name}_after.slack.rpt

# reports
# the spares used, with the function that each now serves
set file [open $report_dir/${eco_name}.spares.tsv w]
puts $file [join {spare master x_um y_um function} \t]
foreach {name inst} $used {
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] "$eco_name $name"] \t]
}
close $file

set file [open $report_dir/${eco_name}.connections.tsv w]
puts $file [join {instance pin net was} \t]
foreach entry $connections {
  puts $file [join $entry \t]
}
close $file

# the touched nets, each with the reason why it was routed again
set file [open $report_dir/${eco_name}.nets.tsv w]
puts $file [join {net reason} \t]
foreach name [lsort [dict keys $touched]] {
  puts $file [join [list $name [dict get $touched $name]] \t]
}
close $file
set file [open $report_dir/${eco_name}.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

puts "spare_eco: [dict size $used] spares used, [dict size $touched] nets routed again"
report_stage $eco_name
