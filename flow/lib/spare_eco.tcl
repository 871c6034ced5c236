# Metal-only ECO on spare cells
# Builds a change of logic from the spare islands of a signed-off layout
# alone: spare inputs leave their tie nets for nets of the design, spare
# outputs drive new nets, and an existing pin may move to a new net. No cell
# is added, removed, resized or moved, and every wire that the change does
# not need stays, so only the masks of a few low layers change.
# The block file flow/$block/$eco_name.tcl names the nets by query and the
# connections; this stage chooses the spares by trial routes, makes the
# connections, routes them on the change's layers and extracts the result
# as sign-off does.
#
# Settings that the block file gives:
#   eco_start_sums   revision -> sha256 of the start database (7_eco.odb)
#   eco_anchor       instance names whose mean place the spares are taken by
#   eco_gates        {name kind {pin signal ...} output} for each spare gate
#   eco_flop         {name {pin signal ...} output}, a spare flop
#   eco_layers       the layers on which wire may be added or trimmed, from
#                    the lowest routing layer up; vias on cell pins go with
#                    them
#   eco_pin_clearance_um  islands this close to a port pin are left out
#   eco_trials       spares of a kind tried, nearest first, before the stage
#                    stops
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
source flow/lib/wires.tcl
source flow/lib/report_clock.tcl
source flow/lib/report_timing.tcl
source flow/lib/extract.tcl
set ::clock_tree_built 1
set db [ord::get_db]
set block_db [ord::get_db_block]

read_parasitics $start_dir/7_eco.spef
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

# an instance by its name in the database, escapes and all
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $name in the database"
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

# Islands under the port pins are left out: the pins' via stacks reach the
# upper layers over them, and the change must close on the lower ones.
set pin_boxes {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc near_pins {inst} {
  global pin_boxes eco_pin_clearance_um
  set box [$inst getBBox]
  set clearance [expr {round($eco_pin_clearance_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach pin $pin_boxes {
    lassign $pin x1 y1 x2 y2
    if {$x1 <= [$box xMax] + $clearance && [$box xMin] - $clearance <= $x2 &&
        $y1 <= [$box yMax] + $clearance && [$box yMin] - $clearance <= $y2} {
      return 1
    }
  }
  return 0
}

set islands_near_pins {}
foreach inst [$block_db getInsts] {
  if {[string match spare_i* [$inst getName]] && [near_pins $inst]} {
    dict set islands_near_pins [spare_island $inst] [inst_point $inst]
  }
}
puts "spare_eco: islands under the port pins, left out: [lsort [dict keys $islands_near_pins]]"

# free spares of a kind that are not yet taken, nearest to a point first
proc spare_candidates {kind point taken} {
  global islands_near_pins
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_i* $name] || [spare_kind $inst] ne $kind} continue
    if {[dict exists $taken $name] || [dict exists $islands_near_pins [spare_island $inst]]} continue
    if {![spare_is_free $inst]} continue
    lappend candidates [list [distance [inst_point $inst] $point] $name $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $candidates]] {lindex $entry 2}]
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

# connections
# A plan is a list of {instance pin signal reason}. A trial applies the
# whole plan to the start layout, routes it and takes it all back.
set touched {}
set new_nets {}
set connections {}
set start_wires {}

proc touch {net reason} {
  global touched start_wires
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    dict set start_wires $name [wire_elements $net]
  }
  if {![dict exists $touched $name]} {
    dict set touched $name $reason
  }
}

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
  touch $new $reason
  $iterm connect $new
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend connections [list [$inst getName] $pin [$new getName] [expr {$old eq "NULL" ? "-" : [$old getName]}]]
}

proc apply_steps {steps} {
  foreach step $steps {
    lassign $step inst_name pin signal reason
    reconnect [find_inst $inst_name] $pin $signal $reason
  }
}

