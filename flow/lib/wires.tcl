# A routed net's wire as a list of elements, in database units:
#   seg LAYER x1 y1 x2 y2   a path segment, with x1 <= x2 and y1 <= y2
#   via NAME x y            a via of the technology or of the block
#   rect LAYER x y dx1 dy1 dx2 dy2  a patch, relative to its point
proc wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set elements {}
  set points {}
  set layer {}
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break

    # a new path, on its own or from a point of the wire
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set point [dict get $points [$decoder getJunctionValue]]

    # points and segments
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne {} && $point ne $next} {
        lappend elements [segment $layer $point $next]
      }
      set point $next
      dict set points [$decoder getJunctionId] $point

    # vias, which carry the path to their other layer
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend elements [list via [$via getName] {*}$point]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend elements [list rect $layer {*}$point {*}[$decoder getRect]]
    }
  }
  return $elements
}

proc segment {layer a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [list seg $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# the layers of a via, bottom and top, and its cut layer
proc via_layers {name} {
  global via_layer_cache
  if {![info exists via_layer_cache($name)]} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} {
      set via [[ord::get_db_block] findVia $name]
    }
    if {$via eq "NULL"} {
      error "wires: no via $name"
    }
    set cut {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut [[$box getTechLayer] getName]
      }
    }
    set via_layer_cache($name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut]
  }
  return $via_layer_cache($name)
}

# The layer that an element lies on: a metal layer for segments and
# patches, the cut layer for vias.
proc element_layer {element} {
  if {[lindex $element 0] eq "via"} {
    return [lindex [via_layers [lindex $element 1]] 2]
  }
  return [lindex $element 1]
}

# intervals
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc interval_length {merged} {
  set total 0
  foreach interval $merged {
    incr total [expr {[lindex $interval 1] - [lindex $interval 0]}]
  }
  return $total
}

proc overlap_length {a b} {
  set total 0
  foreach first $a {
    foreach second $b {
      set low [expr {max([lindex $first 0], [lindex $second 0])}]
      set high [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$high > $low} {
        incr total [expr {$high - $low}]
      }
    }
  }
  return $total
}

# Segments by layer and track: horizontal ones by y, vertical ones by x.
proc segment_tracks {elements} {
  set tracks {}
  foreach element $elements {
    lassign $element kind layer x1 y1 x2 y2
    if {$kind ne "seg"} continue
    if {$y1 == $y2} {
      dict lappend tracks [list $layer h $y1] [list $x1 $x2]
    } else {
      dict lappend tracks [list $layer v $x1] [list $y1 $y2]
    }
  }
  return $tracks
}

# What a change of wire added and removed on each layer: wire length of
# metal layers in database units, counts of vias on cut layers and of
# patches on metal layers. Returns a dict LAYER -> {wire_added wire_removed
# shapes_added shapes_removed}.
proc wire_change {before after} {
  set change {}
  set old [segment_tracks $before]
  set new [segment_tracks $after]
  foreach track [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set layer [lindex $track 0]
    set a [merge_intervals [expr {[dict exists $old $track] ? [dict get $old $track] : {}}]]
    set b [merge_intervals [expr {[dict exists $new $track] ? [dict get $new $track] : {}}]]
    set kept [overlap_length $a $b]
    add_change change $layer 0 [expr {[interval_length $b] - $kept}]
    add_change change $layer 1 [expr {[interval_length $a] - $kept}]
  }

  # vias and patches, as shapes counted in and out
  set counts {}
  foreach element $before {
    if {[lindex $element 0] ne "seg"} {
      dict incr counts $element -1
    }
  }
  foreach element $after {
    if {[lindex $element 0] ne "seg"} {
      dict incr counts $element
    }
  }
  dict for {element count} $counts {
    set layer [element_layer $element]
    if {$count > 0} {
      add_change change $layer 2 $count
    } elseif {$count < 0} {
      add_change change $layer 3 [expr {-$count}]
    }
  }
  return $change
}

proc add_change {name layer index amount} {
  upvar $name change
  if {$amount == 0} return
  if {![dict exists $change $layer]} {
    dict set change $layer {0 0 0 0}
  }
  set row [dict get $change $layer]
  lset row $index [expr {[lindex $row $index] + $amount}]
  dict set change $layer $row
}

