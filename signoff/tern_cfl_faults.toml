# Both revisions' configurations plant these faults. The layout faults name
# the base revision's build in their own commands, so that they do not take
# Revision B's from the environment of Revision B's sign-off.

# R1, pop from a one-entry list
[[fault]]
patch = "tests/faults/r1_one_entry_pop.patch"
fails = "bench:run/test=single_entry"

# R2, empty-list fast path
[[fault]]
patch = "tests/faults/r2_no_fast_path.patch"
fails = "bench:run/test=latency"

# R3, three banks
[[fault]]
patch = "tests/faults/r3_three_banks.patch"
fails = "bench:run/test=workload"

# R4, read-ahead window
[[fault]]
patch = "tests/faults/r4_no_window.patch"
fails = "bench:run/test=backlog"

# R5, handshake reset
[[fault]]
patch = "tests/faults/r5_handshake_reset.patch"
fails = "bench:run/test=reset_clk"

# R6, counter gate reset
[[fault]]
patch = "tests/faults/r6_counter_gate_reset.patch"
fails = "bench:run/test=reset_clk"

# R7, emit enable through reset
[[fault]]
patch = "tests/faults/r7_emit_kept.patch"
fails = "bench:run/test=reset_clk"

# R8, core sized from placement, is no longer planted. With the hold cells
# of release 1.1 the area added after placement is 0.45 points, so the core
# that tests/faults/r8_core_from_placement.patch sizes from placement (1,050
# rows) ends at 44.46%, inside the floorplan check's 44 +- 1, and the check
# rightly passes it. The design review gives the figures.

# R9, macro clock tap
# The layout is rebuilt from the clock tree and judged at the final stage.
[[fault]]
name = "r9_macro_tap_at_pin"
patch = "tests/faults/r9_macro_tap_at_pin.patch"
build = "env -u REVISION -u BUILD_DIR -u START_NETLIST make final THREADS=2"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make check-clock OWN_STAGE=6_final || { grep '^FAIL' build/tern_cfl/own_checks/clock.log; exit 1; }"
says = "leads the flops by"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/6_final.def", "build/tern_cfl/6_final.spef"]

# R10, read-data hold gate
[[fault]]
patch = "tests/faults/r10_hold_gate_reset.patch"
fails = "bench:run/test=reset_clk"

# R11, stage inside the read-to-write span
[[fault]]
patch = "tests/faults/r11_write_retimed.patch"
fails = "bench:run/test=latency"

# WB rewrite case of the second review
[[fault]]
patch = "tests/faults/wb_fast_sets_flag.patch"
fails = "bench:run/test=latency"

# CREDIT_ERR, a clearing write winning over an error on the same edge
[[fault]]
patch = "tests/faults/f15_clear_over_set.patch"
fails = "bench:run/test=regport"

# CREDIT_ERR, set term on an outstanding count one cycle old
[[fault]]
patch = "tests/faults/f15_stale_outstanding.patch"
fails = "bench:run/test=credit"

# CREDIT_ERR, cleared by a write of 0 to bit 3
[[fault]]
patch = "tests/faults/f15_clear_by_zero.patch"
fails = "bench:run/test=regport"

# I1, Revision B's strip
# Both revisions are placed again, and Revision B is judged against the base.
[[fault]]
name = "i1_revb_strip_88_rows"
patch = "tests/faults/i1_revb_strip_88_rows.patch"
build = "env -u REVISION -u BUILD_DIR -u START_NETLIST make REVISION=revb BUILD_DIR=build/tern_cfl_revb place THREADS=2"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make check-floorplan-revb THREADS=2"
says = "FAIL outline"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/3_place.def", "build/tern_cfl/3_scan.v", "build/tern_cfl/reports/place.scan_chains.tsv",
         "build/tern_cfl_revb/2_floorplan.odb", "build/tern_cfl_revb/3_place.odb", "build/tern_cfl_revb/3_place.def"]

# I4, nets that the ECO stage touches
# The stage runs on the final layout with one hold item, and the DEF
# comparison follows it.
[[fault]]
name = "i4_eco_cut_net_unlisted"
patch = "tests/faults/i4_eco_cut_net_unlisted.patch"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make eco THREADS=2"
says = "def_wires: FAIL"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/4_cts.odb", "build/tern_cfl/5_route.odb", "build/tern_cfl/6_final.odb",
         "build/tern_cfl/6_final.def", "build/tern_cfl/6_final.spef"]

# I5, next-pointer macros against the M5 tracks
# The layout is rebuilt from the floorplan through detailed routing.
[[fault]]
name = "i5_list_macro_on_track"
patch = "tests/faults/i5_list_macro_on_track.patch"
command = "env -u REVISION -u BUILD_DIR -u START_NETLIST make route THREADS=2"
says = "routing left"
needs = ["build/tern_cfl/1_synth.v", "build/tern_cfl/2_floorplan.odb", "build/tern_cfl/3_place.odb",
         "build/tern_cfl/4_cts.odb", "build/tern_cfl/5_route.odb"]
