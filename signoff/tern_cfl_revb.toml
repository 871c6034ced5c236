# Revision B lays out the base revision's scan netlist again in an outline
# 23.76 um shorter. The feed points of the grid are generated from its final
# DEF, see flow/lib/power_sources.py.
include = ["signoff/tern_cfl_revb.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_revb_power.toml"]

[files]
synth = "build/tern_cfl/1_synth.v"
def = "build/tern_cfl_revb/6_final.def"
gds = "build/tern_cfl_revb/6_final.gds"

# The netlist is frozen: against the scan netlist that the base revision's
# placement wrote, only buffers, sizes and the clock tree may differ.
[frozen]
start = "build/tern_cfl/3_scan.v"
keep = ["ports", "logic"]
reason = "Revision B reuses the base revision's scan netlist, which must stay equivalent"
