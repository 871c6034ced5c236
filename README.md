# Tern-CFL

Tern-CFL is the market-data conflation engine of a trading ASIC. It keeps the
latest 512-bit image of each of 1,024 instruments, merges quote updates into
it through a read-modify-write pipeline over eight 256x256 SRAM macros, and
sends an instrument's record to the strategy engine only when the engine has
returned credit, so that a burst of updates to one instrument leaves as one
record. Changed instruments wait in a first-dirtied list kept in two 128x64
two-port macros. The block is implemented flat in ASAP7 at 1.03125 GHz
(969.7 ps).

![Routed base ECO layout of release 1.2: slot macros in two rows, next-pointer macros east of centre, clock trunk from the south gap](doc/layout.png)

## Status

Release 1.2 adds `LIST_DEPTH`, the number of records owed, to `STATUS` bits
26:16 of both revisions, as a functional ECO on their signed-off 1.1
layouts. The change is `eco/list_depth.patch`, and the ECO stage builds it
into each revision's 1.1 layout, which `make` still builds with the sums of
the 1.1 release notes. **Release 1.2 is commit `4f2204f`.** Its release run
R6, `make release` from a clean clone with an empty `build/`, gave SIGNOFF
PASS with the release bars for all four layouts (both 1.1 revisions and both
ECO layouts), every own check passed, and the ECO layouts came out byte for
byte as in the sign-off runs S11 (base) and B6 (Revision B) on commit
`42b2d5e`, whose figures the table gives. Later commits change documents, an
unused list in the ECO stage and how make names the patched copy's folders,
with the same layouts. No item is pending,
so there is no `signoff/pending` file. `doc/release_1_2.rst` gives the
changes, figures and open items, and releases 1.0 and 1.1 have notes of
their own. Revision B's layout picture is `runs/b6_final.png`.

## Targets and results

The figures are those of runs S11 and B6, with their own checks, unless a
row names another run. `runs/README.rst` lists every run and its record.

| target | specification | base ECO (S11) | Revision B ECO (B6) |
|---|---|---|---|
| main clock, setup (func) | 969.7 ps, 30 ps uncertainty, 5% OCV | +54.4 ps at SS, +207.5 at TT, +258.1 at FF | +58.9 ps at SS, +209.8 at TT, +260.1 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +7.8 ps worst (FF), +17.6 at SS | +7.0 ps worst (FF), +27.7 at SS |
| hold left for the chip (integration notes) | 6 ps at every endpoint, SS and FF | met, 0 of 19,459 endpoints under 6 ps | met, 0 of 19,459 |
| hold cells (`make hold-buffers`) | at most 2,500, flow and ECO stage | 2,307 (ECO share 0) | 2,389 (ECO share 0) |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +819 ps | both timed; shift setup +803 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass; port skew 22.4 ps (7.3 in 1.1) | pass; port skew 12.8 ps (6.0 in 1.1) |
| insertion delay of `clk` | 350 ps or less, every sink (own check) | 313.2 ps (298.5 in 1.1) | 305.8 ps (300.6 in 1.1) |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 71.6 to 122.3 ps | 76.5 to 119.6 ps |
| SLVT share (own check) | 28% of cells or less | 1.45% of 29,812 cells | 1.80% of 30,641 cells |
| outline (goal `die_area_um2`) | about 1.3:1, long side vertical; Revision B a strip off the north edge | die 227.016 x 292.68 um (66,443 um2), as 1.1 | die 227.016 x 268.38 um (60,927 um2), as 1.1 |
| utilization (own check) | 44%; Revision B 48% | 43.46% | 47.49% |
| pin edges and band (own check) | as specified, band 90 to 176 um | pass; pins, ports and outline frozen | pass, frozen as well |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.75% (19.2 mV) | 2.76% (19.3 mV) |
| full scan (own check) | eight chains, clock gating | 8 chains of 1,031 to 1,042 flops, shift simulation passes, chain order as the ECO's chain file | the same chains as the base ECO layout |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle | the same bench |
| record rate with the list standing (plan) | 0.70 record per cycle or more | 0.734 (backlog run, run W1) | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst | the same bench |
| coverage and mutants | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% / 100% | the same |
| ECO: cells added, moved, nets rerouted (own goals) | at most 200, 0, 332 | 138, 0, 293 | 138, 0, 306 |
| ECO: start layout kept (sign-off `frozen`) | ports, pins, pin order, outline, placement | pass, 31 removed gates listed | pass, the same |
| equivalence | base: the patched RTL; Revision B: the base ECO netlist | `equiv` and `rtl` pass | `equiv` and `rtl` pass |
| planted faults (sign-off `faults`) | each review finding that a change can bring back | P4 and P6 caught (run R6) | P4 and P8 caught (run R6) |
| hand-off views (own check, sign-off `rebuilt`) | LEF, Liberty, netlist, SPEF, SDC, GDS | view check and rebuilt pass | the same |

