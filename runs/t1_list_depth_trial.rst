T1 and T2: trial ECOs of list_depth
===================================

The trial runs built the list_depth cones into copies of the base
revision's signed-off 1.1 layout (``build/tern_cfl/7_eco``) with the ECO
stage (``flow/lib/eco_logic.tcl``), at 4 or 8 threads, each in 40 s to two
minutes. Each was judged on the stage's own extraction and timing, and the
last one also by sign-off's ``frozen`` check. Every change below was made
before the layouts that are signed off were built.

Counter form
------------

The first RTL wrote the counter as ``depth + clean_write - rec_sent``.
Synthesis built it as a ripple of full adders through nine ``FAx1`` carry
outputs, which meets the clock in synthesis's own estimate but not beside
inputs that lie 130 um away in the layout::

   u_emit.rec_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   175.6  466.6
   list_depth_26280/CON (FAx1_ASAP7_75t_R)             86.3  645.8
   ... seven more carry outputs ...
   list_depth_26303/SN (FAx1_ASAP7_75t_L)              97.3 1297.2
   u_regs.depth[9]$_DFF_P_/D                                1351.2
                                                       -166.6  slack (VIOLATED)

The RTL now toggles each bit when every lower bit is 1 on the way up or 0 on
the way down. The counter's cone grew from 37 to 62 gates and lost its
adders.

Placement and clock
-------------------

With every new cell aimed at the mean of the pins that it connects to, the
counter settled between its inputs in the middle band and the read select
beside ``u_regs`` at the north edge, and missed setup by 200 ps. The new
flops are now aimed at the registers and ports that feed their next state,
which puts the counter at about (130, 121) um, beside ``u_merge``.

The new flops first took the clock of the scan link flop, then
``u_regs.limit[2]``, 150 um north of them, which raised the insertion delay
from 298.5 to 359 ps. On the nearest ungated leaf, all eleven raised it to
312.4 ps and that leaf's own flops by 10 ps. A leaf now takes at most three
of them. The same eleven on the nearest flop's scan enable leaf took its
slew to 0.324 ns at SS (limit 0.32) at 29 pins in sign-off's ``electrical``
check, so they now have a scan enable buffer of their own.

Fill, names and repair
----------------------

The first placement took out 971 fill and decap cells and put back 1,044
new ones, since fill taken out was not put back. Fill that no new cell takes
now goes back under its own name, and 143 fill and decap cells are lost.
Sign-off's ``frozen`` check counts no fill or decap: listed under
``except``, their 143 names failed as matching no change. The new flops
first took names without escaped brackets, unlike the layout's other
registers, and the netlist's gate names clashed with the layout's (the
first ``_24978_`` found was a layout cell), so new gates now take the prefix
``list_depth_``.

A probe with the repair's margins set to 9 ps of hold and 56 ps of setup put
a delay cell in front of each of ten endpoints and sized the one setup
endpoint, and the second round found none short, which tried the repair
path. With a hold margin of 7 ps, Revision B's stage repaired
``u_input.g_entry[0].data[33]``, which stood at +7.0 ps in the 1.1
sign-off and was not moved by the ECO. The margin is now the 6 ps left for
the chip, as in the 1.1 ECO stage, and the repair keeps to the 1.1 stage's
buffer.

Result of T1
------------

.. list-table:: Base layout, the stage's own timing (ps)
   :header-rows: 1

   * - figure
     - start (7_eco)
     - first trial
     - T1
   * - setup WNS, SS
     - +55.1
     - -166.6
     - +54.3
   * - hold WNS, FF
     - +7.9
     - +7.9
     - +7.8
   * - hold WNS, SS
     - +24.5
     - +24.5
     - +17.6
   * - ``clk`` insertion, largest (own clock check)
     - 298.5
     - not measured
     - 313.2

In T1 sign-off's ``frozen`` check counted 138 cells added, 31 removed, none
resized or moved, and 287 nets rerouted, 242 of them changed by the stage.
The goal on nets rerouted is set from these at 242 + 2 x 45 = 332.

T2: review finding P7 by hand
-----------------------------

The sign-off command plants no fault that only a goal catches, so
``tests/faults/p7_neighbours_rerouted.patch``, which also reroutes every
net of the cells within 20 um of the new flops, was run by hand on a copy
of the project, and the base ECO configuration's ``frozen`` and ``goals``
were run on its layout::

   fail nets_rerouted: 2353 (at most 332)
   figures: cells_added=138 cells_removed=31 cells_resized=0 cells_moved=0 nets_rerouted=2353

Holding the untouched nets as special wires, as the plan offered for P7, was
not tried, because the plain incremental route moved only about 45
neighbours.
