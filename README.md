# Tern-CFL

Tern-CFL is the market-data conflation engine of a trading ASIC. It keeps the
latest 512-bit image of each of 1,024 instruments, merges quote updates into
it through a read-modify-write pipeline over eight 256x256 SRAM macros, and
sends an instrument's record to the strategy engine only when the engine has
returned credit, so that a burst of updates to one instrument leaves as one
record. Changed instruments wait in a first-dirtied list kept in two 128x64
two-port macros. The block is implemented flat in ASAP7 at 1.03125 GHz
(969.7 ps).

![Routed base layout of release 1.3, which release 1.4.1 keeps but for M2 to M4 and their vias: slot macros in two rows, next-pointer macros east of centre, clock trunk from the south gap](doc/layout.png)

## Status

Release 1.4.1 adds the sticky status bit `CREDIT_ERR` (`STATUS` bit 3, write
1 to clear) to both revisions as a metal-only ECO on their 1.3 layouts, the
change of release 1.4 made again on six masks: one spare flop and nine spare
gates of the 1.3 islands take the change, every 1.3 cell keeps its master
and place, every 1.3 wire that the change does not need stays, and only M2,
M3, M4 and V1, V2, V3 change (1.4 changed twelve). The RTL on this line is
1.3's, and the flag comes as `eco/credit_err.patch`, which make applies to a
copy. Release 1.4.1 is commit `4885f15`, made by `make release` in run R11
(`runs/r11_release_1_4_1.rst`, sums in `runs/release_1_4_1.sha256`).

Closed in 1.4.1: the spare-cell ECO stage keeps every wire and routes the
change on M2 to M4, and trims the pins that leave a net back to the branch
point (review findings I24, P16, P19; runs E3 and E4); the own check `masks`
fails on any other layer, and both revisions change six; the 22 nets of each
revision whose vias land on cell pins are under `frozen`'s `except`,
generated from the stage's reports, so `frozen:layer/M1` passes and its 1.4
`tool:` row is gone (I23, P18); the patch's bench sets and clears the flag
in its random runs (I25, run W2); release 1.4 rebuilt at its commit equal to
its sums (run R10); ten faults in each ECO configuration, and a held-layer
configuration per revision that holds V4 to M9 on every net.

