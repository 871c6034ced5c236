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

# faults of the base layout alone
# Spare check: islands on a lattice spaced for 30 um. The placement is made
# again and the spare check run on it.
[[fault]]
name = "s1_spare_lattice_30um"
patch = "tests/faults/s1_spare_lattice_30um.patch"
build = "env -u REVISION -u BUILD_DIR -u START_NETLIST make place THREADS=2"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make check-spares OWN_STAGE=3_place || { grep -m 3 '^FAIL reach' build/tern_cfl/own_checks/spares.log; exit 1; }"
says = "FAIL reach"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/3_place.def"]

# P20, one merge copy moved to another slice's net after the tree is built
# The clock tree is built again and the slice check run on it. Without the
# fault the check reads the clock tree stage's DEF of the build, so that
# file is among the needs (run S16 found it left out of the copy).
[[fault]]
name = "c5_merge_copy_moved"
patch = "tests/faults/c5_merge_copy_moved.patch"
build = "env -u REVISION -u BUILD_DIR -u START_NETLIST make cts THREADS=2"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make check-slices OWN_STAGE=4_cts || { grep -m 1 '^FAIL' build/tern_cfl/own_checks/slices.log; exit 1; }"
says = "copies on 2 nets"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/3_place.def", "build/tern_cfl/4_cts.def", "build/tern_cfl/reports/place.gate_copies.tsv"]

# P12, hold repairs aimed at sign-off's 0 ps with the smallest delay cell
# The layout is rebuilt from the clock tree, timed by the sign-off command at
# the final stage as for the ECO change list, and held to 6 ps.
[[fault]]
name = "p12_hold_repair_at_zero"
patch = "tests/faults/p12_hold_repair_at_zero.patch"
build = "env -u REVISION -u BUILD_DIR -u START_NETLIST make final THREADS=2"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make eco-changes ECO_SIGNOFF_OUT=build/signoff_hold_margin > /dev/null && env -u REVISION -u BUILD_DIR -u START_NETLIST make check-hold-margin SIGNOFF_OUT=build/signoff_hold_margin || { echo 'hold margin check failed:'; grep '^summary' build/tern_cfl/own_checks/hold_margin.log; exit 1; }"
says = "hold margin check failed"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/4_cts.odb", "build/tern_cfl/5_route.odb", "build/tern_cfl/6_final.odb",
         "build/tern_cfl/6_final.def", "build/tern_cfl/6_final.spef"]
