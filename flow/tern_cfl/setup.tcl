set top_module tern_cfl

# libraries
set vt_flavors {L R SL}
set macro_cells {fakeram7_256x256 fakeregfile_128x64}
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*_R SDF*_SL}
set fill_cells [concat {*}[lmap vt $vt_flavors {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {format %s_ASAP7_75t_%s $cell $vt}
}]]

# constraints
set sdc_file constraints/tern_cfl_func.sdc
set mode_constraints {func constraints/tern_cfl_func.sdc shift constraints/tern_cfl_shift.sdc}

# floorplan
# The core is 4164 sites by 1076 rows, sized so that the macros and the
# routed cells and taps of the first full pass fill 44% of it. The macro
# rows find their own track-aligned places, see floorplan.tcl.
set core_size {224.856 290.520}
set core_margin 1.08
set macro_halo 2.16

# Revision B gives the north neighbour a strip of 90 rows (24.30 um), the
# least whole number of rows that covers 290.52 x (1 - 44/48) = 24.21 um.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision eq "revb"} {
  set core_size {224.856 266.220}
}

# scan
set scan_chain_count 8
set scan_enable scan_en
set constant_ports {scan_en test_mode}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L

# clk_reg flops lead the chain that holds them, so that a single lockup
# latch covers the step into clk
set scan_clock_order {clk_reg clk}
set sync_first_stage {*sync*capture*}

# placement
set place_density 0.5

# clock gate copies
# From the skid buffer to the write-back register the pipeline copies 512
# bits from stage to stage behind a clock gate each, and the record register
# takes the window's entries bit for bit. Each 32-bit slice of a bus of 8 or
# more registers takes a copy of its gate. The copies of one group and
# slice share a tree net.
set gate_copy_groups {
  pipeline {u_input.g_entry*.u_gate.u_cell u_issue.u_is_gate.u_cell u_merge.u_*_gate.u_cell}
  emit {u_emit.g_entry*.u_gate.u_cell u_emit.u_rec_gate.u_cell}
}
set gate_copy_slice 32
set gate_copy_least 8

# spare islands
# Each island stands on two rows, about 3 um wide, so that a cell of each
# kind is within 1.5 um of its centre. Centres 23 um apart keep every logic
# cell within 25 um of a spare of each kind. NAND2 and OAI22 inputs are tied
# high and the rest low.
set spare_cells {
  lower {nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R
         aoi22 AOI22x1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_L}
  upper {nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
         tiehi TIEHIx1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
}
set spare_high_roles {nand2 oai22}
set spare_clock clk
set spare_radius 23.0

# The band's lattice has 7 rows, the least that keeps rows within 23 um over
# the base revision's 122.5 um band. Revision B places the same islands over
# its shorter band, with rows closer together.
set spare_band_rows 7

# repair margins, in ps
# Each hold repair aims at the 6 ps that every endpoint keeps at sign-off,
# plus the gap between its own timing and sign-off's that 99% of the
# endpoints near the margin stay within. Measured on the first layouts of
# this flow in both revisions, the gaps are 2.0 ps after the tree and 2.4 ps
# on global routes. On the 1.0 layouts they were 2.6 and 4.7 ps, the latter
# from the update inputs of Revision B.
set setup_margin 10
set hold_margin {cts 8.0 groute 8.4}

# Hold is repaired with the delay cell alone. Its 34 ps at FF covers the
# 5 to 30 ps that most short paths lack with one cell, where a BUFx2 gives
# 13 ps and the repair chained two or three.
set hold_cells {HB4xp67}
