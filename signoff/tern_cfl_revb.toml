# Revision B lays out the base revision's scan netlist again in an outline
# 24.30 um shorter. The feed points of the grid are generated from its final
# DEF, see flow/lib/power_sources.py.
include = ["signoff/tern_cfl_revb.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_revb_power.toml", "signoff/tern_cfl_faults.toml"]
design = "design.json"

# The layout is the ECO stage's output. Sign-off of the layout ahead of the
# stage, which the stage's change list comes from, takes -D layout=6_final.
[vars]
layout = "7_eco"

[files]
synth = "build/tern_cfl/1_synth.v"
def = "build/tern_cfl_revb/$layout.def"
gds = "build/tern_cfl_revb/$layout.gds"

# The netlist is frozen: against the scan netlist that the base revision's
# placement wrote, only buffers, sizes and the clock tree may differ.
[frozen]
start = "build/tern_cfl/3_scan.v"
keep = ["ports", "logic"]
reason = "Revision B reuses the base revision's scan netlist, which must stay equivalent"

# committed hand-off views, see make handoff
[[rebuilt]]
committed = "handoff/tern_cfl_revb/*.lef"
built = "build/tern_cfl_revb/views/*.lef"

[[rebuilt]]
committed = "handoff/tern_cfl_revb/*.lib"
built = "build/tern_cfl_revb/views/*.lib"

[[rebuilt]]
committed = "handoff/tern_cfl_revb/*.sdc"
built = "build/tern_cfl_revb/views/*.sdc"

[[rebuilt]]
committed = "handoff/tern_cfl_revb/*.spares.tsv"
built = "build/tern_cfl_revb/views/*.spares.tsv"

# faults of Revision B alone
# P9, the base revision's band in Revision B's outline. Revision B is placed
# again from the base revision's scan netlist.
[[fault]]
name = "p9_revb_base_band"
patch = "tests/faults/p9_revb_base_band.patch"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make REVISION=revb BUILD_DIR=build/tern_cfl_revb place THREADS=2"
says = "has no place on the lattice"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/3_place.def", "build/tern_cfl/3_scan.v", "build/tern_cfl/reports/place.scan_chains.tsv",
         "build/tern_cfl_revb/2_floorplan.odb", "build/tern_cfl_revb/3_place.odb", "build/tern_cfl_revb/3_place.def"]
