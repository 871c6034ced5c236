# clock cells
set trunk_cell BUFx16f_ASAP7_75t_L
set slice_small_cell BUFx12f_ASAP7_75t_L
set slice_large_cell BUFx16f_ASAP7_75t_L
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

# A narrow gate's registers that end this much after the tree's mean in the
# placement estimate, which the routed tree exceeds, take a tap one buffer up.
set narrow_gate_late_ps 8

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
  set buffer [clock_buffer clk_slice_${group}_$number $master [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
  [$buffer findITerm A] connect $register_net
  set net [drive $buffer clk_slice_${group}_$number]
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend slice_nets [$net getName]
  dict incr slice_cells $master
}
set_dont_touch [get_cells $slice_nets]
set_dont_touch [get_nets $slice_nets]
puts "clock: [dict size $slice_gates] slices of gate copies on a branch each, [join [lmap {cell count} $slice_cells {expr {"$count $cell"}}] {, }]"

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
unset_dont_touch [get_cells $slice_nets]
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
# builder gave it. Where its few registers end well after the tree's mean,
# as the index registers at the ports did, the gate moves to the net above
# its leaf, which is one buffer earlier.
set narrow_gates [lmap gate [dict keys $gate_group] {
  expr {[lsearch -exact [concat {*}[dict values $slice_gates]] $gate] < 0 ? $gate : [continue]}
}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock"] {
  dict set register_arrivals [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_max_rise]
}
set tree_mean [expr {[tcl::mathop::+ {*}[dict values $register_arrivals]] / [dict size $register_arrivals]}]
set retapped {}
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
  puts [format "clock: narrow gate %s, %d registers, %+.1f ps from the mean" [$gate getName] [llength $arrivals] $late]
  if {$late < $narrow_gate_late_ps} continue
  set pin [$gate findITerm CLK]
  set leaf [[net_driver [$pin getNet]] getInst]
  set above [[$leaf findITerm A] getNet]
  $pin disconnect
  $pin connect $above
  lappend retapped "[$gate getName] [format %+.1f $late] ps"
}
puts "clock: [llength $narrow_gates] gates of narrow buses, [llength $retapped] moved one buffer up:\
  [join $retapped {, }]"
