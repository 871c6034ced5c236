# clock cells
set trunk_cell BUFx16f_ASAP7_75t_L
set slice_small_cell BUFx12f_ASAP7_75t_L
set slice_large_cell BUFx16f_ASAP7_75t_L
set narrow_gate_cell ICGx2_ASAP7_75t_L
set row_cells {south BUFx16f_ASAP7_75t_L north BUFx24_ASAP7_75t_L}
set macro_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# slice branch loads
# An ICG clock pin takes about 2.1 fF at SS, and the traced slice nets of the
# earlier tree carried 0.14 fF of wire per micron of their span.
set gate_clock_pin_ff 2.1
set slice_wire_ff_per_um 0.14
set slice_small_load_ff 25

# copies of the skid buffer's capture gates, and record register copies
# whose registers end this much after the tree's mean
set capture_gate_pattern {u_input.g_entry*}
set record_gate_pattern {u_emit.u_rec_gate*}
set record_copy_late_ps 8

# narrow gates whose registers end this much after the tree's mean
set narrow_gate_late_ps 5

# port registers on plain leaves this far from the tree's mean look for a
# leaf within reach
set port_register_offset_ps 4
set port_register_reach_um 30

# landmarks
# The band lies between the macro rows. The trunk reaches it at its bottom
# edge, the top of the south row plus the halo.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rams [insts_of fakeram7_256x256]
set south_rams [lmap inst $rams {expr {[[$inst getBBox] yMin] == [$core yMin] ? $inst : [continue]}}]
set north_rams [lmap inst $rams {expr {$inst in $south_rams ? [continue] : $inst}}]
set band_bottom [expr {[microns [[[lindex $south_rams 0] getBBox] yMax]] + $macro_halo + 1.0}]
set band_top [expr {[microns [[[lindex $north_rams 0] getBBox] yMin]] - $macro_halo - 1.0}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set clock_pin [[$block findBTerm clk] getBBox]
set trunk_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]

# trunk
# One buffer at the pin drives the trunk up the south gap to the band, and
# one there drives it on to the middle of the band, where the register tree
# starts.
set port_net [$block findNet clk]
set register_net [odb::dbNet_create $block clk_core]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
set root [clock_buffer clk_root $trunk_cell $trunk_x [expr {[microns [$core yMin]] + 1.0}]]
set band [clock_buffer clk_band $trunk_cell $trunk_x $band_bottom]
set middle [clock_buffer clk_middle $trunk_cell $trunk_x $band_middle]
[$root findITerm A] connect $port_net
set trunk_nets [list [drive $root clk_trunk_south] [drive $band clk_trunk_north]]
[$band findITerm A] connect [lindex $trunk_nets 0]
[$middle findITerm A] connect [lindex $trunk_nets 1]
[$middle findITerm Y] connect $register_net

# M6 and M7 take no wire of double width (their widths are 32, 160, 288,
# 416 and 544 nm), so the trunk rule takes the next one, 160 nm, with the
# 72 nm spacing that such a wire needs. Lower layers keep their own.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder keeps cells and nets under dont_touch and builds below
# them, so the trunk stays as placed.
set trunk_net_names [list clk {*}[lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells {clk_root clk_band clk_middle}]
set_dont_touch [get_nets $trunk_net_names]

# slice branches
# Each slice of the pipeline and of the emit window copies its bits from
# stage to stage behind a copy of each stage's gate. The copies of one slice
# hang on a net of their own, driven by a buffer at the centre of the copies,
# so that the paths between consecutive stages part only below that buffer.
# The net is kept whole while the tree is built, and the tree builder
# balances the branch behind the buffer, gates and their trees included,
# against the rest of the tree.
source flow/lib/clock_gates.tcl
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
        lappend registers [$inst getName]
      } elseif {[$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# A bus whose registers stand behind more than one gate was sliced, and its
# gates join the slice of their registers. Gates of narrow buses alone stay
# on the tree.
set gate_buses {}
set bus_gates {}
dict for {group patterns} $gate_copy_groups {
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] || [string match ${pattern}_s* [$inst getName]]} {
        foreach register [gate_registers $inst] {
          lassign [register_bus $register] bus index
          dict set gate_buses $inst $bus $index
          dict set bus_gates $bus $inst 1
        }
        dict set gate_group $inst $group
      }
    }
  }
}
set slice_gates {}
dict for {inst buses} $gate_buses {
  dict for {bus index} $buses {
    if {[dict size [dict get $bus_gates $bus]] > 1} {
      dict lappend slice_gates "[dict get $gate_group $inst] [expr {$index / $gate_copy_slice}]" $inst
      break
    }
  }
}

