# Release 1.2: the base layout of release 1.1 with the functional ECO
# list_depth. The design is the patched copy of the sources that make writes
# under build/, and the layout is the ECO stage's output.
include = ["signoff/tern_cfl.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_list_depth_common.toml",
  "signoff/tern_cfl_list_depth_power.toml", "signoff/tern_cfl_list_depth_frozen.toml"]
design = "build/tern_cfl_list_depth/src/design.json"

[files]
synth = "build/tern_cfl_list_depth/synth/1_synth.v"
def = "build/tern_cfl_list_depth/8_eco.def"
gds = "build/tern_cfl_list_depth/8_eco.gds"

[frozen]
start = "build/tern_cfl/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off 1.1 layout, which keeps every start cell where it is"

# committed hand-off views, see make ECO=list_depth handoff
[[rebuilt]]
committed = "handoff/tern_cfl_list_depth/*.lef"
built = "build/tern_cfl_list_depth/views/*.lef"

[[rebuilt]]
committed = "handoff/tern_cfl_list_depth/*.lib"
built = "build/tern_cfl_list_depth/views/*.lib"

[[rebuilt]]
committed = "handoff/tern_cfl_list_depth/*.sdc"
built = "build/tern_cfl_list_depth/views/*.sdc"

# planted faults of the ECO plan's review
# The stage is run again in the copy from the start layout that it needs,
# which the copy takes as it stands.

# P4, a removed gate left out of the frozen table
[[fault]]
patch = "tests/faults/p4_removed_gate_unlisted.patch"
fails = "frozen:placement"

# P6, the new flops on a far clock leaf
[[fault]]
name = "p6_far_clock_leaf"
patch = "tests/faults/p6_far_clock_leaf.patch"
build = "make ECO=list_depth ECO_START_READY=1 THREADS=4 eco-logic"
command = "make ECO=list_depth check-clock || { grep '^FAIL' build/tern_cfl_list_depth/own_checks/clock.log; exit 1; }"
says = "insertion delay"
needs = ["build/tern_cfl/7_eco.odb", "build/tern_cfl/7_eco.spef", "build/tern_cfl/7_eco.v",
         "build/tern_cfl_list_depth/synth/1_synth.v", "build/tern_cfl_list_depth/8_eco.def",
         "build/tern_cfl_list_depth/8_eco.spef"]

# P7, neighbours of the new cells routed again, has no planted fault: the
# sign-off command takes no fault on a goal. tests/faults/p7_neighbours_rerouted.patch
# was run by hand against the goal on nets rerouted (run T2).
