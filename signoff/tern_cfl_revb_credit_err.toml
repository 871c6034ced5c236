# Release 1.4.1: the Revision B layout of release 1.3 with the metal-only ECO
# credit_err. The design is the patched copy of the sources that make writes
# under build/, and the layout is the spare-cell ECO stage's output.
include = ["signoff/tern_cfl_revb.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_credit_err_common.toml",
  "signoff/tern_cfl_revb_credit_err_except.toml",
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
# Wire is added and trimmed on M2 to M4 alone, with vias V1 to V3, so every
# layer from V4 up and M1 are held. The nets listed in the included
# exceptions gain or lose a via on a cell pin, whose M1 enclosure lies
# inside the pin; frozen judges no layer on them, and the own check masks
# holds M1 there, as every other layer, against the 1.3 GDS.
[frozen]
start = "build/tern_cfl_revb/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the 1.3 layout: spare cells take the change, every start cell keeps its master and place, and wire changes on M2 to M4 with vias V1 to V3 alone; the excepted nets gain or lose a VIA12 on a cell pin, whose M1 enclosure lies inside the pin, and the own mask check holds M1 on them"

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

# the exceptions, generated from the stage's connections, see
# make ECO=credit_err REVISION=revb eco-except
[[rebuilt]]
committed = "signoff/tern_cfl_revb_credit_err_except.toml"
built = "build/tern_cfl_revb_credit_err/reports/except.toml"

# planted faults of the ECO plan's review and of the change
# The ECO stage runs again in the copy, from the 1.3 layout that it needs,
# which the copy takes as it stands.

# P13, the flag merged into read_hold[3]'s D after the port reset term. In
# this revision the D pin meets its net through V4 and M5, and the stage
# trims the stub of a pin that leaves a net only on its layers, so it
# refuses this layout on M2 to M4 ("trimming _11642_ took wire off M5, V4",
# run E4); the fault's patch lets its layout change V4 and M5 too, since the
# fault is for equiv.
[[fault]]
name = "p13_flag_after_port_reset"
patch = "tests/faults/p13_flag_after_port_reset_revb.patch"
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

# a touched net with a strap on M5, past the stage's own layer check; the
# net is excepted, and frozen's except lifts every layer of its nets
# (signoff/pending), so the own mask check is planted the same fault below
[[fault]]
name = "f141_strap_on_m5"
patch = "tests/faults/f141_strap_on_m5.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:layer/M5"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

[[fault]]
name = "f141_strap_on_m5_masks"
patch = "tests/faults/f141_strap_on_m5.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
command = "make ECO=credit_err REVISION=revb ECO_START_READY=1 check-masks || { grep '^summary' build/tern_cfl_revb_credit_err/own_checks/masks.log; exit 1; }"
says = "held layers changed: M5"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def", "build/tern_cfl_revb/7_eco.gds",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# an M1 wire on an untouched net
[[fault]]
name = "f141_m1_on_untouched_net"
patch = "tests/faults/f141_m1_on_untouched_net.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:layer/M1"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# an M1 wire on an excepted net, which the own mask check holds
[[fault]]
name = "f141_m1_on_excepted_net"
patch = "tests/faults/f141_m1_on_excepted_net.patch"
build = "make ECO=credit_err REVISION=revb ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
command = "make ECO=credit_err REVISION=revb ECO_START_READY=1 check-masks || { grep '^summary' build/tern_cfl_revb_credit_err/own_checks/masks.log; exit 1; }"
says = "held layers changed: M1"
needs = ["build/tern_cfl_revb/7_eco.odb", "build/tern_cfl_revb/7_eco.spef", "build/tern_cfl_revb/7_eco.def", "build/tern_cfl_revb/7_eco.gds",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

# the patched RTL with the flag's set term judged on OUTSTANDING one cycle
# old, which loses an error on the edge after the last credit comes back
[[fault]]
name = "f141_stale_outstanding"
patch = "tests/faults/f141_stale_outstanding.patch"
build = "make ECO=credit_err eco-source"
fails = "bench"

# the patched RTL with every STATUS write clearing the flag, a write of 0 to
# bit 3 included
[[fault]]
name = "f141_clear_by_zero"
patch = "tests/faults/f141_clear_by_zero.patch"
build = "make ECO=credit_err eco-source"
fails = "bench"