# The buffer takes the larger cell where the copies' pins and the wire
# between them, estimated from their span, pass the smaller cell's load.
set slice_nets {}
set slice_buffers {}
dict for {slice gates} $slice_gates {
  lassign $slice group number
  set xs [lmap gate $gates {microns [lindex [$gate getLocation] 0]}]
  set ys [lmap gate $gates {microns [lindex [$gate getLocation] 1]}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set load [expr {[llength $gates] * $gate_clock_pin_ff + ($x_high - $x_low + $y_high - $y_low) * $slice_wire_ff_per_um}]
  set master [expr {$load > $slice_small_load_ff ? $slice_large_cell : $slice_small_cell}]
  set buffer [clock_buffer clkbuf_slice_${group}_$number $master [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
  [$buffer findITerm A] connect $register_net
  set net [drive $buffer clk_slice_${group}_$number]
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend slice_nets [$net getName]
  lappend slice_buffers [$buffer getName]
  dict incr slice_cells $master
}
puts "clock: [dict size $slice_gates] slices of gate copies on a branch each, [join [lmap {cell count} $slice_cells {expr {"$count $cell"}}] {, }]"

set_dont_touch [get_cells $slice_buffers]
set_dont_touch [get_nets $slice_nets]

# register trees
# The slot macros are left off while the tree is built, so that it balances
# the registers alone, and are hung on their own branch after it. clk_reg
# gets its own tree from its pin in the same call.
#
# The port budgets count from the registers' mean arrival, so a port
# register that the tree leaves late loses that much hold at its input. The
# tree's skew is bounded to 10 ps, which keeps the gated branches of the
# skid buffer and the record register within about 5 ps of the mean at
# every corner.
foreach inst $rams {
  [$inst findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $tree_cells -root_buf [lindex $tree_cells 0] -apply_ndr none -max_skew 10
unset_dont_touch [get_cells $slice_buffers]
unset_dont_touch [get_nets $slice_nets]

# macro branch
# Both rows are tapped off the trunk where it reaches the band, ahead of
# the trunk buffer there, so that the macros lead the registers. The north
# row's tap is the larger, and its net takes the trunk rule up the gap,
# which keeps the rows within about 35 ps of each other. A buffer at each
# channel mouth drives the wire down the channel to a leaf buffer between
# the two clock pins, so that no 25 fF macro pin hangs on a long wire.
unset_dont_touch [get_nets $trunk_net_names]
set macro_cells {}
foreach row {south north} {
  set driver [clock_buffer clk_row_$row [dict get $row_cells $row] $trunk_x $band_bottom]
  [$driver findITerm A] connect [lindex $trunk_nets 0]
  lappend macro_cells $driver
  dict set row_nets $row [drive $driver clk_macro_$row]
}
assign_ndr -ndr clock_trunk -net clk_macro_north

foreach inst $rams {
  regexp {u_bank\D*(\d)} [$inst getName] -> bank
  dict lappend bank_rams $bank $inst
}
dict for {bank pair} $bank_rams {
  set row [expr {[lindex $pair 0] in $south_rams ? "south" : "north"}]
  set pins [lmap inst $pair {$inst findITerm clk}]
  set channel_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {microns [lindex [$iterm getAvgXY] 1]}]] / 2}]
  set pin_y [microns [lindex [[lindex $pins 0] getAvgXY] 2]]
  if {$row eq "south"} {
    set mouth_y $band_bottom
    set leaf_y [expr {$pin_y + $macro_halo}]
  } else {
    set mouth_y $band_top
    set leaf_y [expr {$pin_y - $macro_halo}]
  }
  set mouth [clock_buffer clk_bank${bank}_mouth $macro_cell $channel_x $mouth_y]
  [$mouth findITerm A] connect [dict get $row_nets $row]
  set leaf [clock_buffer clk_bank${bank}_leaf $leaf_cell $channel_x $leaf_y]
  [$leaf findITerm A] connect [drive $mouth clk_bank${bank}_channel]
  set leaf_net [drive $leaf clk_bank${bank}]
  foreach iterm $pins {
    $iterm connect $leaf_net
  }
  lappend macro_cells $mouth $leaf
}
set_dont_touch [get_cells [lmap inst $macro_cells {$inst getName}]]

# narrow gates
# A gate whose buses are too narrow to slice stays on the leaf that the tree
# builder gave it, and drives its ten or so registers through one buffer.
# Those registers ended 10 to 25 ps after the tree's mean, and a tap one
# buffer up put them 20 to 35 ps early. Where the placement estimate has them
# late, the gate drives its registers itself instead, as the next larger
# gate, which takes about half a buffer's delay off.
set sliced [concat {*}[dict values $slice_gates]]
set narrow_gates [lmap gate [lsort [dict keys $gate_group]] {expr {$gate in $sliced ? [continue] : $gate}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock"] {
  dict set register_arrivals [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_max_rise]
}
set tree_mean [expr {[tcl::mathop::+ {*}[dict values $register_arrivals]] / [dict size $register_arrivals]}]
set narrow_master [[ord::get_db] findMaster $narrow_gate_cell]
set flattened 0
foreach gate $narrow_gates {
  set arrivals {}
  foreach name [gate_registers $gate] {
    set register [$block findInst $name]
    if {[dict exists $register_arrivals $register]} {
      lappend arrivals [dict get $register_arrivals $register]
    }
  }
  if {![llength $arrivals]} continue
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $tree_mean}]
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  set flat [expr {$late > $narrow_gate_late_ps && $buffer ne "" && [$buffer findITerm Y] ne "NULL"}]
  puts [format "clock: narrow gate %s, %d registers %+.1f ps from the mean%s" [$gate getName] [llength $arrivals] $late \
    [expr {$flat ? ", drives them itself" : ""}]]
  if {!$flat} continue
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $gate swapMaster $narrow_master
  incr flattened
}
puts "clock: [llength $narrow_gates] gates of narrow buses, $flattened drive their registers themselves"

