# Spare islands for metal-only fixes. Each island is a group of unused gates
# and one scan flop, held by its own tie cells, on two adjacent rows at a
# fixed place. The gates and ties are dont_touch so that repair neither sizes
# nor removes them. The flop is left free so that the tree builder reaches
# it, and the scan stitch takes it into the chain of its place.

proc connect_once {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm connect $net
  }
}

# Builds an island's cells and tie nets where the netlist lacks them, and
# ties every input. A later revision finds them in its start netlist.
proc build_spare_island {island} {
  global spare_cells spare_high_roles scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  foreach tie {lo hi} {
    set net [$block findNet ${island}_$tie]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${island}_$tie]
    }
    dict set nets $tie $net
  }

  set insts {}
  foreach {row roles} $spare_cells {
    foreach {role master} $roles {
      set name ${island}_$role
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      }
      if {$inst eq "NULL"} {
        error "build_spare_island: cannot make $name of $master"
      }
      dict set insts $role $inst
    }
  }

  connect_once [[dict get $insts tielo] findITerm L] [dict get $nets lo]
  connect_once [[dict get $insts tiehi] findITerm H] [dict get $nets hi]
  dict for {role inst} $insts {
    if {$role in {tielo tiehi flop}} continue
    set tie [expr {[regsub {_\d+$} $role {}] in $spare_high_roles ? "hi" : "lo"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      connect_once $iterm [dict get $nets $tie]
    }
    $inst setDoNotTouch 1
  }
  dict for {role inst} $insts {
    if {$role in {tielo tiehi}} {
      $inst setDoNotTouch 1
    }
  }

  # The flop loads 0, takes the ungated clock at the port, and waits for the
  # stitch to give it a chain.
  set flop [dict get $insts flop]
  connect_once [$flop findITerm D] [dict get $nets lo]
  connect_once [$flop findITerm SE] [$block findNet $scan_enable]
  connect_once [$flop findITerm CLK] [$block findNet $::spare_clock]
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  return $insts
}

# free intervals
# Fixed cells (taps, macros, islands already placed) are kept by the row
# that they stand on, as intervals in database units.
proc spare_obstacles {} {
  set obstacles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
      dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
  }
  return $obstacles
}

