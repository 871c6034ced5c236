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

# planted faults of the ECO plan's review
# The stage is run again in the copy from the start layouts that it needs,
# which the copy takes as they stand.

# P4, a removed gate left out of the frozen table
[[fault]]
patch = "tests/faults/p4_removed_gate_unlisted.patch"
fails = "frozen:placement"

# P6's fault is planted in the base alone. In Revision B the ungated clk
# flop farthest from the counter is 131 um away, and the new flops on its
# leaf reach 339.6 ps of insertion, under the 350 ps that the clock check
# holds.

# P8, Revision B stitched at another link than the base
[[fault]]
name = "p8_revb_other_link"
patch = "tests/faults/p8_revb_other_link.patch"
build = "make ECO=list_depth REVISION=revb ECO_START_READY=1 THREADS=4 eco-logic build/tern_cfl_revb_list_depth/8_eco.v"
command = "make ECO=list_depth REVISION=revb check-chains || { grep '^scan_order' build/tern_cfl_revb_list_depth/own_checks/chains.log; exit 1; }"
says = "differ from"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.v",
         "build/tern_cfl_list_depth/synth/1_synth.v", "build/tern_cfl_list_depth/8_eco.v",
         "build/tern_cfl_revb_list_depth/8_eco.v"]
