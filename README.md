# Tern-CFL

Tern-CFL is the market-data conflation engine of a trading ASIC. It keeps the
latest 512-bit image of each of 1,024 instruments, merges quote updates into
it through a read-modify-write pipeline over eight 256x256 SRAM macros, and
sends an instrument's record to the strategy engine only when the engine has
returned credit, so that a burst of updates to one instrument leaves as one
record. Changed instruments wait in a first-dirtied list kept in two 128x64
two-port macros. The block is implemented flat in ASAP7 at 1.03125 GHz
(969.7 ps).

![Routed base layout of release 1.3: slot macros in two rows, next-pointer macros east of centre, clock trunk from the south gap](doc/layout.png)

## Status

Release 1.3 lays both revisions out again from RTL that holds `LIST_DEPTH`
(`STATUS` bits 26:16, the number of records owed), with 67 islands of spare
cells for metal-only fixes, and with a clock tree that copies the pipeline's
clock gates by bit slice, so that the merge stages need almost no hold cells.
**Release 1.3 is commit `48cb186`.** Its release run R8, `make release`
from a clean clone with an empty `build/`, gave SIGNOFF PASS with the
release bars for both revisions (31 and 32 checks passed, faults 16 of 16
and 15 of 15), every own check passed, and both layouts came out byte for
byte as in the sign-off runs S12 and B7.

The figures of the table are those of the sign-off runs S12 (base) and B7
(Revision B) on commit `911565d`, with their own checks. The release run
rebuilt those layouts byte for byte from the release commit. Later commits
change documents only. `doc/release_1_3.rst` gives the changes, figures and
open items, and releases 1.0 to 1.2 have notes of their own. Releases 1.1
and 1.2 are rebuilt at their own commits by `scripts/rebuild_release.sh 1.1`
and `scripts/rebuild_release.sh 1.2`, which compare the layouts with the sums
of their release runs (run R7: all equal). Their sign-off verdicts stand in
runs R4 and R6, because the lock of the sign-off command now holds the 1.3
testbench. Revision B's layout picture is `runs/b7_final.png`, and
`runs/b7_spares.png` shows its spare islands.

## Targets and results

The figures are those of runs S12 and B7, with their own checks, unless a
row names another run. `runs/README.rst` lists every run and its record.

| target | specification | base (S12) | Revision B (B7) |
|---|---|---|---|
| main clock, setup (func) | 969.7 ps, 30 ps uncertainty, 5% OCV | +46.0 ps at SS, +208.9 at TT, +258.6 at FF | +63.6 ps at SS, +209.0 at TT, +257.7 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +8.0 ps worst (FF), +25.7 at SS | +7.8 ps worst (FF), +26.1 at SS |
| hold left for the chip (own check) | 6 ps at every endpoint, SS and FF, both modes | met, 0 of 19,733 endpoints under 6 ps | met, 0 of 19,733 |
| hold cells (`make hold-buffers`) | at most 1,500, flow and ECO stage | 950 (ECO share 0) | 726 (ECO share 0) |
| hold cells on the merge stages | at most 200 | 11 (1,144 in 1.2) | 1 (1,079 in 1.2) |
| spare cells (own check) | islands within 25 um of every logic cell, each kind | 67 islands, 871 cells, farthest 24.06 um | 67 islands, 871 cells, farthest 24.03 um |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +840 ps | both timed; shift setup +832 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass; port skew 35.6 ps (22.4 in 1.2) | pass; port skew 31.7 ps (12.8 in 1.2) |
| insertion delay of `clk` | 350 ps or less, every sink (own check) | 348.3 ps (313.2 in 1.2) | 337.5 ps (305.8 in 1.2) |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 86.4 to 139.2 ps | 80.0 to 125.1 ps |
| SLVT share (own check) | 28% of cells or less | 1.03% of 29,725 cells | 1.53% of 30,233 cells |
| outline (goal `die_area_um2`) | about 1.3:1, long side vertical; Revision B a strip off the north edge | die 227.016 x 292.68 um (66,443 um2), as 1.2 | die 227.016 x 268.38 um (60,927 um2), as 1.2 |
| utilization (own check) | 44%; Revision B 48% | 43.56% | 47.48% |
| pin edges and band (own check) | as specified, band 90 to 176 um | pass | pass |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.76% (19.3 mV) | 2.77% (19.4 mV) |
| full scan (own check) | eight chains, clock gating | 8 chains of 1,041 or 1,042 flops with the spare flops, shift simulation and chain order pass | the base's chains, shift simulation passes |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle | the same bench |
| record rate with the list standing (plan) | 0.70 record per cycle or more | 0.734 (backlog run) | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst | the same bench |
| coverage and mutants | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% / 100% | the same |
| equivalence | the RTL | `equiv` and `rtl` pass; own `make equiv` passes on the placement | `equiv`, `rtl` and `frozen` against the base scan netlist pass |
| planted faults (sign-off `faults`) | each review finding that a change can bring back | 16 of 16, s1 and P12 among them (run R8) | 15 of 15, P9 among them (run B7) |
| hand-off views (own check, sign-off `rebuilt`) | LEF, Liberty, netlist, SPEF, SDC, GDS, spare map | view check and rebuilt pass | the same |

