C3: hold cells of the merge stages (review findings I13 and I14)
===============================================================

In release 1.2 the base layout held 2,307 hold cells, 1,144 of them on the
D pins of the merge stages' payload registers (``rd_payload``,
``mg_payload``, ``wr_data``). Each of these stages copies a 512-bit word bit
for bit from the stage before, with an inverter or a small gate between, and
each stage sits behind a clock gate of its own.

Trace
-----

The launch and capture arrivals were traced with ``scripts/merge_arrivals.tcl``
at FF and SS in the functional mode, with the derates of the constraints and
the common path that the timer removes (CRPR). On the first 1.3 tree of the
base (placement parasitics, before any hold repair) the worst copy from
``rd_payload`` to ``mg_payload`` had 2.7 ps of hold slack at FF:

.. code-block:: text

   launch   clk_middle/Y 37.7 -> clkbuf_leaf_0 48.2 -> u_rd_gate GCLK 59.6 -> 3 buffers -> CLK  91.9 (early)
   capture  clk_middle/Y 44.2 -> clkbuf_leaf_2 55.2 -> u_mg_gate GCLK 68.9 -> 3 buffers -> CLK 116.3 (late)
   data 34.6, uncertainty 8.0, CRPR -6.6, library hold 6.0, slack 2.7

The two paths part at the trunk's last buffer, so 54 ps of launch and 69 ps
of capture clock path are derated apart (6.3 ps). The tree below the
``mg`` gate, which holds 1,018 registers, ends 11.6 ps (nominal) after the
tree below the ``rd`` gate, which holds 522. The tree builder balances the
gates themselves within its 10 ps, but not the trees behind them. Every bit
copied from stage to stage then lies near or under the repair margin of 8 ps,
and the repair gave most bits one delay cell.

A first fix hung the capture stages' gates one tree level earlier than the
launch stages' (mg and wb on the net above the leaf of rd and wr). It moved
the misses to the stages around them: the base then held 2,931 hold cells
(1,364 at the tree, 1,539 on global routes), with about 1,300 on the merge
stages and 470 on ``is_data``, by a trace of each cell in the DEF.

Fix
---

Each 32-bit slice of a wide bus behind the pipeline's clock gates takes a
copy of its gate, placed at the centre of its registers
(``flow/lib/clock_gates.tcl``). The copies form two groups, the pipeline from
the skid buffer to the write-back register, and the emit window with the
record register. After the tree is built, the copies of a group's slice move
to the leaf that most of them share (``flow/tern_cfl/clock.tcl``), so that a
bit copied from stage to stage parts from its capture path at that leaf,
behind one gate and one buffer. In the final base layout the worst copy from
``rd_payload`` to ``mg_payload`` has 13.0 ps with no hold cell: both paths
part at ``clkbuf_leaf_40``, 32.5 ps of launch and 42.4 ps of capture path are
derated apart, and CRPR gives back 22.2 ps.

Trials on the base layout, to the final stage
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - hold cells
     - on the merge stages
     - counted by
   * - capture stages' gates one level earlier
     - 2,931
     - about 1,300
     - DEF trace
   * - gate copies by 12 um tile, each tile's copies on one leaf
     - about 1,415
     - about 360
     - DEF trace
   * - copies by 32-bit slice, pipeline only
     - 1,430
     - 116
     - ``make hold-buffers``
   * - pipeline and emit in one group of slices
     - about 3,240
     - not counted
     - repair log
   * - pipeline and emit in two groups of slices
     - 967
     - 69
     - ``make hold-buffers``
   * - the same, hold repaired before setup (I14)
     - 1,012
     - 73
     - ``make hold-buffers``
   * - the same, each gate kept for its first slice
     - 984
     - 68
     - ``make hold-buffers``
   * - only sliced buses' gates moved to a slice's leaf
     - 833
     - 6
     - ``make hold-buffers``
   * - the same, those leaves on BUFx16f (the layout signed off)
     - 950
     - 11
     - ``make hold-buffers``

