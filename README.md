# Tern-CFL

Tern-CFL is the market-data conflation engine of a trading ASIC. It keeps the
latest 512-bit image of each of 1,024 instruments, merges quote updates into
it through a read-modify-write pipeline over eight 256x256 SRAM macros, and
sends an instrument's record to the strategy engine only when the engine has
returned credit, so that a burst of updates to one instrument leaves as one
record. Changed instruments wait in a first-dirtied list kept in two 128x64
two-port macros. The block is implemented flat in ASAP7 at 1.03125 GHz
(969.7 ps).

![Routed base outline: slot macros in two rows, next-pointer macros east of centre, clock trunk from the south gap](doc/layout.png)

## Status

Release 1.1 covers both revisions at commit `ce283b3`. Both signed off with
SIGNOFF PASS in runs S10 (base) and B5 (Revision B), `make signoff-all
SIGNOFF_ARGS=--record`, with every planted fault caught and every one of the
project's own checks passed. The release run R4, `make release` from a
clean clone of `ce283b3` with an empty `build/`, gave SIGNOFF PASS with the
release bars for both revisions and the same built files. No item is pending, so there
is no `signoff/pending` file. Release 1.1 recovers hold cells: the scan
chains run through whole clock-gate groups, hold is repaired with a delay
cell at margins measured against sign-off, and the hold cells fell from
7,400 to 2,307 in the base and from 7,944 to 2,389 in Revision B (run H3).
`doc/release_1_1.rst` gives the changes, figures and open items. Release
1.0 stays buildable from its commit `fdb3cc2` with `make release`, as
`doc/release.rst` says. The RTL is frozen at `95b25e0`.

The two revisions' limits are the same but for the outline: each limits
file holds its own die area as a goal (66,450 um2 and 60,947 um2), and
nothing else differs. The layouts that are signed off and handed over are
the output of the ECO stage (`7_eco`), whose change lists are empty in
both revisions. The figures below come from runs S10 and B5 on commit
`ce283b3` and its parent, which built the same layouts, unless a row names
another run. `runs/README.rst` lists every run and its record.

## Targets and results

| target | specification | base outline (S10) | Revision B (B5) |
|---|---|---|---|
| main clock, setup (func) | 969.7 ps, 30 ps uncertainty, 5% OCV | +55.1 ps at SS, +207.4 at TT, +258.1 at FF | +59.3 ps at SS, +209.4 at TT, +259.9 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +8.0 ps worst (FF), +24.5 at SS | +7.0 ps worst (FF), +27.6 at SS |
| hold left for the chip (integration notes) | 6 ps at every endpoint, SS and FF | met, ECO list empty | met, ECO list empty |
| hold cells (release 1.1, `make hold-buffers`, run H3) | at most 2,500, flow and ECO stage | 2,307 (7,400 in 1.0) | 2,389 (7,944 in 1.0) |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +821 ps | both timed; shift setup +802 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass; port skew 7.3 ps | pass; port skew 6.0 ps |
| insertion delay of `clk` | 350 ps or less, every sink (own check) | 298.5 ps | 300.6 ps |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 71.7 to 122.2 ps | 76.7 to 119.5 ps |
| SLVT share (own check) | 28% of cells or less | 1.44% of 29,705 cells | 1.80% of 30,534 cells |
| outline (goal `die_area_um2`) | about 1.3:1, long side vertical; Revision B a strip off the north edge | core 224.856 x 290.52 um (1.29), die 227.016 x 292.68 um (66,443 um2, at most 66,450) | strip of 90 rows (24.30 um); core 224.856 x 266.22 um, die 227.016 x 268.38 um (60,927 um2, at most 60,947) |
| utilization (own check) | 44%; Revision B 48% | 43.44% | 47.47% |
| pin edges and band (own check) | as specified, band 90 to 176 um; Revision B keeps west, east and south pins | pass | pass, pins, macros and strip checked against the base |
| frozen netlist | Revision B: the base scan netlist, equivalent | not applicable | frozen (ports, logic) and equiv pass |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.75% (19.2 mV) | 2.76% (19.3 mV) |
| full scan (own check) | eight chains, clock gating | 8 chains of 1,031 or 1,032 flops through whole clock-gate groups, 49 links across gates, ungated chain ends; shift simulation passes; 51 clock gates | the same chains, shift simulation passes |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst, with updates ahead in the same bank | the same bench |
| coverage and mutants | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% / 100% | the same |
| planted faults (sign-off `faults`) | each review finding that a change can bring back | 13 of 13 caught | 13 of 13 caught |
| hand-off views (own check, sign-off `rebuilt`) | LEF, Liberty, netlist, SPEF, SDC, GDS | view check and rebuilt pass | the same |

