S7 to S8, B1 to B3 and H1: latency bench and Revision B
=========================================================

S7 is the base outline's whole sign-off run after the latency run of the
testbench began to measure updates with others ahead of them in their bank,
and after the flow learned to lay out a later revision. It ran on commit
``b1ac8b7`` with ``make signoff SIGNOFF_ARGS=--record``. The placement DEF
was checked to be the same, by checksum, as that of the flow before the
change, and every layout figure equals S6's. The bench figure
``bench_emit_latency_cycles`` rose from 7 to 9, as the specification now
derives::

   PASS  bench        15 of 15 items passed, 92 s
   SIGNOFF PASS tern_cfl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

B1 was the first layout of Revision B: the base revision's scan netlist
(``3_scan.v``) in a core of 224.856 by 266.76 um, 88 rows shorter. It placed,
routed with no marker, and passed every check of the sign-off run but one::

   FAIL  frozen       1 of 2 items passed, 85 s
           fail logic: 1089 changes: u_emit.rec_data[0] (its logic differs from remap6481.Y on), ...

Setup repair had rebuilt 124 cones of logic (cells named ``remap*``, 109 of
them at placement). The netlist is equivalent, as ``equiv`` showed, but not
frozen. The router's setting that keeps the logic, which also stops pin
swaps and copies of clock gates, is now given to a frozen netlist through a
hook of the tools, and repairs only size and buffer cells.

B2 is Revision B's whole sign-off run with that setting, on commit
``b1ac8b7`` with the layout that ``make REVISION=revb signoff`` built. It
gave SIGNOFF PASS, the frozen-netlist check included (10,364 cells added,
871 removed and 2,512 resized against the scan netlist: buffers, the clock
tree and sizes). The views were built after the run, and every own check
passed::

   PASS  frozen       2 of 2 items passed, 92 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  ir           2 of 2 items passed, 695 s
   PASS  drc          3 of 3 items passed, 890 s
   SIGNOFF PASS tern_cfl_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells          PASS  6_final.def      SLVT 1.60% of 35344 cells (limit 28%)
   clock          PASS  6_final.def      clk insertion max 284.0 ps (limit 350), slot macro lead 78.6 to 107.5 ps
   floorplan      PASS  6_final.def      utilization 47.92% of the core (48.0 +- 1.0); floorplan check: passed
   views          PASS  views            view check: passed

``b2_final.png`` is B2's layout as ``make REVISION=revb picture
STAGE=6_final`` drew it: cells, macros, pins and the clock nets. The north
row sits 23.76 um lower than in the base outline, and the logic fills a
band that is as much shorter.

The worst setup path is again a counter increment of ``cfl_regs``
(``u_regs.g_counter[3].value[0]``, +66.2 ps at SS). The worst hold path
runs from ``upd_data[7]`` into ``u_input.g_entry[1].data[7]`` at FF with
+0.2 ps. That flop's gated clock arrives 34 ps after the mean arrival that
the input delay counts from, and the flow's own estimate after detailed
routing was +5.7 ps, against +10.1 ps after the repair on global routes.

==========================  ==========  ==========  ==========
figure                      S7 (base)   B1          B2
==========================  ==========  ==========  ==========
core (um)                   224.856 x   224.856 x   224.856 x
                            290.52      266.76      266.76
utilization                 44.00%      47.90%      47.92%
setup, func SS (ps)         +62.7       +44.9       +66.2
hold, worst at FF (ps)      +8.0        +8.5        +0.2
static drop, worst          2.76%       pass        2.78%
insertion delay (ps)        292.4       284.5       284.0
slot-macro lead (ps)        89.0-118.2  80.3-110.8  78.6-107.5
placed cells                34,963      34,915      35,344
power (mW)                  139.1       139         139.0
verdict                     PASS        FAIL        PASS
==========================  ==========  ==========  ==========

Global routing of Revision B ended with 23 gcell edges over their reduced
capacity, all with free tracks (base: 12), and the tightest area at 97% of
what detailed routing can fill. The DRC deck sampled 125 of the die's 621
windows. The hold slack of B2 is within the limit but leaves no room for a
later change.

H1 tried a larger hold margin in the repair on global routes, where the
flow had left 10.1 ps at FF and sign-off found 0.2 ps. With 20 ps in place
of 10, both outlines were routed to the final stage and not signed off:

==========================  ==============  ==============
figure (flow's estimate)    base            Revision B
==========================  ==============  ==============
hold at FF (ps)             +9.3 -> +13.0   +5.7 -> +13.2
setup at SS (ps)            +56.3 -> +56.1  +60.7 -> +60.3
hold buffers on routes      about 5,700     about 5,300
placed cells                34,963 ->       35,344 ->
                            38,564          38,454
utilization                 44.00 -> 44.44  47.92 -> 48.32
==========================  ==============  ==============

The short scan links between flops behind different clock gates sit
between 10 and 20 ps of hold slack in their thousands, so each took a
buffer, for about 4 ps at the few port paths that bind. The margin went
back to 10 ps, and the layouts of S7 and B2 were rebuilt with the same
figures. A cure at the cause would balance the gated branches of the skid
buffer against the mean arrival of the port registers, or mend the few
thin port paths by an ECO on the routed database.

S8 and B3 are ``make signoff-all SIGNOFF_ARGS=--record`` on commit
``5b338f5``, which also built and checked the hand-off views of both
layouts. The layouts had not changed since S7 and B2, and both runs gave
SIGNOFF PASS with the same figures, every own check passing, in 39 minutes
for the two::

   SIGNOFF PASS tern_cfl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views          PASS  views            view check: passed
   SIGNOFF PASS tern_cfl_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   views          PASS  views            view check: passed
