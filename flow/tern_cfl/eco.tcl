# change lists
# One change a line, and '#' starts a comment. Pins and instances are named
# as the timer names them, such as u_input.g_entry[1].data[7]$_DFF_P_/D.
#   hold PIN MARGIN_PS     hold cells in front of the load pin PIN until its
#                          hold slack is MARGIN_PS at both corners
#   setup PIN MARGIN_PS    the cell that drives PIN takes its best size, and
#                          PIN must then have MARGIN_PS of setup slack at the
#                          slow corner
#   size INSTANCE MASTER   another size of the instance's cell
#   buffer PIN MASTER      a buffer in front of the load pin PIN
# scripts/eco_changes.py writes hold items from a sign-off run of the final
# DEF, and names that DEF, the SPEF and the database written with it, each
# in a line
#   # start layout PATH sha256 SUM
# The stage stops unless its 6_final.def, .spef and .odb have those sums.
set eco_changes eco/tern_cfl.changes
if {$revision eq "revb"} {
  set eco_changes eco/tern_cfl_revb.changes
}

# hold cells
# Buffers, tried in this order. The delay cells that the flow's hold repair
# uses stay barred here, as everywhere outside that repair.
set eco_hold_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# The final stage's extraction read hold at the three inputs that Revision
# B's first change list lifts within 0.5 ps of sign-off, at FF and at SS.
# Hold items aim this much (ps) above their margin.
set eco_hold_allowance 1

# A hold item that is still short after a round gets another cell in the
# next one.
set eco_rounds 3

# Fill is taken out this far (um) on either side of a new or resized cell,
# one row up and down, so that the cell finds a free site nearby.
set eco_fill_window 2.0
