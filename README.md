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

Both outlines are signed off. `make signoff-all` on commit `5b338f5` ran the
whole sign-off of both (runs S8 and B3) and gave SIGNOFF PASS for each, and
every one of the project's own checks, the hand-off views included, passed
on both layouts. Their figures equal those of runs S7 and B2 on commit
`b1ac8b7`, since the layouts did not change. `signoff/pending` is
empty. The hand-off views (LEF abstract, Liberty models at SS, TT and FF,
netlist, SPEF, constraints by mode, GDS) are built by `make views` and pass
the project's view check on both layouts. An ECO stage and the release are
not started. The RTL is frozen at `95b25e0`. The figures below come from
runs S8 and B3 (equal to S7 and B2); `runs/README.rst` lists every run and its
record.

## Targets and results

| target | specification | base outline (S8) | Revision B (B3) |
|---|---|---|---|
| main clock, setup (func) | 969.7 ps, 30 ps uncertainty, 5% OCV | +62.7 ps at SS, +216.4 at TT, +267.1 at FF | +66.2 ps at SS, +202.8 at TT, +256.0 at FF |
| hold, both modes | 8 ps uncertainty, SS and FF | +8.0 ps worst (FF), +27.5 at SS | +0.2 ps worst (FF), +20.9 at SS |
| register-port clock | 5 ns, 150 ps uncertainty, asynchronous | met; crossings pass | met; crossings pass |
| modes | func and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +846 ps | both timed; shift setup +837 ps |
| port budgets | 390 / 440 / 485 ps, 2.0 ns on `reg_*` | sdc and slack pass; port skew 8.0 ps | pass; port skew 10.6 ps |
| insertion delay of `clk` | 350 ps or less, every sink (own check) | 292.4 ps | 284.0 ps |
| slot-macro clock lead (plan, own check) | 50 to 150 ps | 89.0 to 118.2 ps | 78.6 to 107.5 ps |
| SLVT share (own check) | 28% of cells or less | 0.85% of 34,963 cells | 1.60% of 35,344 cells |
| outline | about 1.3:1, long side vertical; Revision B a strip off the north edge | core 224.856 x 290.52 um (1.29), die 227.016 x 292.68 um | core 224.856 x 266.76 um, die 227.016 x 268.92 um |
| utilization (own check) | 44%; Revision B 48% | 44.00% | 47.92% |
| pin edges and band (own check) | as specified, band 90 to 176 um; Revision B keeps west, east and south pins | pass | pass, pins and macros checked against the base |
| frozen netlist | Revision B: the base scan netlist, equivalent | not applicable | frozen (ports, logic) and equiv pass |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; routing, DRC and LVS pass | the same |
| static IR drop | 3% per rail or less | 2.76% (19.3 mV) | 2.78% (19.5 mV) |
| full scan (own check) | eight chains, clock gating | 8 chains of 1,031 to 1,034 flops, shift simulation passes; 51 clock gates | the same chains, shift simulation passes |
| throughput | 0.75 update per cycle or more | 0.796 update, 0.796 record per cycle | the same bench |
| emit latency | 10 cycles or less | 9 cycles worst, with updates ahead in the same bank | the same bench |
| coverage and mutants | 90% lines and branches; 85% / 70% of mutants | 100% / 100%; 96.7% / 100% | the same |
| hand-off views (own check) | LEF, Liberty, netlist, SPEF, SDC, GDS | view check passes; slow model's minimum period 913.4 ps | view check passes; 909.0 ps |

The worst setup path in both outlines is a 32-bit counter increment in
`cfl_regs`, which synthesis builds as a chain of OR gates
(`u_regs.g_counter[3]`, +62.7 and +66.2 ps). The worst hold paths run from
`upd_data` pins into the skid buffer at FF. In Revision B that margin is
+0.2 ps, because the gated clock of those flops arrives 34 ps after the mean
arrival that the port budgets count from. A hold margin of 20 ps in the
flow's repair on global routes left about 13 ps in both outlines by the
flow's own estimate, but added over 5,000 hold buffers (3,100 to 3,600 cells
net), so it was not kept (run H1). Report excerpts stand in the run records.

The statement of work estimated about 48,000 placed cells. The design, at
full size (1,024 slots, eight slot macros and two next-pointer macros),
synthesizes to 22,845 cells with 8,253 flops and is 34,963 placed cells
after scan, the clock tree and about 7,000 hold buffers, with 7,439 taps.
Timing, power and IR figures of paths and supplies that touch the SRAM
macros rest on their typical-only views and the specification's macro
power, so they are estimates, and so are the timing models' macro paths.
The DRC deck ran on 138 of the base die's 690 windows and 125 of Revision
B's 621, as the sign-off command samples a die of this size.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: Python tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and Revision B's placement with its floorplan check |
| `make signoff` | every stage from the RTL to the GDS, the hand-off views, the whole sign-off run and the project's own checks |
| `make REVISION=revb signoff` | the same for Revision B, from the base revision's scan netlist |
| `make signoff-all` | both sign-offs, one after the other |
| `make views` | the hand-off views of the routed layout in `build/tern_cfl/views` |
| `make bench` | the eleven testbench runs on the RTL |
| `make model` | the Murphi models of the merge pipeline and the dirty list (outside CI) |
| `make own-checks` | scan shift through every chain, four-state run after reset, SLVT share, clock insertion and macro lead, utilization and floorplan, hand-off views |

`make ci` took about 5 minutes from a clean clone on a 15-core machine (commit
`d567fb2`). `make signoff` took about 19 minutes and `make REVISION=revb
signoff` about 18, most of it in the sign-off command. A stage
is redone when the content of its inputs changes. `build/` holds everything
that is built and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, dirty list, emit and credit rules, resets, floorplan, clocking, budgets, protocol models |
| `doc/interface.rst` | ports, registers, and the outcome wherever two requests meet |
| `doc/design_review.rst` | the findings of both reviews of the plan and what covers each |
| `doc/integration.rst` | outline, pins, clocks, power feed and scan for chip integration |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configuration, the specification's locked limits and the list of open items |