The worst setup path in both layouts is the 32-bit counter increment in
`cfl_regs`, as in 1.1 and 1.2. The clock gate copies cost 8 ps of setup at
SS in the base against 1.2 and raised the largest insertion delay to
1.7 ps under its limit. The port skew did not come back near 1.1's 7.3 and
6.0 ps, as the plan expected, because the record register's gate copies
hang on slice leaves that end about 35 ps after the mean; it stays under
the limit of 48.5 ps.

The statement of work estimated about 48,000 placed cells. At full size the
design places to about 30,000 with scan, the clock tree, the hold cells and
the spares, and the limits were corrected to that size. Timing, power and
IR figures of paths and supplies that touch the SRAM macros rest on their
typical-only views and the specification's macro power, so they are
estimates. The DRC deck samples its windows on a die of this size, as the
sign-off command does.

Open: the testbench's random run can lose a falling clock edge in the
simulator that sign-off uses (run I17), which is listed for the next
functional release since the bench is held. The islands number 67 against
about 40 in the plan, because the pin channels hold repeaters that the
25 um rule covers. The setup repair is not turned off; it adds no hold cell
because hold is repaired first. No item is pending, so there is no
`signoff/pending` file. The release notes list the rest.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: Python tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and Revision B's placement with its floorplan check |
| `make signoff` | every stage from the RTL to the ECO stage and the GDS, the hand-off views, the whole sign-off run and the project's own checks |
| `make REVISION=revb signoff` | the same for Revision B, from the base revision's scan netlist |
| `make signoff-all` | both sign-offs, one after the other |
| `make eco-signoff` | the same as `make signoff`: the ECO stage on the routed layout, then sign-off on its output |
| `make views` | the hand-off views of the signed-off layout in `build/tern_cfl/views` |
| `make handoff` | copies the abstract, the timing models, the constraints and the spare map into `handoff/tern_cfl` (or `handoff/tern_cfl_revb`) |
| `make release` | both revisions from committed files, sign-off with the release bars, and the sums of the uncommitted deliverables |
| `scripts/rebuild_release.sh 1.1` or `1.2` | an earlier release's layouts, built at its release commit in a worktree under `build/` and compared with the sums of its release run |
| `make spare-picture` | the spare islands over the layout's macros and cells, in `reports/spares.png` |
| `make hold-buffers` | the flow's and the ECO stage's hold cells of the signed-off layout, counted by the paths that they serve, in both modes |
| `make eco-changes` | a revision's ECO change list, from the sign-off command's timing of its final-stage layout |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models of the merge pipeline and the dirty list (outside CI) |
| `make own-checks` | scan shift through every chain, four-state run after reset, SLVT share, clock insertion and macro lead, utilization and floorplan, hand-off views, spare islands, chain order, and 6 ps of hold at every endpoint |

`make ci` took 7 minutes from a clean clone with an empty HOME on a
15-core machine and printed `ci: 7 passed, 0 failed` (commit `51afeff`).
A layout takes 3 to 5 minutes from the RTL to the final stage at 8 threads,
and a whole sign-off of it 22 to 29 minutes (runs S12 and B7, which ran
side by side for most of B7). `make release` took 66 minutes from a clean clone (run R8). The flow gives
the same files
every time at 8 threads (`THREADS`). A stage is redone when the content of
its inputs changes. `build/` holds everything that is built and is never
committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/design_review.rst` | the findings of both reviews of the plan and of the review of the implementation, and what covers each |
| `doc/release_1_3.rst` | release 1.3: the re-layout with `LIST_DEPTH` and spare cells, deliverables, targets against 1.2, hold cells by class, figures for the chip, open items |
| `doc/release_1_2.rst` | release 1.2: the `list_depth` ECO, deliverables, targets against 1.1, figures for the chip, open items |
| `doc/release_1_1.rst` | release 1.1: changes, deliverables, targets against 1.0, figures for the chip, open items |
| `doc/release.rst` | release 1.0: deliverables, rebuilding, sums, targets, figures for the chip, estimates and open items |
| `doc/integration.rst` | both outlines, pins, clocks, hold margin, power feed, scan, spare cells and views for chip integration |
| `handoff/` | each revision's LEF abstract, timing models, constraints and spare map, generated by `make views` |
| `eco/` | each revision's ECO change list, generated from sign-off of its routed layout |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configuration, the specification's locked limits and the list of open items |
