# Tern-CFL

Tern-CFL is the market-data conflation engine of a trading ASIC. It keeps the
latest 512-bit image of each of 1,024 instruments, merges quote updates into
it through a read-modify-write pipeline over eight 256x256 SRAM macros, and
sends an instrument's record to the strategy engine only when the engine has
returned credit, so that a burst of updates to one instrument leaves as one
record. Changed instruments wait in a first-dirtied list kept in two 128x64
two-port macros. The block is implemented flat in ASAP7 at 1.03125 GHz
(969.7 ps), in a base outline and in the shorter Revision B outline.

![Routed base layout after release 1.5: slot macros in two rows, next-pointer macros east of centre, clock trunk from the south gap](doc/layout.png)

Revision B's layout is `runs/b12_revb.png`.

## Status

Main holds release 1.5 with one RTL change: the register port performs no
access while `rst_reg_n` holds its `clk` side in reset (review finding
I30), and each domain's test-mode reset select is a kept cell, so that the
port reset's loads have no path from the pin in functional mode. Both
revisions were laid out again from the RTL and signed off. `doc/release_1_5.rst` gives the release, and the
earlier releases' notes hold the history. The own check `index_range` runs
the RTL at `SLOTS` = 768, at which the index-error path exists, since the
testbench keeps 1,024.

The figures below come from the whole sign-off runs S19 (base) and B13
(Revision B), started on the tree of commit `559843f`, with their own
checks on the testbench of `baa3b54` (`runs/s19_b13_index_range.rst`).
Their layouts were
built again from the RTL of S18 and B12. The sign-off figures, the own
checks, the hold-cell count and the capture registers' arrival, each
measured again, equal those runs' (`runs/s17_s18_b12_register_port.rst`).

Closed:

- both revisions signed off: SIGNOFF PASS in S19 and B13 (and S18 and
  B12 before them), every own check passing, with the locked limits;
- the index-error path at `SLOTS` = 768: the own check
  `index_range` drives random values on the idle update port and traffic
  with a quarter of its indices at or above 768, and checks every record,
  the counters at idle, and `UPD_ACCEPTED` and `INDEX_ERRORS` at the access
  edge of 86 reads during traffic. Its pytest cases fail it with four
  edited copies of the update buffer, one of them a fault that counts an
  index error on idle edges and passed every earlier test;
- the RTL mend: the bench's `rst_reg_n` run holds three new cases (a
  clearing write then a credit error, acknowledged counter writes with
  traffic on every edge, and writes cut off 1 to 9 `clk_reg` cycles after
  the request), which failed on the 1.5 RTL and pass now; bench 16 of 16,
  coverage 100% lines and branches, mutants 29 of 30 and 20 of 20;
- insertion of `clk` at SS 300.8 ps (base) and 305.9 ps (Revision B),
  under the limit of 320 ps;
- port skew, the worst of every corner and mode that sign-off reports,
  12.2 ps (base) and 12.3 ps (Revision B), limit 15 ps;
- clock slew at TT 29.2 ps (base) and 31.7 ps (Revision B), limit 60 ps
  (50.7 ps in Revision B at 1.5);
- the skid buffer's capture registers +0.20 ps (base) and +0.81 ps
  (Revision B) from the tree's mean at FF, inside −1.3 to +1.7 and −2.5
  to +2.0 ps;
- hold cells 756 (base) and 751 (Revision B), none on the merge stages;
  6 ps of hold left at every endpoint;
- all 871 spare cells free, every logic cell within 25 um of a spare of
  each kind;
- the ECO change lists written again from both layouts (both empty), and
  the hand-off views made again;
- planted faults 20 of 20 (base, S19) and 18 of 18 (Revision B, B13);
- both layouts built again from a clean clone of `b570ea7`, equal byte for
  byte to the signed-off ones, hand-off views included.

Open:

- port skew keeps 2.8 and 2.7 ps of its 15 ps target, and the steps that
  brought it there pick their cells by the placement's estimate of arrival,
  which the routed layout does not always follow;
- setup at SS fell from +75.6 to +40.2 ps in the base (Revision B +72.3):
  the worst path is still a 32-bit counter increment in `cfl_regs`, whose
  registers now take the synchronous reset from one net;
- one mutant survives (`cfl_dirty_list.sv` line 105, the list's
  `head_next` while it holds one entry or none); the bench is no longer
  locked, and its test is left to a change of its own;
