Tern-CFL integration notes
==========================

Tern-CFL is delivered as a hard block, flat, with its own routed database,
GDS and timing reports. The chip carries four copies, one per exchange feed.
These notes give what the chip needs to place, power, clock and test a copy.
The ports and registers are described in the Tern-CFL interface, and the
design and its derivations in the Tern-CFL specification.

Both revisions are built from RTL that holds the sticky flag ``CREDIT_ERR``
(``STATUS`` bit 3, write 1 to clear), which synthesis builds with the rest of
the logic, so every spare cell is free. The register port performs no access
while ``rst_reg_n`` holds its ``clk`` side in reset. The outlines, pins,
ports, port budgets, power grid and macro places are those of release 1.3,
and the register map is 1.3's with ``CREDIT_ERR`` added (the Tern-CFL
interface, Registers).

Outline and pins
----------------

The base outline is 227.016 by 292.68 um (die), with a 224.856 by 290.52 um
core inset by 1.08 um on every side. The long side is vertical. Revision B
lowers the north edge by 24.30 um (90 rows), to a die of 227.016 by
268.38 um and a core of 224.856 by 266.22 um, and keeps every west, east and
south pin where it is. It gives the north neighbour a strip of that depth
across the whole width.

=============================  =====  ============  ======================================
pins                           edge   layers        placement
=============================  =====  ============  ======================================
``upd_*``                      west   M4, M6        90 to 176 um above the core bottom
``rec_*``, ``crd_return``      east   M4, M6        90 to 176 um above the core bottom
``reg_*``                      north  M5, M7        in the gap between banks 0 and 1
``clk``, ``clk_reg``, resets,  south  M5, M7        in the gap between banks 2 and 3,
``scan_*``, ``test_mode``                           ``clk`` at the middle of the gap
=============================  =====  ============  ======================================

The update and record pins keep their coordinates and order in Revision B,
so a neighbour that abuts the west or east edge is routed once for both
revisions. The register-port pins move with the north edge in Revision B and
keep their order.

Signals are routed on M2 to M7 inside the block. M8 and M9 carry the supply
straps and nothing else, so the chip may route over the block on layers above
M9 only.

Clocks and timing
-----------------

``clk`` (969.7 ps) is shared with the feed decoder and the strategy engine,
which exchange single-cycle paths with this block. The block's own insertion
delay from the ``clk`` pin to every sink, flops and macros alike, is at most
350 ps at SS, and the chip's tree must give the neighbours a matching
arrival. The latest sink is at 300.8 ps (base) and 305.9 ps (Revision B),
under the target of 320 ps set at release 1.5, and the mean ``clk`` arrival
at the registers at SS is 267.7 ps and 267.4 ps, with port skew of 12.2 and
12.3 ps (sign-off runs S18 and B12). The port budgets count from the mean
clock arrival at the port registers, as the specification's limits state:

==================  =================  ======================
ports               external delay     clock
==================  =================  ======================
``upd_*``           390 ps in and out  ``clk``
``rec_*``           440 ps out         ``clk``
``crd_*``           485 ps in          ``clk``
``reg_*``           2.0 ns in and out  ``clk_reg`` (5 ns)
==================  =================  ======================

Every input is expected to be driven by a cell no stronger than
``BUFx2_ASAP7_75t_L`` and every output to see 4 fF.

At sign-off every endpoint of both revisions keeps at least 6 ps of hold
slack at SS and FF in both modes. The sign-off command asks for 0 ps, and
the block's own check ``hold_margin`` holds every endpoint of each revision
to 6 ps. The 6 ps is an allowance for hold lost between the block timed
alone and the chip's flat timing of it, which differs in parasitics at the
boundary, clock arrivals and derates. No run of this project has measured
that loss, so the allowance is not a bound on it: the chip should time the
block flat, with its SPEF, and set its own hold margin from that. The ECO
stage of the block's flow lifts any endpoint that its sign-off finds under
6 ps.

``clk_reg`` is asynchronous to ``clk``. Both resets are asynchronous and are
synchronized inside the block. A reset pulse must last at least four
cycles of its clock.

Power
-----

VDD and VSS reach the block on M9 straps of 1.6 um at a 10.8 um pitch, over
M8 straps of the same size. The chip feeds them at its bump sites over the
block: each rail has a bump every 50 um in both directions, VSS offset by
half a pitch from VDD, on 16 um pads. The sign-off run takes three feed
points on each M9 strap under a pad. The feed points are written by
``flow/lib/power_sources.py`` from the final DEF.

The static drop limit of 3% per rail applies from the bumps to the cells of
this block. The chip's own grid and package drop come on top, so the chip's
budget for a rail must leave this block its 3%. Each slot macro is counted at
9 mW and each next-pointer macro at 3 mW.

Scan
----

The block has eight scan chains of 1,041 or 1,042 flops, from
``scan_in[i]`` to ``scan_out[i]``, stitched after placement through whole
clock-gate groups in order of location. The chains hold the spare flops
(Spare cells), each in the chain of its place, and Revision B has the same
chains as the base. Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
10 ns. The scan flops (``SDFH``) have only an inverting output, so a chain
inverts its data once per flop. The length and parity of every chain are
written by the stitch to the chain file (``reports/place.scan_chains.tsv``)
that a tester reads. One chain carries the ``clk_reg`` flops ahead of its
``clk`` flops, behind a lockup latch. ``test_mode`` = 1 also takes each reset
pin straight to its domain, past the synchronizer.

