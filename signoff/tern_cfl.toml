# The feed points of the grid are generated from the final DEF, see
# flow/lib/power_sources.py.
include = ["signoff/tern_cfl.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_power.toml", "signoff/tern_cfl_faults.toml"]

[files]
synth = "build/tern_cfl/1_synth.v"
def = "build/tern_cfl/6_final.def"
gds = "build/tern_cfl/6_final.gds"