proc spare_span_free {obstacles y x0 x1} {
  if {![dict exists $obstacles $y]} {
    return 1
  }
  foreach span [dict get $obstacles $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Places an island on the pair of rows and the site nearest to (x, y), in
# microns, with both rows' spans clear of fixed cells. The first row of
# spare_cells goes on the lower row.
proc place_spare_island {insts x y obstacles_name} {
  global spare_cells spare_row_height
  upvar $obstacles_name obstacles
  set block [ord::get_db_block]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]

  set widths {}
  foreach {row roles} $spare_cells {
    set width 0
    foreach {role master} $roles {
      incr width [[[dict get $insts $role] getMaster] getWidth]
    }
    lappend widths $width
  }
  set width [lindex [lsort -integer -decreasing $widths] 0]

  # row segments by their y, nearest first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set nearest [lsort -integer -index 0 [lmap row_y [dict keys $rows] {
    list [expr {abs($row_y + $spare_row_height - $target_y)}] $row_y
  }]]

  set best ""
  set best_cost 0
  foreach pair $nearest {
    set lower_y [lindex $pair 1]
    set upper_y [expr {$lower_y + $spare_row_height}]
    if {![dict exists $rows $upper_y]} continue
    set dy [lindex $pair 0]
    if {$best ne "" && $dy >= $best_cost} break
    foreach lower [dict get $rows $lower_y] {
      foreach upper [dict get $rows $upper_y] {
        set left [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
        set right [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
        if {$right - $left < $width} continue
        set site [[$lower getSite] getWidth]
        set origin [lindex [$lower getOrigin] 0]
        set start [expr {$origin + (($target_x - $width / 2 - $origin) / $site) * $site}]
        for {set step 0} {$step < 2000} {incr step} {
          set dx [expr {(($step + 1) / 2) * $site * ($step % 2 ? 1 : -1)}]
          set x0 [expr {$start + $dx}]
          if {$best ne "" && abs($x0 + $width / 2 - $target_x) + $dy >= $best_cost} break
          if {$x0 < $left || $x0 + $width > $right} continue
          if {[spare_span_free $obstacles $lower_y $x0 [expr {$x0 + $width}]] &&
              [spare_span_free $obstacles $upper_y $x0 [expr {$x0 + $width}]]} {
            set best [list $x0 $lower $upper]
            set best_cost [expr {abs($x0 + $width / 2 - $target_x) + $dy}]
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "place_spare_island: no free place near ($x, $y)"
  }

  # cells side by side from the left end, in each row's orientation
  lassign $best x0 lower upper
  foreach {row roles} $spare_cells row_db [list $lower $upper] {
    set x $x0
    set y [[$row_db getBBox] yMin]
    foreach {role master} $roles {
      set inst [dict get $insts $role]
      $inst setOrient [$row_db getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    dict lappend obstacles $y [list $x0 [expr {$x0 + $width}]]
  }
  return [expr {[microns $best_cost]}]
}

# Lattice of island centres over a rectangle, in microns, so that every
# point of it lies within radius (Manhattan) of a centre. Rows alternate
# between the full set of columns and the midpoints, which is the densest
# cover in that distance. A rectangle narrower than the radius takes one
# column, with rows closer together. A row count may be given, so that
# another outline keeps the same lattice.
proc spare_lattice {x0 y0 x1 y1 radius {rows 0}} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set points {}
  if {$width < $radius} {
    set pitch [expr {2.0 * $radius - $width}]
    set rows [expr {int(ceil($height / $pitch)) + 1}]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set k 0} {$k < $rows} {incr k} {
      lappend points [list $x [expr {$rows == 1 ? $y0 : $y0 + $k * $height / ($rows - 1)}]]
    }
    return $points
  }
  set columns [expr {int(ceil($width / (2.0 * $radius))) + 1}]
  if {!$rows} {
    set rows [expr {int(ceil($height / double($radius))) + 1}]
  }
  set pitch_x [expr {$width / ($columns - 1)}]
  for {set k 0} {$k < $rows} {incr k} {
    set y [expr {$y0 + $k * $height / ($rows - 1)}]
    if {$k % 2 == 0} {
      for {set c 0} {$c < $columns} {incr c} {
        lappend points [list [expr {$x0 + $c * $pitch_x}] $y]
      }
    } else {
      for {set c 0} {$c < $columns - 1} {incr c} {
        lappend points [list [expr {$x0 + ($c + 0.5) * $pitch_x}] $y]
      }
    }
  }
  return $points
}

# Builds and places one island at each point, numbered in the order given.
proc insert_spare_islands {points report} {
  set ::spare_row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set obstacles [spare_obstacles]
  set channel [open $report w]
  puts $channel "island\ttarget_x\ttarget_y\tx\ty\tmoved_um"
  set index 0
  foreach point $points {
    lassign $point x y
    set island [format spare_i%02d $index]
    set insts [build_spare_island $island]
    set moved [place_spare_island $insts $x $y obstacles]
    set anchor [lindex [dict values $insts] 0]
    puts $channel [format "%s\t%.2f\t%.2f\t%.3f\t%.3f\t%.2f" $island $x $y \
      [microns [lindex [$anchor getLocation] 0]] [microns [lindex [$anchor getLocation] 1]] $moved]
    incr index
  }
  close $channel

  # A start netlist that holds more islands than this lattice has places
  # would leave some where the placer put them.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      error "insert_spare_islands: [$inst getName] has no place on the lattice"
    }
  }
  puts "spares: $index islands, [expr {$index * [llength [concat {*}[dict values $::spare_cells]]] / 2}] cells"
}