Open: `frozen`'s `except` names nets and lifts every held layer of them, and
has no form that names a layer, so an M5 or M8 strap on one of the 22
excepted nets passes the main configuration's `frozen` (review finding
P17). Those two planted faults stay as `tool:` rows in `signoff/pending`,
which is why neither ECO layout gets SIGNOFF PASS with the release bars. The
held-layer configurations (`signoff/*_credit_err_held.toml`, `make
ECO=credit_err signoff-held`, run with `--only frozen,faults` and so
PARTIAL) catch both straps by `frozen:layer/M5` and `frozen:layer/M8`, and
the own check `masks`, which compares every layer of the GDS with 1.3's
whatever the net, catches the M5 strap. In run R11 both ECO layouts end
SIGNOFF FAIL with the release bars on those two rows alone (31 checks
passed in each), and the held-layer runs catch both straps in both
revisions. In Revision B the P13
fault is built with V4 and M5 free, because its layout cannot be made on
M2 to M4 (run E4). Review finding I21 (insertion 1.7 ps under its limit and
port skew 35.6 and 31.7 ps, from the gate copies' slice leaves) waits for
the next re-layout, since a metal-only ECO keeps the tree.
`doc/release_1_4_1.rst` lists the rest, the bench's weaknesses among them.

The figures of the table are those of the sign-off runs S15 (base, commit
`a261a16`) and B9 (Revision B, the same commit), with their own checks;
the release run R11 on commit `4885f15`, whose ECO stage differs only in
the pin trim of run E4 and its tool hook, gave the same ECO layouts and
figures (`runs/r11_release_1_4_1.rst`). Releases 1.1, 1.2 and 1.4 are
rebuilt at their own commits by `scripts/rebuild_release.sh 1.1`, `1.2` or
`1.4` (runs R7 and R10: all equal), and release 1.3 by `make
release-1.3-layouts` on this line, which builds both 1.3 layouts and
compares them with the sums of run R8 (`runs/release_1_3.sha256`). The
verdicts of 1.1 to 1.4 stand in runs R4, R6, R8 and R9. The pictures
`runs/s15_credit_err.png` and `runs/b9_credit_err.png` show the used spares
and the wire that the change added, by layer.

`make -n` is no dry run for a target whose recipe calls `$(MAKE)`
(`signoff`, `release`, `release-1.3-layouts`, `signoff-all`,
`signoff-eco-all`, the ECO build rules and Revision B's chain check among
them): make runs those lines even under `-n`, so such a call builds and
signs off for real and overwrites the reports.

## Targets and results

The figures are those of runs S15 and B9, with their own checks, unless a
row names another run. `runs/README.rst` lists every run and its record.

| target | specification | base (S15) | Revision B (B9) |
|---|---|---|---|
| main clock, setup (func) | 969.7 ps, 30 ps uncertainty, 5% OCV | +46.0 ps at SS, +205.5 at TT, +255.3 at FF | +63.6 ps at SS, +202.0 at TT, +252.0 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +8.0 ps worst (FF), +25.7 at SS | +7.8 ps worst (FF), +26.1 at SS |
| hold left for the chip (own check) | 6 ps at every endpoint, SS and FF, both modes | met, 0 of 19,734 endpoints under 6 ps | met, 0 of 19,734 |
| the flag's D (`CREDIT_ERR`) | setup and hold | +238.6 ps setup at SS from `crd_return`, +30.3 hold at FF | +225.9, +38.6 |
| hold cells (`make hold-buffers`) | at most 1,500, flow and ECO stages | 950 (as 1.3; the spare ECO adds none) | 726 (as 1.3) |
| hold cells on the merge stages | at most 200 | 11 | 1 |
| metal-only ECO (goals, sign-off `frozen`) | no cell added, removed, resized or moved; at most 30 nets routed again; ports, pins, outline, clock tree, base layers, M1 and V4 to M9 kept | 0, 0, 0, 0; 24 nets (23 touched, 1 neighbour); all 18 items pass, M1 with the 22 nets' pin vias excepted; V4 to M9 on every net in the held-layer run | 0, 0, 0, 0; 23 nets; the same |
| masks that change (own check `masks`) | M2 to M4 and V1 to V3 at most | M2, V1, V2, M3, V3, M4; 40 other layers unchanged | the same |
| spare cells (own check) | islands whole, used spares listed | 10 used, 727 free; farthest logic cell 35.59 um from a free spare (24.06 um in 1.3) | the same counts, 35.05 um |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +840 ps (R11) | both timed; shift setup +832 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass; port skew 35.6 ps (as 1.3) | pass; port skew 31.7 ps (as 1.3) |
| insertion delay of `clk` | 350 ps or less, every sink (own check) | 348.3 ps (as 1.3) | 337.5 ps (as 1.3) |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 86.4 to 139.2 ps (R11) | 80.0 to 125.1 ps |
| SLVT share (own check) | 28% of cells or less | 1.03% of 29,725 cells (R11) | 1.53% of 30,233 cells |
| outline (goal `die_area_um2`) | about 1.3:1, long side vertical; Revision B a strip off the north edge | die 227.016 x 292.68 um (66,443 um2), as 1.3 | die 227.016 x 268.38 um (60,927 um2), as 1.3 |
| utilization (own check) | 44%; Revision B 48% | 43.56% (R11) | 47.48% |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.76% (19.3 mV) | 2.77% (19.4 mV) |
| full scan (own check) | eight chains, clock gating | 1.3's chains, 1,041 or 1,042 flops; shift simulation and chain order pass | the base's chains; shift simulation passes, chain order passed when run after B9 (the base ECO netlist was missing in B9) |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle (patched bench) | the same bench |
| record rate with the list standing (plan) | 0.70 record per cycle or more | 0.734 (backlog run) | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst | the same bench |
| coverage and mutants (patched copy) | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% / 100% | the same |
| equivalence | the RTL | `equiv` against the resynthesized patched netlist, `rtl` against the patched RTL | the same |
| planted faults (sign-off `faults`) | each review finding that a change can bring back | 8 of 10 caught; the M5 and M8 straps on an excepted net open as `tool:` rows, caught 2 of 2 by the held-layer run (R11) | 7 of 10 in B9 (P13's build failed, run E4); in R11 8 of 10, P13 by `equiv`, and the held-layer run 2 of 2 |
| hand-off views (own check, sign-off `rebuilt`) | LEF, Liberty, netlist, SPEF, SDC, GDS, spare map, masks | view check and rebuilt pass | the same |

The worst setup path in both layouts is the 32-bit counter increment in
`cfl_regs`, as in 1.1 to 1.4. The change moved the setup slack at TT and FF
by 3 to 7 ps against 1.3, since the nets that gained a load carry new wire;
SS setup, hold, insertion and port skew are those of 1.3.

The statement of work estimated about 48,000 placed cells. At full size the
design places to about 30,000 with scan, the clock tree, the hold cells and
the spares, and the limits were corrected to that size. Timing, power and
IR figures of paths and supplies that touch the SRAM macros rest on their
typical-only views and the specification's macro power, so they are
estimates. The DRC deck samples its windows on a die of this size, as the
sign-off command does.

Also open, from 1.3: the islands number 67 against about 40 in the plan,
because the pin channels hold repeaters that the 25 um rule covers, and the
setup repair is not turned off (it adds no hold cell because hold is
repaired first).

## Building and checking

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: Python tests, `signoff run --only lock,design,bench,coverage,mutants`, the patched copy of the `credit_err` ECO with its model tests and `signoff run --only lock,design,bench`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and Revision B's placement with its floorplan check |
| `make signoff` | every stage from the RTL to the ECO stage and the GDS, the hand-off views, the whole sign-off run and the project's own checks |
| `make REVISION=revb signoff` | the same for Revision B, from the base revision's scan netlist |
| `make signoff-all` | both sign-offs, one after the other |
| `make eco-signoff` | the same as `make signoff`: the ECO stage on the routed layout, then sign-off on its output |
| `make views` | the hand-off views of the signed-off layout in `build/tern_cfl/views` |
| `make handoff` | copies the abstract, the timing models, the constraints and the spare map into `handoff/tern_cfl` (or `handoff/tern_cfl_revb`) |
| `make release` | release 1.4.1 from committed files: both 1.3 layouts, compared with release 1.3's sums, then both `credit_err` ECO layouts with sign-off at the release bars, the held-layer run of each, and the sums of the uncommitted deliverables |
| `make ECO=credit_err signoff` | the base revision's 1.3 layout, the patched copy and its synthesis, the spare-cell ECO stage (`8_eco`), the GDS, the views, the whole sign-off of `signoff/tern_cfl_credit_err.toml` and the own checks, `masks` among them |
| `make ECO=credit_err REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err signoff` | the same for Revision B |
| `make signoff-eco-all` | both ECO sign-offs, one after the other |
| `make ECO=credit_err signoff-held` | the held-layer configuration of the base ECO layout, `signoff run --only frozen,faults` (with `REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err` for Revision B): V4 to M9 on every net with no exception, and the two strap faults |
| `make ECO=credit_err mask-diff` | the layer-by-layer comparison of the 1.3 and 1.4.1 GDS files, in `reports/masks.tsv` |
| `make release-1.3-layouts` | both 1.3 layouts, compared with the sums of release run R8 |
| `scripts/rebuild_release.sh 1.1`, `1.2` or `1.4` | an earlier release's layouts, built at its release commit in a worktree under `build/` and compared with the sums of its release run |
| `make spare-picture` | the spare islands over the layout's macros and cells, in `reports/spares.png` |
| `make hold-buffers` | the flow's and the ECO stage's hold cells of the signed-off layout, counted by the paths that they serve, in both modes |
| `make eco-changes` | a revision's ECO change list, from the sign-off command's timing of its final-stage layout |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the Murphi models of the merge pipeline and the dirty list (outside CI) |
| `make own-checks` | scan shift through every chain, four-state run after reset, SLVT share, clock insertion and macro lead, utilization and floorplan, hand-off views, spare islands, chain order, and 6 ps of hold at every endpoint; on an ECO layout also the masks that change |

`make ci` took 5 minutes from a clean clone with an empty HOME on a
15-core machine and printed `ci: 8 passed, 0 failed` (commit `cf4cf17`, again on `bf13d21`, and on `4b3ae77` and `924da4b` on a new machine, in 4 to 5 minutes).
A layout takes 3 to 5 minutes from the RTL to the final stage at 8 threads,
the spare-cell ECO stage 3 to 6 minutes with its trial builds, and a whole sign-off of an ECO
layout about 20 minutes (runs B9 and R11). `make release` took
70 minutes from a clean clone (run R11). The flow gives the
same files every time at 8 threads (`THREADS`). A stage is redone when the
content of its inputs changes. `build/` holds everything that is built and
is never committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/design_review.rst` | the findings of both reviews of the plan and of the review of the implementation, and what covers each |
| `doc/release_1_4_1.rst` | release 1.4.1: the `credit_err` ECO made again on six masks, routing, spares, masks, wire added per layer, faults, targets beside 1.4 and 1.3, open items, the release run |
| `doc/release_1_4.rst` | release 1.4: the metal-only ECO `credit_err`, spares used, nets routed again, masks that change, targets beside 1.3, open items |
| `doc/release_1_3.rst` | release 1.3: the re-layout with `LIST_DEPTH` and spare cells, deliverables, targets against 1.2, hold cells by class, figures for the chip, open items |
| `doc/release_1_2.rst` | release 1.2: the `list_depth` ECO, deliverables, targets against 1.1, figures for the chip, open items |
| `doc/release_1_1.rst` | release 1.1: changes, deliverables, targets against 1.0, figures for the chip, open items |
| `doc/release.rst` | release 1.0: deliverables, rebuilding, sums, targets, figures for the chip, estimates and open items |
| `doc/integration.rst` | both outlines, pins, clocks, hold margin, power feed, scan, spare cells and views for chip integration |
| `handoff/` | each revision's LEF abstract, timing models, constraints and spare map, generated by `make views`, for 1.3 (`tern_cfl`, `tern_cfl_revb`) and 1.4.1 (`*_credit_err`, with the masks that change) |
| `eco/` | each revision's timing ECO change list, generated from sign-off of its routed layout and naming its sum; `credit_err.patch` and `credit_err.mk`, the 1.4.1 change and its build |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configurations of the 1.3 and 1.4.1 layouts (main and held-layer), the specification's locked limits and `pending`, the list of open items |