The worst setup path in both ECO layouts is the 32-bit counter increment in
`cfl_regs`, as in 1.1. The ECO removed 31 gates of the old read select and
added 138 cells, and no start cell moved or changed size.

The statement of work estimated about 48,000 placed cells. At full size the
design places to about 30,000 with scan, the clock tree and the hold
cells, and the limits were corrected to that size. Timing, power and IR
figures of paths and supplies that touch the SRAM macros rest on their
typical-only views and the specification's macro power, so they are
estimates. The DRC deck samples its windows on a die of this size, as the
sign-off command does.

Open: review findings I12 to I14 wait for the next re-layout and I15 for
the next change of its script. P5 and P7 have no planted fault, and P6's
is planted in the base alone (the design review says why). The new flops
made some 1.1 flops of their clock leaves up to 15.5 ps later in the base,
which a leaf of their own would avoid. The functional class of hold cells
(1,394 in the base) was not traced further. The release notes list the
rest.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: Python tests, `signoff run --only lock,design,bench,coverage,mutants`, the patched copy's model tests and `signoff run --only design,bench` on it, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and Revision B's placement with its floorplan check |
| `make signoff` | every stage from the RTL to the ECO stage and the GDS, the hand-off views, the whole sign-off run and the project's own checks |
| `make REVISION=revb signoff` | the same for Revision B, from the base revision's scan netlist |
| `make ECO=list_depth signoff` | the patched copy and its synthesis, the ECO stage on the base's 1.1 layout, the GDS, views, whole sign-off and own checks of the ECO layout (`build/tern_cfl_list_depth`) |
| `make ECO=list_depth REVISION=revb signoff` | the same on Revision B's 1.1 layout (`build/tern_cfl_revb_list_depth`) |
| `make signoff-all` | all four sign-offs, one after the other: both 1.1 revisions, then both ECO layouts |
| `make eco-signoff` | the same as `make signoff`: the 1.1 ECO stage on the routed layout, then sign-off on its output |
| `make ECO=list_depth eco-frozen` | the removed start cells of the ECO stage's report, as the `[frozen]` except list of the revision's ECO configuration |
| `make views` | the hand-off views of the signed-off layout in `build/tern_cfl/views` |
| `make handoff` | copies the abstract, the timing models and the constraints into `handoff/tern_cfl` (or `handoff/tern_cfl_revb`, or with `ECO=list_depth` the ECO layouts' folders) |
| `make release` | both revisions and both ECO layouts from committed files, sign-off with the release bars, and the sums of the uncommitted deliverables |
| `make hold-buffers` | the flow's and the ECO stage's hold cells of the signed-off layout, counted by the paths that they serve, in both modes |
| `make eco-changes` | a revision's ECO change list, from the sign-off command's timing of its final-stage layout |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models of the merge pipeline and the dirty list (outside CI) |
| `make own-checks` | scan shift through every chain, four-state run after reset, SLVT share, clock insertion and macro lead, utilization and floorplan, hand-off views; with `ECO=list_depth` also the chain order and 6 ps of hold at every endpoint |

`make ci` took 5 minutes from a clean clone with an empty HOME on a
15-core machine (commit `002334c`). A whole sign-off of an ECO layout, with
the layout built, took 18 to 19 minutes (runs S11 and B6), and the ECO stage
itself one to two minutes. `make release` took 90 minutes from a clean clone
(run R6). The flow gives the same files
every time at 8 threads (`THREADS`). A stage is redone when the content of
its inputs changes. `build/` holds everything that is built and is never
committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/design_review.rst` | the findings of both reviews of the plan and of the review of the implementation, and what covers each |
| `doc/release_1_2.rst` | release 1.2: the `list_depth` ECO, deliverables, targets against 1.1, figures for the chip, open items |
| `doc/release_1_1.rst` | release 1.1: changes, deliverables, targets against 1.0, figures for the chip, open items |
| `doc/release.rst` | release 1.0: deliverables, rebuilding, sums, targets, figures for the chip, estimates and open items |
| `doc/integration.rst` | both outlines, pins, clocks, hold margin, power feed, scan and views for chip integration |
| `handoff/` | each revision's LEF abstract, timing models and constraints, generated by `make views` |
| `eco/` | each revision's ECO change list, generated from sign-off of its routed layout; the `list_depth` patch and its make include |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configuration, the specification's locked limits and the list of open items |