proc element_box {element} {
  switch [lindex $element 0] {
    seg {return [lrange $element 2 5]}
    via {return [list {*}[lrange $element 2 3] {*}[lrange $element 2 3]]}
    rect {
      lassign $element kind layer x y dx1 dy1 dx2 dy2
      return [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
}

# connection of elements
# Two elements touch when they share a point of their centre lines on a
# layer that both have.
proc element_layers {element} {
  if {[lindex $element 0] eq "via"} {
    return [lrange [via_layers [lindex $element 1]] 0 1]
  }
  return [list [lindex $element 1]]
}

proc elements_touch {a b} {
  set shared 0
  foreach layer [element_layers $a] {
    if {$layer in [element_layers $b]} {
      set shared 1
    }
  }
  if {!$shared} {
    return 0
  }
  lassign [element_box $a] ax1 ay1 ax2 ay2
  lassign [element_box $b] bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# An element of a routed wire that was there before: the same via or
# patch, or a segment within one of the old segments on its track.
proc element_was_there {element tracks before} {
  if {[lindex $element 0] ne "seg"} {
    return [expr {$element in $before}]
  }
  lassign $element kind layer x1 y1 x2 y2
  set track [expr {$y1 == $y2 ? [list $layer h $y1] : [list $layer v $x1]}]
  set span [expr {$y1 == $y2 ? [list $x1 $x2] : [list $y1 $y2]}]
  if {![dict exists $tracks $track]} {
    return 0
  }
  foreach interval [dict get $tracks $track] {
    if {[lindex $interval 0] <= [lindex $span 0] && [lindex $span 1] <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# The parts of a segment that no segment of the tracks covers.
proc uncovered_parts {element tracks} {
  lassign $element kind layer x1 y1 x2 y2
  set horizontal [expr {$y1 == $y2}]
  set track [expr {$horizontal ? [list $layer h $y1] : [list $layer v $x1]}]
  set parts [list [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}]]
  if {[dict exists $tracks $track]} {
    foreach covered [merge_intervals [dict get $tracks $track]] {
      lassign $covered low high
      set next {}
      foreach part $parts {
        lassign $part a b
        if {$high <= $a || $low >= $b} {
          lappend next $part
          continue
        }
        if {$low > $a} {
          lappend next [list $a $low]
        }
        if {$high < $b} {
          lappend next [list $high $b]
        }
      }
      set parts $next
    }
  }
  return [lmap part $parts {
    lassign $part a b
    expr {$horizontal ? [list seg $layer $a $y1 $b $y1] : [list seg $layer $x1 $a $x1 $b]}
  }]
}

# The parts of a segment that segments of the tracks cover.
proc covered_parts {element tracks} {
  lassign $element kind layer x1 y1 x2 y2
  set horizontal [expr {$y1 == $y2}]
  set track [expr {$horizontal ? [list $layer h $y1] : [list $layer v $x1]}]
  lassign [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}] a b
  set parts {}
  if {[dict exists $tracks $track]} {
    foreach covered [merge_intervals [dict get $tracks $track]] {
      set low [expr {max($a, [lindex $covered 0])}]
      set high [expr {min($b, [lindex $covered 1])}]
      if {$high > $low} {
        lappend parts [expr {$horizontal ? [list seg $layer $low $y1 $high $y1] : [list seg $layer $x1 $low $x1 $high]}]
      }
    }
  }
  return $parts
}

# A net's old wire trimmed as a routed wire trims it: the old elements, and
# the parts of old segments, that the routed wire still has, the elements
# that it took away, and those that it added. Returns {kept removed added}.
proc wire_trim {before after} {
  set old_tracks [segment_tracks $before]
  set new_tracks [segment_tracks $after]
  set kept {}
  set removed {}
  foreach element $before {
    if {[lindex $element 0] eq "seg"} {
      lappend kept {*}[covered_parts $element $new_tracks]
      lappend removed {*}[uncovered_parts $element $new_tracks]
    } elseif {$element in $after} {
      lappend kept $element
    } else {
      lappend removed $element
    }
  }
  set added {}
  foreach element $after {
    if {[lindex $element 0] eq "seg"} {
      lappend added {*}[uncovered_parts $element $old_tracks]
    } elseif {$element ni $before} {
      lappend added $element
    }
  }
  return [list $kept $removed $added]
}

# The branch of a routed wire that joins a pin to the net's old wire: the
# new elements from the via on the pin to the first one that touches an
# old element, with the patches on them. Returns {} when there is none.
proc pin_branch {before after iterm} {
  set tracks [segment_tracks $before]
  set box [$iterm getBBox]
  set new {}
  foreach element $after {
    if {![element_was_there $element $tracks $before]} {
      lappend new $element
    }
  }

  # the pin's own via, where the search begins
  set start {}
  foreach element $new {
    if {[lindex $element 0] ne "via" || [lindex [via_layers [lindex $element 1]] 0] ne "M1"} continue
    lassign [lrange $element 2 3] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set start $element
      break
    }
  }
  if {$start eq {}} {
    return {}
  }

  # breadth first over the new elements, not the patches
  set from [dict create $start {}]
  set frontier [list $start]
  set end {}
  while {[llength $frontier] && $end eq {}} {
    set next {}
    foreach element $frontier {
      foreach other $before {
        if {[lindex $other 0] ne "rect" && [elements_touch $element $other]} {
          set end $element
          break
        }
      }
      if {$end ne {}} break
      foreach other $new {
        if {[lindex $other 0] eq "rect" || [dict exists $from $other]} continue
        if {[elements_touch $element $other]} {
          dict set from $other $element
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  if {$end eq {}} {
    return {}
  }

  # Segments of the branch that run along the old wire keep only the part
  # that is not there already, so that no wire lies twice.
  set branch {}
  for {set element $end} {$element ne {}} {set element [dict get $from $element]} {
    if {[lindex $element 0] eq "seg"} {
      lappend branch {*}[uncovered_parts $element $tracks]
    } else {
      lappend branch $element
    }
  }
  foreach element $new {
    if {[lindex $element 0] ne "rect"} continue
    foreach part $branch {
      if {[elements_touch $element $part]} {
        lappend branch $element
        break
      }
    }
  }
  return $branch
}

# Adds elements to a net's wire, each as a path of its own.
proc append_elements {net elements} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  foreach element $elements {
    switch [lindex $element 0] {
      seg {
        lassign $element kind layer x1 y1 x2 y2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $element kind name x y
        $encoder newPath [$tech findLayer [lindex [via_layers $name] 0]] ROUTED
        $encoder addPoint $x $y
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [[ord::get_db_block] findVia $name]
        }
      }
      rect {
        lassign $element kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}
