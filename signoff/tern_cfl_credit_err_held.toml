# Release 1.4.1: the held layers of the base credit_err ECO layout, with no
# exception. The main configuration, signoff/tern_cfl_credit_err.toml, holds M1
# and every layer from V4 up with an except for the 22 nets that gain or
# lose a via on a cell pin, and frozen's except lifts every layer of a net
# that it names (signoff/pending). This one holds V4 to V8 and M5 to M9 of
# every net, the excepted ones among them, and is run with
# --only frozen,faults (make ECO=credit_err signoff-held).
include = ["signoff/tern_cfl.limits.toml", "signoff/tern_cfl_common.toml", "signoff/tern_cfl_credit_err_common.toml"]
design = "build/tern_cfl_credit_err/src/design.json"

[files]
synth = "build/tern_cfl_credit_err/synth/1_synth.v"
def = "build/tern_cfl_credit_err/8_eco.def"
gds = "build/tern_cfl_credit_err/8_eco.gds"

# M1 is left to the main configuration, whose except takes the VIA12
# landings on cell pins; no layer from V4 up changes on any net.
[frozen]
start = "build/tern_cfl/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the 1.3 layout whose wire changes on M2 to M4 with vias V1 to V3 alone, so every layer from V4 up is held on every net with no exception"

# the strap faults of the main configuration, on credit_err_next, a net that
# the main configuration's except names
[[fault]]
name = "f14_net_on_held_layer"
patch = "tests/faults/f14_net_on_held_layer.patch"
build = "make ECO=credit_err ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:layer/M8"
needs = ["build/tern_cfl/7_eco.odb", "build/tern_cfl/7_eco.spef", "build/tern_cfl/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]

[[fault]]
name = "f141_strap_on_m5"
patch = "tests/faults/f141_strap_on_m5.patch"
build = "make ECO=credit_err ECO_START_READY=1 THREADS=4 eco-source eco-spares gds"
fails = "frozen:layer/M5"
needs = ["build/tern_cfl/7_eco.odb", "build/tern_cfl/7_eco.spef", "build/tern_cfl/7_eco.def",
         "build/tern_cfl_credit_err/synth/1_synth.v"]