Every chain starts and ends on an ungated flop, and the flops on both sides
of the lockup latch are ungated. With ``scan_en`` at 1 the open timer passes
no clock through a clock gate, so the block's shift-mode timing covers the
``scan_in`` and ``scan_out`` paths, the latch's links and the links between
ungated flops. It leaves every gated flop unclocked, so the flow repairs the
7,900 links within one gate and the 49 across gates by their timing in the
functional mode, which has the same clock edges and times each scan input's
hold as well. The sign-off command clocks the gated flops in shift mode, so
its shift timing covers every link.

Hand-off views
--------------

Each revision is delivered with the same set of views. The abstract, the
timing models, the constraints and the spare map are committed in
``handoff/tern_cfl`` and ``handoff/tern_cfl_revb``, and sign-off holds them
equal to the views that a build makes. The layout, netlist and parasitics
are built, not committed:
``make views`` writes all the views of the base outline into
``build/tern_cfl/views``, and ``make REVISION=revb views`` those of Revision B
into ``build/tern_cfl_revb/views``. Both revisions have the same pins, pin
names and timing arcs, so the chip can take either one in the same place
after the north neighbour's strip is settled. The views are those of the
layout after the ECO stage.

===================================  ==================================================
file                                 contents
===================================  ==================================================
``tern_cfl.def``, ``tern_cfl.gds``   routed and filled layout
``tern_cfl.v``                       final netlist, without taps and fill
``tern_cfl.spef``                    parasitics extracted from the final layout
``tern_cfl.lef``                     abstract with the pins, every used layer blocked
``tern_cfl_slow.lib``,               timing model at SS, TT and FF
``tern_cfl_typical.lib``,
``tern_cfl_fast.lib``
``tern_cfl_func.sdc``,               constraints of each mode, with the port delays as
``tern_cfl_shift.sdc``               the timer resolved them after the tree
``tern_cfl.spares.tsv``              spare map, see Spare cells
===================================  ==================================================

Each timing model is written in a session with only its corner loaded,
because with several corners loaded a fast model can take the slow
clock-to-output delays and hide hold misses at the chip. The models leave
out the constraints' driving cell on the inputs, so that the chip times the
drivers of the neighbouring blocks itself. Paths through the slot and
next-pointer macros rest on their typical-only views, as in the block's own
sign-off.

The project's check of the views (``make check-views``, part of the own
checks of ``make signoff``) holds the LEF's size and pins to the final DEF,
each model's pins and clocks to the design, and the slow model's minimum
period of ``clk`` to 969.7 ps, and it requires the clock-to-output delay to
fall from the slow to the typical to the fast model.

Spare cells
-----------

Both revisions carry 67 islands of spare cells, 871 cells in all, for a fix
of the logic that changes metal and vias only. An island holds two each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each of ``AOI22x1``, ``OAI22x1``,
``XOR2x1`` and ``BUFx2``, one ``SDFHx1`` scan flop, and a ``TIELOx1`` and a
``TIEHIx1`` that hold every spare input. The inputs of ``NAND2`` and
``OAI22`` are tied high and all others low, the flop's ``D`` included.
Every logic cell of the block (clock-tree cells, clock gates, port
buffers, taps and fill aside) lies within 25 um (Manhattan) of a spare of
each kind. The islands are fixed, and their gates, ties and tie nets are
dont_touch, so that no later step of the flow has sized, moved or removed
them.

The spare flop is clocked by the ungated ``clk`` at a leaf that the tree
balanced, its ``SE`` is on ``scan_en``, and it sits in the scan chain of its
place. Its ``D`` stays tied low until a fix takes it. A fix that uses it
keeps its scan link, so the chains and the tester's chain file stay as they
are. Repair may have sized the flop to ``SDFHx2`` or ``SDFHx3``, which the
map shows.

The spare map of each revision is ``handoff/tern_cfl/tern_cfl.spares.tsv``
or ``handoff/tern_cfl_revb/tern_cfl.spares.tsv``. ``scripts/spare_map.py``
writes it from the revision's signed-off DEF, and its first line names the
generator and the DEF. It has a line per spare cell, in island order.

=============  ==================================================================
column         contents
=============  ==================================================================
``name``       instance name, ``spare_iNN_`` and the role
``island``     island name, ``spare_iNN``
``kind``       role within the island (``nand2_0``, ``aoi22``, ``flop``, ``tielo``)
``master``     cell master
``x_um``       x of the cell's lower-left corner, um
``y_um``       y of the cell's lower-left corner, um
``orient``     orientation (``N`` or ``FS``, after the row)
``pins``       each input with its tie net (``A=spare_i07_hi``), ``-`` for a tie
=============  ==================================================================

For a metal-only fix, the chip team picks the nearest island that holds the
kinds needed, cuts the spare's inputs from the island's tie net and connects
them to the fix's nets, and connects the spare's output. An input that the
fix does not need can stay on its tie. Everything is routed on metal and
vias only. A flop used as a register takes its clock and scan connections
as they stand, and its ``QN`` output, which already drives the next scan
input, is connected to the fix's load as well.
