# Release 1.4: the Revision B layout of release 1.3 with the metal-only ECO
# credit_err. The design is the patched copy of the sources that make writes
# under build/, and the layout is the spare-cell ECO stage's output.
include = ["signoff/tern_cfl_revb.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_credit_err_common.toml",
  "signoff/tern_cfl_revb_credit_err_power.toml"]
design = "build/tern_cfl_credit_err/src/design.json"

# Both ECO layouts are proved against the one resynthesized netlist of the
# patched copy.
[files]
synth = "build/tern_cfl_credit_err/synth/1_synth.v"
def = "build/tern_cfl_revb_credit_err/8_eco.def"
gds = "build/tern_cfl_revb_credit_err/8_eco.gds"

# The start is the 1.3 database as its DEF: the sign-off command's OpenROAD
# reads no database of the flow's newer schema.
# M1 carries no signal route, and V7 to M9 carry power only. M2 to M7 and
# the vias between them change where the touched nets are routed again.
[frozen]
start = "build/tern_cfl_revb/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the 1.3 layout: spare cells take the change, every start cell keeps its master and place, and only metal and via layers change"

# committed hand-off views, see make ECO=credit_err REVISION=revb handoff
[[rebuilt]]
committed = "handoff/tern_cfl_revb_credit_err/*.lef"
built = "build/tern_cfl_revb_credit_err/views/*.lef"

[[rebuilt]]
committed = "handoff/tern_cfl_revb_credit_err/*.lib"
built = "build/tern_cfl_revb_credit_err/views/*.lib"

[[rebuilt]]
committed = "handoff/tern_cfl_revb_credit_err/*.sdc"
built = "build/tern_cfl_revb_credit_err/views/*.sdc"

[[rebuilt]]
committed = "handoff/tern_cfl_revb_credit_err/*.spares.tsv"
built = "build/tern_cfl_revb_credit_err/views/*.spares.tsv"

# the masks that change from 1.3, see make ECO=credit_err mask-diff
[[rebuilt]]
committed = "handoff/tern_cfl_revb_credit_err/masks.tsv"
built = "build/tern_cfl_revb_credit_err/reports/masks.tsv"

# planted faults of the ECO plan's review and of the change
# The ECO stage runs again in the copy, from the 1.3 layout that it needs,
# which the copy takes as it stands.

# P13, the flag merged into read_hold[3]'s D after the port reset term
[[fault]]
name = "p13_flag_after_port_reset"
patch = "tests/faults/p13_flag_after_port_reset.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares"
fails = "equiv"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# a spare resized: the next-state OAI22x1 swapped for an OAI22xp5
[[fault]]
name = "f14_resized_spare"
patch = "tests/faults/f14_resized_spare.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:base_layers"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# a touched net with a strap on M8, a held layer
[[fault]]
name = "f14_net_on_held_layer"
patch = "tests/faults/f14_net_on_held_layer.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:layer/M8"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# the patched RTL with a clearing write winning over a credit error on one
# edge, which loses the error; the design and bench are the base's
[[fault]]
name = "f14_clear_over_set"
patch = "tests/faults/f14_clear_over_set.patch"
build = "make ECO=credit_err eco-source"
fails = "bench"