# port registers on the tree's leaves
# The port budgets count from the tree's mean, and the registers at the
# ports that hang on plain leaves, such as the last flop of each scan chain,
# take whatever arrival their leaf has. One that ends far from the mean
# moves to the leaf nearby whose arrival is nearest the mean.
estimate_parasitics -placement
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_core [$net getName]]} {
    set driver [net_driver $net]
    lassign [$driver getAvgXY] -> x y
    dict set leaves $net [list [microns $x] [microns $y] [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]]
  }
}
set rehung {}
foreach pin [lsort -unique $port_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $leaves $net] || [[$iterm getInst] findITerm QN] eq "NULL"} continue
  set offset [expr {[get_property $pin arrival_max_rise] - $tree_mean}]
  if {abs($offset) < $port_register_offset_ps} continue
  lassign [dict get $leaves $net] -> -> own
  lassign [$iterm getAvgXY] -> x y
  set best $net
  set best_offset $offset
  dict for {leaf place} $leaves {
    lassign $place leaf_x leaf_y arrival
    if {abs([microns $x] - $leaf_x) + abs([microns $y] - $leaf_y) > $port_register_reach_um} continue
    set moved [expr {$offset + $arrival - $own}]
    if {abs($moved) < abs($best_offset)} {
      set best $leaf
      set best_offset $moved
    }
  }
  if {$best eq $net} continue
  $iterm disconnect
  $iterm connect $best
  lappend rehung [format "%s %+.1f to %+.1f ps" [[$iterm getInst] getName] $offset $best_offset]
}
puts "clock: [llength $rehung] port registers on plain leaves moved nearer the mean: [join $rehung {, }]"

# copies at the ports
# The upd_* capture registers must arrive within about 1.5 ps of the tree's
# mean at FF, and on the slice branches their copies' registers ended 1.6 to
# 2.8 ps after it in three trials, so every capture copy takes the larger
# gate, which brings them about 2 ps earlier. A record register copy takes
# it where the placement estimate has its registers late, since those ended
# up to 15 ps after the mean at SS. Upsizing every record copy put an early
# one 17 ps before the mean.
set port_copies {}
foreach gate [concat {*}[dict values $slice_gates]] {
  if {[string match $capture_gate_pattern [$gate getName]]} {
    lappend port_copies [$gate getName]
    continue
  }
  if {![string match $record_gate_pattern [$gate getName]]} continue
  set arrivals [lmap name [gate_registers $gate] {dict get $register_arrivals [$block findInst $name]}]
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $tree_mean}]
  if {$late >= $record_copy_late_ps} {
    lappend port_copies [format "%s %+.1f ps" [$gate getName] $late]
  }
}
foreach entry $port_copies {
  [$block findInst [lindex $entry 0]] swapMaster $narrow_master
}
puts "clock: [llength $port_copies] copies at the ports made [$narrow_master getName]:\
  [join [lmap entry $port_copies {expr {[llength $entry] > 1 ? $entry : [continue]}}] {, }] and the capture copies"
