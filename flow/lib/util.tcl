proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Spreads the ports of the given buses evenly between begin and end (um along
# the edge), in bus order and bit order, alternating over the layers.
proc place_edge_pins {edge buses layers begin end} {
  set ports {}
  foreach bus $buses {
    set bits [get_ports -quiet $bus]
    if {![llength $bits]} {
      set bits [get_ports -quiet "$bus\[*\]"]
    }
    if {![llength $bits]} {
      error "place_edge_pins: no port matches $bus"
    }
    set names [lmap port $bits {get_full_name $port}]
    lappend ports {*}[lsort -dictionary $names]
  }

  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($end - $begin) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      left   {set location [list [microns [$die xMin]] $along]}
      right  {set location [list [microns [$die xMax]] $along]}
      bottom {set location [list $along [microns [$die yMin]]]}
      top    {set location [list $along [microns [$die yMax]]]}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [llength $ports]
}

# Fails on a signal port that has no placed pin.
proc check_pins {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] ports have no pin: [lrange $loose 0 9]"
  }
}

# Fails on a macro that is unplaced, off the manufacturing grid, outside the
# core or overlapping another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
  }
  return [llength $macros]
}

# Fails on a supply pin that is on no net, or on a net of the wrong kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Fails on anything that check_setup finds: unconstrained endpoints,
# unclocked registers, ports without delays, loops.
proc check_constraints {report} {
  with_output_to_variable findings {check_setup -verbose}
  set file [open $report w]
  puts $file $findings
  close $file
  if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints leave gaps, see $report"
  }
}

# Hold is repaired with the block's delay cells alone, which stay barred
# from every other repair.
proc repair_hold {margin} {
  global hold_cells vt_flavors dont_use_cells
  set cells [get_lib_cells [concat {*}[lmap cell $hold_cells {lmap vt $vt_flavors {format */%s_ASAP7_75t_%s $cell $vt}}]]]
  set buffers [get_lib_cells */BUF*]
  unset_dont_use $cells
  set_dont_use $buffers
  repair_timing -hold -hold_margin $margin
  unset_dont_use $buffers
  set_dont_use $dont_use_cells
}
