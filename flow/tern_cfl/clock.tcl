# clock cells
set trunk_cell BUFx16f_ASAP7_75t_L
set row_cells {south BUFx16f_ASAP7_75t_L north BUFx24_ASAP7_75t_L}
set macro_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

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

# copies of the pipeline's clock gates
# The tree builder takes each copy as a sink of its own, and may hang the
# copies of one slice on different leaves. The copies of a group's slice
# move to the leaf net that most of them share, so that the paths between their
# registers part only at the gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Moves a gate's clock pin to a net, and removes the tree buffers that are
# left driving nothing.
proc hang_gate {gate net} {
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  if {$old eq $net} return
  $pin disconnect
  $pin connect $net
  while {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set buffer [[net_driver $old] getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $above
  }
}

# registers below a gate, through the tree's buffers
source flow/lib/clock_gates.tcl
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
# gates take the slice of their registers. Gates of narrow buses alone stay
# where the tree builder put them.
set gate_buses {}
set bus_gates {}
dict for {group patterns} $gate_copy_groups {
  foreach inst [[ord::get_db_block] getInsts] {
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
set moved 0
set shared_nets {}
dict for {slice gates} $slice_gates {
  set counts {}
  foreach gate $gates {
    dict incr counts [[$gate findITerm CLK] getNet]
  }
  set shared [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  lappend shared_nets $shared
  foreach gate $gates {
    if {[[$gate findITerm CLK] getNet] ne $shared} {
      hang_gate $gate $shared
      incr moved
    }
  }
}
# The leaves that took a slice's gates drive more than the tree builder
# sized them for, so each takes the trunk's cell.
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set sized 0
foreach net [lsort -unique $shared_nets] {
  set buffer [[net_driver $net] getInst]
  if {[[$buffer getMaster] getName] ne $leaf_cell} {
    $buffer swapMaster $leaf_master
    incr sized
  }
}
puts "clock: [dict size $slice_gates] slices of gate copies, $moved copies moved to their slice's leaf,\
  $sized leaf buffers made $leaf_cell"
