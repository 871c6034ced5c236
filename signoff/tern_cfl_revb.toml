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
