# Release 1.2: the Revision B layout of release 1.1 with the functional ECO
# list_depth, built by the same stage and settings as the base. Its netlist
# is held equal to the base ECO layout's.
include = ["signoff/tern_cfl_revb.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_list_depth_common.toml",
  "signoff/tern_cfl_revb_list_depth_power.toml", "signoff/tern_cfl_revb_list_depth_frozen.toml"]
design = "build/tern_cfl_list_depth/src/design.json"

[files]
synth = "build/tern_cfl_list_depth/8_eco.v"
def = "build/tern_cfl_revb_list_depth/8_eco.def"
gds = "build/tern_cfl_revb_list_depth/8_eco.gds"

[frozen]
start = "build/tern_cfl_revb/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off 1.1 layout, which keeps every start cell where it is"

# committed hand-off views, see make ECO=list_depth REVISION=revb handoff
[[rebuilt]]
committed = "handoff/tern_cfl_revb_list_depth/*.lef"
built = "build/tern_cfl_revb_list_depth/views/*.lef"

[[rebuilt]]
committed = "handoff/tern_cfl_revb_list_depth/*.lib"
built = "build/tern_cfl_revb_list_depth/views/*.lib"

[[rebuilt]]
committed = "handoff/tern_cfl_revb_list_depth/*.sdc"
built = "build/tern_cfl_revb_list_depth/views/*.sdc"
