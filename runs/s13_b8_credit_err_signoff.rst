E2, S13 and B8: the credit_err ECO on the spares, and its sign-off
==================================================================

E2: trials of the spare-cell ECO stage
--------------------------------------

The stage (``flow/lib/spare_eco.tcl`` with ``flow/tern_cfl/credit_err.tcl``)
ran on the 1.3 ``7_eco`` databases of both revisions, whose sums equalled
release 1.3's (run R8), at 8 threads; each run took under a minute. The
first run stopped on a query (a glob that did not match the escaped
brackets of a register name) and the second on ``ODB-0372``, since the
islands' tie nets are dont_touch; the stage now lifts the flag for each
connection alone. The third found every net by query, in both revisions
the same synthesis nets behind other repair buffers:

.. code-block:: text

   spare_eco: signal crd          net7323        credit_error term at _25946_/A1
   spare_eco: signal none_out     _11778_        credit_error term at _25946_/A2
   spare_eco: signal init         net541         credit_error term at _25946_/A3
   spare_eco: signal rst          net2760        clk reset, beside write data bit 2 at _26376_
   spare_eco: signal status       _11622_        STATUS select, a term of the write select at _38271_
   spare_eco: signal status_n     net2028        STATUS read select in read_hold[2]'s next state, complement
   spare_eco: signal write        _11436_        write access, the other term of the STATUS write select at _38271_
   spare_eco: signal data3_n      _00255_        QN of access_wdata[3], complement
   spare_eco: signal value_a2     _11641_        part of the read value's complement at _26120_/A2, ahead of the port reset term
   spare_eco: 10 spares used, 23 nets routed again

Revision B found ``net4114``, ``net6124`` and ``net4655`` for ``crd``,
``init`` and ``rst`` and the same nets otherwise. The detailed router left
no marker, and ``scripts/def_wires.py`` found every wire change on the 23
touched nets and 31,836 (base) and 32,344 (Revision B) nets unchanged. The
longest new net is ``credit_err_read_n``, 35.1 and 35.7 um half-perimeter,
from the second island's ``OAI22`` to island i60, so no spare buffer was
needed.

A first sign-off of the base ECO layout (timing, equivalence and
``frozen``) found the timing of 1.3 unchanged and ``equiv`` passing, and
two faults of the configuration: the frozen start cannot be the 1.3
``.odb``, since the sign-off command's OpenROAD reads no database of the
flow's newer schema (``incompatible database schema revision 0.139 >
0.129``), so it is the 1.3 DEF; and ``frozen`` fails layer M1 on each new
``VIA12`` (below). A first run of the planted faults caught P13's fault
(``equiv``) and the M8 strap (``frozen``); the resized spare stopped its
build on ``ODB-0368`` (the spare is dont_touch), and the fault now lifts
the flag before the resize.

The ``frozen`` item M1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check fails ``layer/M1`` with 23 changes, one
``VIA12`` on a cell pin for each touched net:

.. code-block:: text

   fail layer/M1: 23 changes: _00255_ (VIA12 new at 112.455 269.811), _11436_ (VIA12 new at 112.563 270.189), ...

Every spare input and output is an M1 pin, so any connection to a spare
takes a ``VIA12`` onto it. A comparison of the 1.3 and 1.4 GDS files
(merged M1, 19/0, flattened, XOR area 0; and ``scripts/mask_diff.py``,
which finds 287 via instances changed and the M1 geometry unchanged) shows
that the M1 mask does not change: the vias' M1 enclosures lie on the pins.
The item stays open in ``signoff/pending`` with a reason that starts with
``tool:``, and the own check ``masks`` stands in: it fails on a change of
any layer but M2 to M7 and V1 to V6.

S13 and B8
----------

Both were ``make ECO=credit_err signoff SIGNOFF_ARGS=--record`` (with
``REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err`` for B8) on
commit ``0d306da`` at 8 threads, with ``ECO_START_READY=1`` on the 1.3
layouts of runs S12 and B7 (sums as in R8). The ECO stage ran again in S13
after its list of touched nets was renamed, with the same result. S13 took
17 minutes and B8 18 minutes, one after the other.

