proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [[$iterm getMTerm] getName] $net
  }
  return $nets
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# Replaces each plain flop of the map by its scan twin of the same drive and
# flavor, on the same nets, with SE on the scan enable. Fails on any other
# edge-triggered cell but macros.
proc insert_scan_flops {flop_map scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    error "insert_scan_flops: no net $scan_enable"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavor]} continue
    if {![dict exists $flop_map $base]} continue
    set scan_master [$db findMaster [dict get $flop_map $base]$flavor]
    if {$scan_master eq "NULL"} {
      error "insert_scan_flops: no [dict get $flop_map $base]$flavor"
    }
    set name [$inst getName]
    set nets [signal_nets $inst]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  set plain {}
  foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [is_scan_flop $inst]} continue
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
  if {[llength $plain]} {
    puts [join $plain \n]
    error "insert_scan_flops: [llength $plain] flops have no scan twin"
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# Follows a clock net back through buffers, inverters and clock gates to its
# port, and returns the port with the first clock gate met on the way.
proc clock_source {net} {
  set gate ungated
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {$gate eq "ungated" && [[$driver getMTerm] getName] eq "GCLK"} {
      set gate [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  error "clock_source: [$net getName] does not lead to a clock port"
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders flops up their western half and down the eastern one, in bands of
# rows, so that a chain enters and leaves them at their south edge.
proc serpentine {flops band} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set keyed [lmap inst $flops {list $inst {*}[center_of $inst]}]
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {up down} {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap item $row {lindex $item 0}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Takes an output port off the constant that the RTL ties it to, removing
# the buffers and tie cells that then drive nothing, and gives the port a net
# of its own.
proc free_output_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} break
    set next "NULL"
    foreach inst $drivers {
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {[llength $inputs] == 1 && [get_property [lindex $lib_cell 0] is_buffer]} {
        set next [[lindex $inputs 0] getNet]
      } elseif {[llength $inputs]} {
        error "free_output_port: $port is driven by logic ([$inst getName])"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }

  set name $port
  if {[$block findNet $name] ne "NULL"} {
    set name "${port}_drive"
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

proc place_near {inst anchor} {
  lassign [center_of $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A synchronizer's first stage may drive only its second stage, so in a chain
# the second stage follows the first directly and the scan link adds no load.
# That also keeps a first stage off the end of every chain.
proc synchronizer_pairs {flops sync_first_stage} {
  set second_of {}
  foreach inst $flops {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set loads [flop_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      error "synchronizer_pairs: [$inst getName] does not drive one flop alone"
    }
    dict set second_of $inst [lindex $loads 0]
  }
  return $second_of
}

# flops that a net reaches through inverters and buffers
proc flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend flops {*}[flop_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}

proc insert_second_stages {chain second_of} {
  set ordered {}
  foreach inst $chain {
    lappend ordered $inst
    if {[dict exists $second_of $inst]} {
      lappend ordered [dict get $second_of $inst]
    }
  }
  return $ordered
}

# Orders the gate groups of one clock by location. Each group runs in
# serpentine order, and the next group is the one with an end nearest the
# last flop so far, entered at that end. The ungated flops come last, so
# that chain heads and tails can be drawn from them up to the last chain.
proc gate_order {flops gate_of band start} {
  set runs {}
  foreach inst $flops {
    dict lappend runs [dict get $gate_of $inst] $inst
  }
  dict for {gate members} $runs {
    dict set runs $gate [serpentine $members $band]
  }

  set order {}
  set point $start
  while {[dict size $runs]} {
    set best ""
    dict for {gate run} $runs {
      if {$gate eq "ungated" && [dict size $runs] > 1} continue
      foreach end {0 end} {
        set gap [distance $point [center_of [lindex $run $end]]]
        if {$best eq "" || $gap < $best_gap} {
          set best $gate
          set best_end $end
          set best_gap $gap
        }
      }
    }
    set run [dict get $runs $best]
    if {$best_end eq "end"} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set point [center_of [lindex $run end]]
    dict unset runs $best
  }
  return $order
}

# Takes the spare flop nearest the given one out of the spares and the order.
proc take_nearest {order_name spare_name inst} {
  upvar $order_name order $spare_name spare
  set point [center_of $inst]
  set best ""
  dict for {candidate center} $spare {
    set gap [distance $point $center]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "stitch_scan_chains: no ungated flop left for a chain end"
  }
  dict unset spare $best
  set index [lsearch -exact $order $best]
  set order [lreplace $order $index $index]
  return $best
}

# Takes a run of size flops off the front of the order, headed by the spare
# flop nearest its start and closed by the spare nearest where it ends. The
# run holds first stages only, and size counts their second stages too.
proc chain_run {order_name spare_name size second_of} {
  upvar $order_name order $spare_name spare
  set room [expr {$size - 2}]
  set head [take_nearest order spare [lindex $order 0]]

  set count 0
  foreach unit $order {
    incr count [expr {[dict exists $second_of $unit] ? 2 : 1}]
    if {$count >= $room} break
  }
  set tail [take_nearest order spare $unit]

  # A synchronizer pair that would overrun the run waits for the next one,
  # and the next single flop takes its place.
  set body {}
  set index 0
  while {$room > 0} {
    if {$index >= [llength $order]} {
      error "stitch_scan_chains: the order ends inside a chain"
    }
    set unit [lindex $order $index]
    set width [expr {[dict exists $second_of $unit] ? 2 : 1}]
    if {$width > $room} {
      for {set next [expr {$index + 1}]} {$next < [llength $order]} {incr next} {
        if {![dict exists $second_of [lindex $order $next]]} break
      }
      if {$next >= [llength $order]} {
        error "stitch_scan_chains: no single flop to close the chain"
      }
      set order [linsert [lreplace $order $next $next] $index [lindex $order $next]]
      continue
    }
    lappend body $unit
    dict unset spare $unit
    incr room -$width
    incr index
  }
  set order [lrange $order $index end]
  return [list $head {*}$body $tail]
}

# Stitches the scan flops into chains of lengths within one flop of each
# other after a global placement. Each chain runs through whole clock-gate
# groups, splitting one only where it ends, and starts and ends on ungated
# flops. Flops of the domains listed before the last one lead a chain each,
# behind a lockup latch.
proc stitch_scan_chains {chain_count scan_in scan_out clock_order lockup_cell port_buffer sync_first_stage chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # flops by clock and gate
  set domains {}
  set gate_of {}
  set total 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
    if {$clock ni $clock_order} {
      error "stitch_scan_chains: [$inst getName] is clocked from $clock"
    }
    dict lappend domains $clock $inst
    dict set gate_of $inst $gate
    incr total
  }

  # second stages of synchronizers ride behind their first stages
  set all_flops [concat {*}[dict values $domains]]
  set second_of [synchronizer_pairs $all_flops $sync_first_stage]
  set seconds [dict values $second_of]
  dict for {clock flops} $domains {
    set kept {}
    foreach inst $flops {
      if {$inst ni $seconds} {
        lappend kept $inst
      }
    }
    dict set domains $clock $kept
  }

  # chain lengths
  set sizes {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend sizes [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  }

  # runs of each clock
  # Heads and tails are ungated flops other than synchronizer stages, since
  # with scan_en at 1 the timer passes no clock through a clock gate and a
  # gated end would leave its scan port path untimed.
  set band [expr {[[$block getTech] getDbUnitsPerMicron] * 5}]
  set core [$block getCoreArea]
  set start [list [$core xMin] [$core yMin]]
  set main_clock [lindex $clock_order end]
  set leaders {}
  set runs {}
  foreach clock $clock_order {
    if {![dict exists $domains $clock]} continue
    set flops [dict get $domains $clock]
    set order [gate_order $flops $gate_of $band $start]
    set spare {}
    foreach inst $flops {
      if {[dict get $gate_of $inst] eq "ungated" && ![dict exists $second_of $inst]} {
        dict set spare $inst [center_of $inst]
      }
    }

    if {$clock ne $main_clock} {
      set chain [dict size $leaders]
      set count [llength [insert_second_stages $flops $second_of]]
      set run [chain_run order spare $count $second_of]
      dict set leaders $chain [list $clock $run]
      lset sizes $chain [expr {[lindex $sizes $chain] - $count}]
      if {[lindex $sizes $chain] < 2} {
        error "stitch_scan_chains: $clock has more flops than a chain holds"
      }
      set start [center_of [lindex $run end]]
      continue
    }
    for {set k 0} {$k < $chain_count} {incr k} {
      lappend runs [chain_run order spare [lindex $sizes $k] $second_of]
    }
    if {[llength $order]} {
      error "stitch_scan_chains: [llength $order] flops left after the last chain"
    }
  }

  set links {within 0 across 0 ungated 0}
  set report [open $chain_file w]
  puts $report "chain\tposition\tinstance\tcell\tclock\tgate"
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [insert_second_stages [lindex $runs $k] $second_of]

    set elements {}
    if {[dict exists $leaders $k]} {
      lassign [dict get $leaders $k] clock run
      foreach inst [insert_second_stages $run $second_of] {
        lappend elements [list $inst $clock [dict get $gate_of $inst]]
      }
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$k"]
      [$latch findITerm CLK] connect [port_net $clock]
      place_near $latch [lindex $chain 0]
      lappend elements [list $latch $clock ungated]
    }
    foreach inst $chain {
      lappend elements [list $inst $main_clock [dict get $gate_of $inst]]
    }

    # wire the chain
    # Each scan port gets a buffer of its own, because the chain is stitched
    # after the ports were buffered and a port must not meet a flop directly.
    set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$k"]
    [$in_buffer findITerm A] connect [port_net "$scan_in\[$k\]"]
    place_near $in_buffer [lindex $elements 0 0]
    set previous [output_net $in_buffer Y]
    set position 0
    set flops 0
    set previous_gate ""
    foreach element $elements {
      lassign $element inst clock gate
      if {[[$inst getMaster] getName] eq $lockup_cell} {
        [$inst findITerm D] connect $previous
        set previous [output_net $inst Q]
      } else {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        if {$previous_gate ne ""} {
          if {"ungated" in [list $gate $previous_gate]} {
            dict incr links ungated
          } else {
            dict incr links [expr {$gate eq $previous_gate ? "within" : "across"}]
          }
        }
        set previous_gate $gate
        incr flops
      }
      puts $report "$k\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$gate"
      incr position
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [free_output_port "$scan_out\[$k\]"]
    place_near $buffer [lindex $chain end]
    puts "scan: chain $k has $flops flops in $position elements"
  }
  close $report
  puts "scan: links within one gate [dict get $links within], across gates [dict get $links across],\
    with an ungated end [dict get $links ungated]"
}