A gate that kept its first slice took that slice from its first register,
so the gates holding ``rd_index``, ``mg_index`` and ``wr_index`` joined the
leaf of payload bits 0 to 31, far from those registers, which then arrived
364 ps after the ``clk`` pin at SS, over the 350 ps limit of the own clock
check. Only gates of buses spread over several gates now join a slice's
leaf. That left 350.4 ps on ``wb_data``, and the leaves that take a slice's
gates now get the trunk's BUFx16f, for 348.3 ps in the base and 337.5 ps in
Revision B. The stronger leaves cost 12 ps of setup at SS in the base
(+58.1 to +45.9 ps at the final stage) and 117 hold cells, most on the
``upd_data`` inputs.

With the pipeline alone in slices, 373 cells went to the record register,
whose gate then stood apart from the window's entries. With pipeline and
emit in one group, each slice's leaf drove 13 gates and its own delay moved
every stage.

Hold repair inside the setup repair (I14)
-----------------------------------------

The setup repair mends every hold miss that it meets, with buffers and a
margin of its own (9 cells after the tree and 35 on global routes in the
two-group trial). The flow now repairs hold with the delay cell and the
measured margins before the setup repair as well as after it, which left 2
such cells after the tree (BUFx2 on scan links) and none on global routes in
that trial, and none at either stage in the signed-off layouts of both
revisions (the setup repair's tables in logs/cts.log and logs/route.log).
The count of the layout rose from 967 to 1,012 in that trial, because the
first repair pads paths that the setup repair later moves.

Arrivals and slack of the signed-off layouts
--------------------------------------------

The slack of each copy from stage to stage, with the hold cells that the
layout holds, from ``scripts/merge_arrivals.tcl`` on the extracted layouts
of release 1.2 (``7_eco`` of run R6's base) and release 1.3 (run S12's
base), in ps:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - 1.2, FF, least / median
     - 1.3, FF, least / median
     - 1.2, SS, least / median
     - 1.3, SS, least / median
   * - ``is_data`` to ``rd_payload``
     - 13.6 / 55.4
     - 12.4 / 18.3
     - 38.5 / 126.6
     - 37.8 / 48.7
   * - ``rd_payload`` to ``mg_payload``
     - 14.5 / 54.3
     - 13.6 / 18.6
     - 35.8 / 122.8
     - 41.0 / 49.7
   * - ``mg_stored`` to ``wr_data``
     - 23.4 / 64.4
     - 28.6 / 34.0
     - 59.6 / 152.4
     - 71.8 / 80.0
   * - ``wr_data`` to ``wb_data``
     - 18.2 / 36.4
     - 18.6 / 40.9
     - 46.8 / 87.0
     - 48.5 / 96.2

The least slacks are alike, but in 1.2 the medians show the delay cells of
about half the bits, and in 1.3 the same slack is met without them.

Hold cells by class (``make hold-buffers`` on the signed-off layouts):

.. list-table::
   :header-rows: 1

   * - class
     - base 1.2
     - base 1.3
     - Revision B 1.2
     - Revision B 1.3
   * - a, scan link within one branch
     - 60
     - 13
     - 71
     - 5
   * - b, scan link across branches
     - 28
     - 144
     - 31
     - 110
   * - s, scan link of a spare flop
     - 0
     - 19
     - 0
     - 14
   * - c, macro input
     - 22
     - 30
     - 19
     - 23
   * - d, input port
     - 803
     - 688
     - 661
     - 539
   * - m, merge stages
     - 1,144
     - 11
     - 1,079
     - 1
   * - e, other functional
     - 250
     - 45
     - 528
     - 34
   * - total
     - 2,307
     - 950
     - 2,389
     - 726

The gate copies split the chains' gate groups, so more scan links cross
from one gate to another (class b, 28 to 144 in the base), and the spare
flops' links carry 19 cells. The 1.2 counts are those of the new script on
the 1.2 layouts, which match the old one cell for cell.

Setup at SS in mode ``func`` is +46.0 ps in the base and +63.6 ps in
Revision B at sign-off (runs S12 and B7), against +54.4 and +58.9 in
release 1.2.

Not traced: Revision B's first tree; its counts before and after come from
the release 1.2 layout and its 1.3 layout alone.