.. code-block:: text

   SIGNOFF OPEN tern_cfl_credit_err (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record
   SIGNOFF OPEN tern_cfl_revb_credit_err (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

The one open item in each is ``frozen``'s ``layer/M1``; the other ten
``frozen`` items passed (ports, pins, pin order, outline, clock tree, base
layers, V7, M8, V8, M9), and so did the goals: cells added, removed,
resized and moved 0, nets rerouted 23 (at most 30). ``equiv`` proved both
layouts against the resynthesized patched netlist, and ``rtl`` against the
patched RTL. The four planted faults were caught in both runs: P13's flag
after the port reset term (``equiv``), the resized spare
(``frozen:base_layers``), the M8 strap (``frozen:layer/M8``) and the
clear-over-set RTL (``bench``). ``record`` wrote 18 figures of each run to
``runs/signoff.csv``.

Every own check passed in both runs:

.. code-block:: text

   scan_shift     PASS  8_eco.v          8 chains of 1041 to 1042 flops shift 256 bits with their parity
   clock          PASS  8_eco.def        clk insertion max 348.3 ps (limit 350), slot macro lead 86.4 to 139.2 ps (limits 50 to 150), 8245 flops, ...
   spares         PASS  8_eco.def        PASS 67 islands, 871 spare cells, 10 used, 26803 logic cells, reach of free spares 35.15 um (oai22) (reported, not held on an ECO layout)
   hold_margin    PASS  tern_cfl_credit_err 0 of 19734 endpoints under 6 ps of hold
   masks          PASS  8_eco.gds        12 of 46 layers changed, all among M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

   clock          PASS  8_eco.def        clk insertion max 337.5 ps (limit 350), slot macro lead 80.0 to 125.1 ps (limits 50 to 150), 8245 flops, ...
   chains         PASS  8_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file and build/tern_cfl_credit_err/8_eco.v
   hold_margin    PASS  tern_cfl_revb_credit_err 0 of 19734 endpoints under 6 ps of hold
   masks          PASS  8_eco.gds        12 of 46 layers changed, all among M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The new endpoint, the flag's D, brings the count from 19,733 to 19,734.
Its paths and those of ``read_hold[3]``'s D, from the sign-off timing
(``timing/func/*/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - endpoint, check
     - worst start
     - base
     - Revision B
   * - flag D, setup at SS
     - ``crd_return``
     - +238.7
     - +229.6
   * - flag D, hold at FF
     - ``crd_return``
     - +30.2
     - +37.4
   * - ``read_hold[3]`` D, setup at SS
     - port reset synchronizer
     - +483.1
     - +487.3
   * - ``read_hold[3]`` D, hold at FF
     - a counter bit
     - +44.3
     - +42.3

The plan estimated 120 to 150 ps left on the ``crd_return`` path at SS.

.. list-table:: Main figures (sign-off report and own checks), ps unless stated; 1.3 from S12 and B7
   :header-rows: 1

   * - figure
     - base 1.3 / 1.4
     - Revision B 1.3 / 1.4
   * - setup, ``func``, SS / TT / FF
     - +46.0 / +208.9 / +258.6 and +46.0 / +206.8 / +255.4
     - +63.6 / +209.0 / +257.7 and +63.6 / +203.1 / +252.3
   * - hold, FF / SS
     - +8.0 / +25.7 and +8.0 / +25.7
     - +7.8 / +26.1 and +7.8 / +26.1
   * - port skew
     - 35.6 and 35.6
     - 31.7 and 31.7
   * - ``clk`` insertion (own check)
     - 348.3 and 348.3
     - 337.5 and 337.5
   * - hold cells (``make hold-buffers``)
     - 950 and 950 (ECO share 0)
     - 726 and 726 (ECO share 0)
   * - power at the workload, TT
     - 139.3 and 139.3 mW
     - 139.1 and 139.1 mW
   * - static IR drop
     - 2.76% and 2.76%
     - 2.77% and 2.77%
   * - cell area, utilization
     - 5,331 um2, 43.56%, unchanged
     - 5,315 um2, 47.48%, unchanged
   * - bench: updates, records per cycle, backlog, latency
     - 0.796, 0.796, 0.734, 9 cycles
     - the same bench

The worst setup and hold paths are those of 1.3. The TT and FF setup slack
moved by 2 to 6 ps, since the nets that gained a load (``crd_return``'s
net to the ``CREDIT_ERRORS`` gate among them) were routed again.

Pictures: ``runs/s13_credit_err.png`` and ``runs/b8_credit_err.png`` show
the used spares and the touched nets, with the whole block, the area of
the change and the two islands close up.

Not run: gate-level simulation of the ECO netlists beyond sign-off's
``gatesim`` (24 of 24 in each run); the project's own ``make equiv`` on the
ECO netlists.