- three weaknesses of the bench's new `rst_reg_n` cases, listed in the
  run record (offsets that cannot expose the 1.5 RTL, an access-edge
  model one `clk_reg` cycle early after `rst_reg_n`, shadows marked unsure
  by any cut-off write);
- the `index_range` check reads `UPD_CONFLATED`, `REC_SENT`,
  `CREDIT_ERRORS` and `LIST_DEPTH` at idle only, runs one seed on the RTL
  alone (no netlist at 768 slots, no reset during traffic, no rate
  figure), and catches a late index-error count only where its conflict
  phase makes a dropped update wait behind a busy bank, which depends on
  the present pipeline (`runs/s19_b13_index_range.rst`);
- no release has been cut from this state: the release run, its sums and
  a rebuild script entry are not made;
- the spare-cell ECO stage stays in the flow library with its checks and
  tests, but has not run on a layout after 1.4.1 (review finding I29);
- the trace scripts (`scripts/slice_nets.tcl`,
  `scripts/capture_paths.tcl`) read the flow's own SPEF, not the sign-off
  command's parasitics of each corner;
- the 6 ps hold allowance is not a bound on what the chip's flat timing
  loses, and the islands number 67 against about 40 in the plan; timing,
  power and IR figures that touch the SRAM macros rest on their
  typical-only views.

Scripts and patches that the current layouts no longer use stay in the
tree, outside the build and CI: the `credit_err` metal-only ECO of releases
1.4 and 1.4.1 and its planted faults `tests/faults/p13_*` run at commit
`4885f15` (release 1.4.1, `scripts/rebuild_release.sh 1.4.1`), and
`eco/credit_err.patch` is the RTL change that commit `98efcd3` applied.

`make -n` is no dry run for a target whose recipe calls `$(MAKE)`
(`signoff`, `signoff-all`, `release`, `own-checks`, `ci`, Revision B's
floorplan check among them): make runs those lines even under `-n`, so such
a call builds and signs off for real and overwrites the reports.

## Targets

From runs S19 and B13 with their own checks, unless a row names another
run. S18 and B12 gave the same figures.

| target | specification | base (S19) | Revision B (B13) |
|---|---|---|---|
| main clock, setup (`func`) | 969.7 ps, 30 ps uncertainty, 5% OCV | +40.2 ps at SS, +172.3 at TT, +222.0 at FF | +72.3 ps at SS, +192.9 at TT, +240.9 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +8.0 ps worst (FF), +25.8 at SS | +7.3 ps worst (FF, `shift`), +24.2 at SS |
| hold left for the chip (own check) | 6 ps at every endpoint, SS and FF, both modes | met, 0 of 19,736 endpoints under 6 ps | met, 0 of 19,736 |
| hold cells (`make hold-buffers`) | at most 1,500, flow and ECO stage | 756 (the ECO stage adds none) | 751 |
| hold cells on the merge stages | at most 200 | 0 (11 in 1.3) | 0 (1 in 1.3) |
| insertion delay of `clk` (own check) | every sink at SS: 350 ps (specification), 320 ps (release 1.5) | 300.8 ps (315.5 at 1.5) | 305.9 ps (297.3 at 1.5) |
| port skew (goal `port_skew_ns`, sign-off `clocks`) | 15 ps (release 1.5), the worst of every corner and mode | 12.2 ps, `func` and `shift` at SS, `u_input.g_entry[0].data[22]` (13.1 at 1.5) | 12.3 ps, `func` and `shift` at SS, `u_input.g_entry[0].data[126]` (13.6 at 1.5) |
| gate copies of a slice (own check `slices`) | every copy of a slice on one clock net | 32 slices, 208 copies, each on one net | the same |
| skid buffer's capture registers against the tree's mean at FF (`scripts/capture_paths.tcl`) | −1.3 to +1.7 ps; Revision B −2.5 to +2.0 ps | +0.20 ps | +0.81 ps |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 69.8 to 120.8 ps | 75.9 to 117.7 ps |
| clock slew at the registers | 60 ps | 29.2 ps at TT | 31.7 ps at TT |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | `func` and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +775.4 ps | the same; shift setup +765.0 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass | sdc and slack pass |
| SLVT share (own check) | 28% of cells or less | 1.84% of 28,749 cells | 0.67% of 29,444 cells |
| outline (goal `die_area_um2`) | about 1.3:1, long side vertical; Revision B a strip off the north edge | die 227.016 x 292.68 um (66,443 um2) | die 227.016 x 268.38 um (60,927 um2) |
| utilization (own check) | 44%; Revision B 48% | 43.42% | 47.42% |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.77% (19.4 mV) | 2.75% (19.3 mV) |
| spare cells (own check) | the 1.3 islands, every spare free, every logic cell within 25 um of a spare of each kind | 871 spares in 67 islands, all free; farthest logic cell 24.30 um | the same; 23.79 um |
| full scan (own check) | eight chains, clock gating | 1,041 or 1,042 flops a chain, `CREDIT_ERR` among them; shift simulation and chain order pass | the base's chains; the same |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle | the same bench |
| record rate with the list standing (plan) | 0.70 record per cycle or more | 0.734 (backlog run) | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst | the same bench |
| coverage and mutants | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% (29 of 30) / 100% | the same |
| equivalence | the RTL | `equiv` and `rtl` pass | the same |
| planted faults (sign-off `faults`) | each review finding that a change can bring back | 20 of 20 (19 of 20 in S17, the miss of its set-up mended) | 18 of 18 |
| power at the workload | (estimate) | 138.8 mW at TT | 138.7 mW at TT |
| hand-off views (own check, sign-off `rebuilt`) | LEF, Liberty, netlist, SPEF, SDC, GDS, spare map | view check and rebuilt pass | the same |