# routing
# Every touched net keeps its wire, and new wire goes on the change's
# layers alone. A net whose wire lies on those layers is held to them, and
# the router joins each new pin to the nearest part of the net and trims
# what served a pin that left. The router would take up a held net's wire
# above the layers and route it again, so a net with such wire is routed
# on its own first, held, only to find the branch of each new pin to its
# old wire; then it is written back as its old wire with those branches,
# and everything else is routed around it. The router routes without
# timing, which would lead it to the upper layers, and the new paths are
# timed after.
set change_layers [concat V1 $eco_layers]
set route_range [lindex $eco_layers 0]-[lindex $eco_layers end]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# the layer ranges, trials and wiring check of the tool (tools/pnr.sh)
if {![info exists ::env(ECO_ROUTING_TCL)]} {
  error "spare_eco: ECO_ROUTING_TCL names no file of routing helpers"
}
source $::env(ECO_ROUTING_TCL)
source flow/$block/route.tcl
set tech [$db getTech]
set bottom_layer [[$tech findRoutingLayer [$block_db getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block_db getMaxRoutingLayer]] getName]

proc outside_layers {elements} {
  global change_layers
  set outside {}
  foreach element $elements {
    set layer [element_layer $element]
    if {$layer ni $change_layers} {
      dict set outside $layer 1
    }
  }
  return [dict keys $outside]
}

proc held_nets {names} {
  set nets {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "spare_eco: net $name not found for its routing layers"
    }
    lappend nets $net
  }
  return $nets
}

# After a trial is taken back, the nets that it held get every routing
# layer again; nets that the trial made are gone and are passed by.
proc release_layers {names} {
  global block_db bottom_layer top_layer
  eco_hold_layers $bottom_layer-$top_layer [held_nets [lmap name $names {expr {[$block_db findNet $name] eq "NULL" ? [continue] : $name}}]]
}

proc route_held {names args} {
  global route_range bottom_layer top_layer route_args
  if {[llength $names]} {
    eco_hold_layers $route_range [held_nets $names]
  }
  global_route -end_incremental {*}$args
  return [eco_detailed_route $bottom_layer $top_layer {*}$route_args]
}

proc rewrite_wire {net elements} {
  odb::dbWire_destroy [$net getWire]
  append_elements $net $elements
}

# the touched nets' wire outside the change's layers that is not as it was
proc moved_outside {} {
  global touched start_wires block_db change_layers
  set moved {}
  foreach name [dict keys $touched] {
    set change [wire_change [dict get $start_wires $name] [wire_elements [$block_db findNet $name]]]
    foreach layer [dict keys $change] {
      if {$layer ni $change_layers} {
        lappend moved "$name on $layer"
      }
    }
  }
  return $moved
}