The worst setup path in both outlines is a 32-bit counter increment in
`cfl_regs`, which synthesis builds as a chain of OR gates. The worst hold
paths are a scan link within the skid buffer's clock gate (base) and an
`upd_data` input into the skid buffer (Revision B). Report excerpts stand
in the run records, and Revision B's layout picture is `runs/b5_final.png`.

In shift mode the open timer passes no clock through a clock gate, so the
flow's shift timing covers the `scan_in` and `scan_out` paths, the lockup
latch's links and the links between ungated flops, which every chain's
ends are. The sign-off command clocks the gated flops as well and times
every link in both modes.

The statement of work estimated about 48,000 placed cells. At full size
(1,024 slots, eight slot macros and two next-pointer macros) the design
synthesizes to 22,845 cells with 8,253 flops and places to 29,705 cells
with scan, the clock tree and 2,307 hold cells, and the limits were
corrected to that size. Timing, power and IR figures of paths and supplies
that touch the SRAM macros rest on their typical-only views and the
specification's macro power, so they are estimates. The DRC deck samples
its windows on a die of this size, as the sign-off command does.

Open: review finding I9 (no run bounds the record rate under full
credit, so finding R4 has no test) waits for the testbench, which is held
at release 1.0. The planted fault of finding R8 is retired, because with
1.1's smaller repair a core sized from placement ends inside the
utilization tolerance (44.46%). The functional class of hold cells grew
(970 to 1,394 in the base) and was not traced further.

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
| `make handoff` | copies the abstract, the timing models and the constraints into `handoff/tern_cfl` (or `handoff/tern_cfl_revb`) |
| `make release` | both revisions from committed files, sign-off with the release bars, and the sums of the uncommitted deliverables |
| `make hold-buffers` | the flow's and the ECO stage's hold cells of the signed-off layout, counted by the paths that they serve, in both modes |
| `make eco-changes` | a revision's ECO change list, from the sign-off command's timing of its final-stage layout |
| `make bench` | the eleven testbench runs on the RTL |
| `make model` | the Murphi models of the merge pipeline and the dirty list (outside CI) |
| `make own-checks` | scan shift through every chain, four-state run after reset, SLVT share, clock insertion and macro lead, utilization and floorplan, hand-off views |

`make ci` took 4 minutes from a clean clone with an empty HOME on a
15-core machine (commit `5ae831d`). In the `make signoff-all` of runs S10 and B5,
with the layouts already built, the base revision took about 24 minutes,
five of them for its planted faults, and Revision B about 17. `make
release` took 48 minutes from a clean clone (run R4). The flow alone, from the RTL to both
revisions' ECO layouts and views, takes about 10 minutes at 8 threads
(`THREADS`), at which it gives the same files every time. A stage is redone
when the content of its inputs changes. `build/` holds everything that is
built and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/design_review.rst` | the findings of both reviews of the plan and of the review of the implementation, and what covers each |
| `doc/release_1_1.rst` | release 1.1: changes, deliverables, targets against 1.0, figures for the chip, open items |
| `doc/release.rst` | release 1.0: deliverables, rebuilding, sums, targets, figures for the chip, estimates and open items |
| `doc/integration.rst` | both outlines, pins, clocks, hold margin, power feed, scan and views for chip integration |
| `handoff/` | each revision's LEF abstract, timing models and constraints, generated by `make views` |
| `eco/` | each revision's ECO change list, generated from sign-off of its routed layout |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configuration, the specification's locked limits and the list of open items |