The statement of work estimated about 48,000 placed cells. At full size the
design places to about 30,000 with scan, the clock tree, the hold cells and
the spares, and the limits were corrected to that size. Timing, power and
IR figures of paths and supplies that touch the SRAM macros rest on their
typical-only views and the specification's macro power, so they are
estimates.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: Python tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and Revision B's placement with its floorplan check |
| `make signoff` | every stage from the RTL to the ECO stage and the GDS, the hand-off views, the whole sign-off run and the project's own checks |
| `make REVISION=revb BUILD_DIR=build/tern_cfl_revb signoff` | the same for Revision B, from the base revision's scan netlist |
| `make signoff-all` | both sign-offs, one after the other |
| `make release` | both revisions from the RTL to GDS, each signed off with the release bars and its own checks, and the sums of the layouts in `build/release.sha256` |
| `make own-checks` | scan shift through every chain, runs from X after reset, the RTL at 768 slots with indices out of range, SLVT share, clock insertion and macro lead, slices, utilization and floorplan, hand-off views, spare islands, chain order, and 6 ps of hold at every endpoint |
| `make handoff` | copies the abstract, the timing models, the constraints and the spare map into `handoff/tern_cfl` (or `handoff/tern_cfl_revb`) |
| `make hold-buffers` | the hold cells of the signed-off layout, counted by the paths that they serve |
| `make eco-changes` | a revision's timing ECO change list, from the sign-off command's timing of its final-stage layout |
| `make bench` | the testbench runs on the RTL |
| `make picture STAGE=7_eco` | the layout picture in `build/tern_cfl/reports/` |
| `scripts/rebuild_release.sh 1.1` to `1.5` | an earlier release's layouts, built at its release commit in a worktree under `build/` and compared with the sums of its release run |

`make ci` printed `ci: 7 passed, 0 failed` from a clean clone with an
empty HOME (`.ci/run`) on commit `44ca78e` (and on the tree of `117aff9`),
with 263 Python tests, in 4 minutes. A layout takes 3 to 5 minutes from the RTL to the ECO stage at 8
threads, and a whole sign-off 12 to 30 minutes, most of it in the planted
faults (runs S17 to S19, B12 and B13).
The flow gives the same files every time at 8 threads (`THREADS`). A stage
is redone when the content of its inputs changes. `build/` holds everything
that is built and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/integration.rst` | both outlines, pins, clocks, hold margin, power feed, scan, spare cells and views for chip integration |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/release_1_5.rst` | release 1.5; `doc/release*.rst` hold releases 1.0 to 1.4.1 |
| `handoff/` | each revision's LEF abstract, timing models, constraints and spare map, generated by `make views` |
| `eco/` | each revision's timing ECO change list, generated from sign-off of its final layout and naming its sums; `credit_err.patch`, the change that 1.5 applied to the RTL |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits and the planted faults |
| `tools/README.rst` | the tools and which step each runs |