# the nets of some connections, old and new
proc phase_nets {connections} {
  set names {}
  foreach connection $connections {
    foreach name [lrange $connection 2 3] {
      if {$name ne "-"} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Every other net is compared with the start layout: the router may move a
# neighbour to make way, on the change's layers and without vias on pins.
set start_nets {}
foreach net [$block_db getNets] {
  dict set start_nets [$net getName] [wire_elements $net]
}
set neighbour_layers [lsearch -all -inline -not $change_layers V1]

proc moved_neighbours {} {
  global start_nets touched
  set moved {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $start_nets $name]} continue
    set before [dict get $start_nets $name]
    set after [wire_elements $net]
    if {$before ne $after} {
      dict set moved $name [dict keys [wire_change $before $after]]
    }
  }
  return $moved
}

# Builds a plan on the start layout; returns {closes reason}. The steps
# that join a net with wire above the change's layers go first, one such
# net at a time.
proc build_plan {plan {reports 0}} {
  global touched new_nets connections start_wires signals block_db route_range report_dir eco_name
  global bottom_layer top_layer
  set touched {}
  set new_nets {}
  set connections {}

  set upper {}
  set rest {}
  foreach step $plan {
    lassign $step inst_name pin signal
    if {[dict exists $signals $signal]} {
      set net [dict get $signals $signal net]
      if {[llength [outside_layers [wire_elements $net]]]} {
        dict lappend upper [$net getName] $step
        continue
      }
    }
    lappend rest $step
  }

  # the pins that leave a net with wire above the layers, by that net
  set leaving {}
  foreach step $rest {
    lassign $step inst_name pin
    set net [[[db_inst $inst_name] findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [outside_layers [wire_elements $net]]]} {
      dict lappend leaving [$net getName] $step
    }
  }

  # A net with wire above the layers that loses pins is left free in a
  # trial of its own, before any other change, with the pins' new nets
  # held, and the router trims the stub of each pin that left, back to the
  # branch point. The trial is taken back, and the net's old wire without
  # what the router took away, which must lie on the layers, is the wire
  # that the net keeps; the router may add nothing.
  set trims {}
  dict for {name steps} $leaving {
    set before [wire_elements [$block_db findNet $name]]
    set saved [list $touched $connections $new_nets]
    eco_trial_begin
    global_route -start_incremental
    apply_steps $steps
    set held [lmap net [phase_nets [lrange $connections [llength [lindex $saved 1]] end]] \
      {expr {$net eq $name ? [continue] : $net}}]
    set markers [route_held $held]
    lassign [wire_trim $before [wire_elements [$block_db findNet $name]]] kept removed added
    set names [dict keys $touched]
    eco_trial_undo
    lassign $saved touched connections new_nets
    release_layers $names
    if {$markers > 0} {
      return [list 0 "trimming $name left $markers markers"]
    }
    if {![llength $removed]} {
      return [list 0 "the router trimmed nothing of $name"]
    }
    if {[llength $added]} {
      return [list 0 "trimming $name added wire on [join [lsort -unique [lmap e $added {element_layer $e}]] {, }]"]
    }
    set outside [outside_layers $removed]
    if {[llength $outside]} {
      return [list 0 "trimming $name took wire off [join $outside {, }]"]
    }
    dict set trims $name $kept
  }

  # Each net with wire above the layers is routed held in a trial of its
  # own, which finds its branches and is then taken back with whatever the
  # router moved; the net's pins are then joined and the branches written
  # onto its old wire.
  set branches {}
  dict for {name steps} $upper {
    set old [expr {[dict exists $trims $name] ? [dict get $trims $name] : [wire_elements [$block_db findNet $name]]}]
    set saved [list $touched $connections]
    eco_trial_begin
    global_route -start_incremental
    apply_steps $steps
    set markers [route_held [phase_nets [lrange $connections [llength [lindex $saved 1]] end]]]
    set after [wire_elements [$block_db findNet $name]]
    set branch {}
    set missing {}
    foreach connection [lrange $connections [llength [lindex $saved 1]] end] {
      lassign $connection inst_name pin net_name was
      if {$net_name ne $name} continue
      set found [pin_branch $old $after [[db_inst $inst_name] findITerm $pin]]
      if {![llength $found] || [llength [outside_layers $found]]} {
        lappend missing $inst_name/$pin
      }
      lappend branch {*}$found
    }
    set names [dict keys $touched]
    eco_trial_undo
    lassign $saved touched connections
    release_layers $names
    if {$markers > 0} {
      return [list 0 "routing $name held left $markers markers"]
    }
    if {[llength $missing]} {
      return [list 0 "no branch of $name on $route_range to [join $missing {, }]"]
    }
    apply_steps $steps
    append_elements [$block_db findNet $name] $branch
    dict set branches $name $branch
  }

  # everything else, routed held around those nets
  global_route -start_incremental
  apply_steps $rest
  foreach connection $connections {
    set was [lindex $connection 3]
    if {$was ne "-" && ![dict exists $trims $was] && [llength [outside_layers [dict get $start_wires $was]]]} {
      return [list 0 "[lindex $connection 0]/[lindex $connection 1] leaves $was, whose wire lies above $route_range"]
    }
  }
  dict for {name kept} $trims {
    set branch [expr {[dict exists $branches $name] ? [dict get $branches $name] : {}}]
    puts "spare_eco: $name written as its old wire, trimmed on $route_range[expr {[llength $branch] ? ", with its branches" : ""}]"
    rewrite_wire [$block_db findNet $name] [concat $kept $branch]
    dict set branches $name $branch
  }
  set names [lmap name [dict keys $touched] {expr {[dict exists $upper $name] || [dict exists $trims $name] ? [continue] : $name}}]
  set report_args [expr {$reports ? [list -congestion_report_file $report_dir/${eco_name}_groute.congestion.rpt] : {}}]
  set markers [route_held $names {*}$report_args]
  if {$markers > 0} {
    return [list 0 "routing left $markers markers"]
  }

  # The router may still reshape a net that it did not hold, which is then
  # written back as its old wire with its branches.
  dict for {name branch} $branches {
    set net [$block_db findNet $name]
    set wanted [concat [expr {[dict exists $trims $name] ? [dict get $trims $name] : [dict get $start_wires $name]}] $branch]
    set change [wire_change $wanted [wire_elements $net]]
    if {[dict size $change]} {
      puts "spare_eco: $name written back as its old wire and branches"
      rewrite_wire $net $wanted
    }
  }

  # checks
  set moved [moved_outside]
  if {[llength $moved]} {
    return [list 0 "wire changed outside $route_range: [join $moved {, }]"]
  }
  global neighbours neighbour_layers
  set neighbours [moved_neighbours]
  dict for {name layers} $neighbours {
    set outside [lmap layer $layers {expr {$layer in $neighbour_layers ? [continue] : $layer}}]
    if {[llength $outside]} {
      return [list 0 "the router moved $name on [join $outside {, }]"]
    }
  }
  set opens [eco_wiring_opens]
  set violations [eco_route_check {*}[expr {$reports ? [list -output_drc $report_dir/${eco_name}_check.drc.rpt] : {}}]]
  if {$opens > 0 || $violations > 0} {
    return [list 0 "$opens opens or dead ends and $violations violations, shorts among them"]
  }
  return [list 1 "routed on $route_range, no open, short or violation"]
}

# A trial builds a plan and takes it all back.
proc trial {plan} {
  global block_db touched connections bottom_layer top_layer
  eco_trial_begin
  set result [build_plan $plan]
  set names [dict keys $touched]
  eco_trial_undo
  release_layers $names
  foreach connection $connections {
    lassign $connection inst_name pin net_name was
    set net [[[db_inst $inst_name] findITerm $pin] getNet]
    if {$was ne "-" && ($net eq "NULL" || [$net getName] ne $was)} {
      error "spare_eco: the trial left $inst_name/$pin off $was"
    }
  }
  return $result
}

# spares, by trial
# Each spare is the nearest free one of its kind whose connections, with
# those of the spares before it, close on the change's layers. The flop is
# taken first, and the pins of the design that change net go with the spare
# that drives their new signal.
lassign $eco_flop eco_flop_name eco_flop_pins eco_flop_output
set items [list [list $eco_flop_name flop $eco_flop_pins $eco_flop_output]]
foreach entry $eco_gates {
  lappend items $entry
}
set plan {}
set taken {}
set used {}
set choices {}
foreach island [lsort [dict keys $islands_near_pins]] {
  lappend choices [list - island $island [format %.1f [microns [distance [dict get $islands_near_pins $island] $anchor]]] \
    "left out" "within $eco_pin_clearance_um um of a port pin"]
}
foreach item $items {
  lassign $item name kind pins output
  set kept 0
  foreach inst [lrange [spare_candidates $kind $anchor $taken] 0 [expr {$eco_trials - 1}]] {
    set steps {}
    if {$kind eq "flop"} {
      dict set signals $name [signal [pin_net $inst $output] "QN of the spare flop [$inst getName], also its scan link"]
    }
    foreach {pin signal} $pins {
      lappend steps [list [$inst getName] $pin $signal "$name/$pin"]
    }
    if {$kind ne "flop"} {
      set out [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
      lappend steps [list [$inst getName] [[$out getMTerm] getName] $output "new, output of $name ([$inst getName])"]
    }
    foreach move [eco_moves] {
      if {[lindex $move 2] eq $output} {
        lappend steps $move
      }
    }
    lassign [trial [concat $plan $steps]] closes reason
    lappend choices [list $name $kind [$inst getName] [format %.1f [microns [distance [inst_point $inst] $anchor]]] \
      [expr {$closes ? "kept" : "left"}] $reason]
    puts "spare_eco: $name [$inst getName]: [expr {$closes ? "kept" : "left"}], $reason"
    if {$closes} {
      set plan [concat $plan $steps]
      dict set taken [$inst getName] 1
      dict set used $name $inst
      set kept 1
      break
    }
  }
  if {!$kept} {
    error "spare_eco: no free spare $kind for $name closes on $route_range"
  }
}

# the layout
lassign [build_plan $plan 1] closes reason
puts "spare_eco: the change, $reason"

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

# wire added and removed
# Wire may be added or trimmed on the change's layers alone, and vias on
# the pins; the plan's build holds this, and the touched nets' opens and
# shorts, and stops the stage below if they fail.
set file [open $report_dir/${eco_name}.wires.tsv w]
puts $file [join {net layer wire_added_um wire_removed_um shapes_added shapes_removed} \t]
foreach name [lsort [dict keys $touched]] {
  set before [dict get $start_wires $name]
  set after [wire_elements [$block_db findNet $name]]
  set change [wire_change $before $after]
  foreach layer [lsort [dict keys $change]] {
    lassign [dict get $change $layer] wire_added wire_removed shapes_added shapes_removed
    puts $file [join [list $name $layer [format %.3f [microns $wire_added]] [format %.3f [microns $wire_removed]] \
      $shapes_added $shapes_removed] \t]
    if {$layer ni $change_layers} {
      foreach element $after {
        if {[element_layer $element] eq $layer && $element ni $before} {
          puts "spare_eco: $name gains $element"
        }
      }
      foreach element $before {
        if {[element_layer $element] eq $layer && $element ni $after} {
          puts "spare_eco: $name loses $element"
        }
      }
    }
  }
}
close $file
if {!$closes} {
  error "spare_eco: the change does not close: $reason"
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

# Vias on cell pins' M1 that each net gains or loses, against the start
# layout's vias of every net: a new net's via that lands where a tie net's
# was leaves M1 as it was.
proc pin_via_points {elements} {
  set points {}
  foreach element $elements {
    if {[lindex $element 0] eq "via" && [lindex [via_layers [lindex $element 1]] 0] eq "M1"} {
      lappend points [lrange $element 2 3]
    }
  }
  return $points
}

set start_points {}
dict for {name elements} $start_nets {
  foreach point [pin_via_points $elements] {
    dict set start_points $point 1
  }
}
set final_points {}
foreach net [$block_db getNets] {
  foreach point [pin_via_points [wire_elements $net]] {
    dict set final_points $point 1
  }
}
set file [open $report_dir/${eco_name}.pin_vias.tsv w]
puts $file [join {net added removed} \t]
foreach name [lsort [concat [dict keys $touched] [dict keys $neighbours]]] {
  set before [expr {[dict exists $start_nets $name] ? [pin_via_points [dict get $start_nets $name]] : {}}]
  set after [pin_via_points [wire_elements [$block_db findNet $name]]]
  set added [llength [lmap point $after {expr {[dict exists $start_points $point] ? [continue] : 1}}]]
  set removed [llength [lmap point $before {expr {[dict exists $final_points $point] ? [continue] : 1}}]]
  puts $file [join [list $name $added $removed] \t]
}
close $file

# each spare tried, kept or left, with the reason
set file [open $report_dir/${eco_name}.choices.tsv w]
puts $file [join {function kind spare distance_um verdict reason} \t]
foreach row $choices {
  puts $file [join $row \t]
}
close $file

# the touched nets, each with the reason why it was routed, and the
# neighbours that the router moved
set file [open $report_dir/${eco_name}.nets.tsv w]
puts $file [join {net reason} \t]
foreach name [lsort [dict keys $touched]] {
  puts $file [join [list $name [dict get $touched $name]] \t]
}
foreach name [lsort [dict keys $neighbours]] {
  puts $file [join [list $name "moved by the router on [join [dict get $neighbours $name] {, }]"] \t]
}
close $file
set file [open $report_dir/${eco_name}.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

puts "spare_eco: [dict size $used] spares used, [dict size $touched] nets touched, [dict size $neighbours] neighbours moved, [llength $choices] choices"
report_stage $eco_name
