# functional ECO list_depth
# The depth counter is new, and the read data hold takes a new select for
# STATUS bits 26:16. Register names are those of synthesis.
set eco_registers {
  {u_regs\.depth\[\d+\]\$_DFF_P_}
  {u_regs\.read_hold\[(1[6-9]|2[0-6])\]\$_DFF_P_}
}

# The new flops join chain 7 in front of this flop, whose link comes from
# u_merge.select_held. Both are ungated clk flops within 5 um of where the
# counter is placed in the base layout. The same flop is named in both
# revisions, so that their chains stay alike.
set eco_scan_link u_merge.select_write\$_DFF_P_

# Fill and decap give way this far (um) around the place that each new cell
# is aimed at, one row up and down.
set eco_fill_window 3.0

# repair over every endpoint
# An endpoint under the 6 ps of hold that every endpoint keeps for the chip
# gets a buffer in front of it, as in the 1.1 ECO stage, and one under 0 ps
# of setup gets its path's cells sized. Both are judged on the stage's own
# extraction, which read within 0.35 ps of sign-off's at the final stage.
set eco_hold_margin 6.0
set eco_setup_margin 0.0
set eco_hold_cells {BUFx2_ASAP7_75t_R}
set eco_rounds 3

# All eleven new flops on the nearest clock leaf took it from 298 to 312 ps
# of insertion, and its own flops 10 ps later, so a leaf takes at most
# three of them.
set eco_leaf_loads 3

# The scan enable leaf of the nearest flop drives 17 flops, and eleven more
# took its slew past the limit, so the new flops get a buffer of their own.
set eco_scan_enable_buffer BUFx2_ASAP7_75t_R
