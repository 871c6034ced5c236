# The feed points of the grid are generated from the final DEF, see
# flow/lib/power_sources.py.
include = ["signoff/tern_cfl.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_power.toml", "signoff/tern_cfl_faults.toml"]
design = "design.json"

# The layout is the ECO stage's output. Sign-off of the layout ahead of the
# stage, which the stage's change list comes from, takes -D layout=6_final.
[vars]
layout = "7_eco"

[files]
synth = "build/tern_cfl/1_synth.v"
def = "build/tern_cfl/$layout.def"
gds = "build/tern_cfl/$layout.gds"

# committed hand-off views, see make handoff
[[rebuilt]]
committed = "handoff/tern_cfl/*.lef"
built = "build/tern_cfl/views/*.lef"

[[rebuilt]]
committed = "handoff/tern_cfl/*.lib"
built = "build/tern_cfl/views/*.lib"

[[rebuilt]]
committed = "handoff/tern_cfl/*.sdc"
built = "build/tern_cfl/views/*.sdc"

[[rebuilt]]
committed = "handoff/tern_cfl/*.spares.tsv"
built = "build/tern_cfl/views/*.spares.tsv"
