S14, S15 and B9: sign-off of the credit_err ECO on six masks
============================================================

The ECO layouts of release 1.4.1 (``8_eco``, made by the stage of run E3)
were signed off with ``make ECO=credit_err signoff`` in each revision's
build folder, at 8 threads, one run at a time, on the 1.3 layouts whose
sums equal release 1.3's.

S14: the first base run
-----------------------

S14 (commit ``24aae64``, 27 minutes) ended SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  frozen       17 of 18 items passed, 208 s
           fail listed: 1 frozen.except names that match no change: _11778_
           note: layer/M1: frozen.except allows 22 changes
   FAIL  faults       6 of 9 items passed, 593 s
           error p13_flag_after_port_reset: the fault's build failed, ...: spare_eco: no instance u_regs.read_hold\[3\]$_DFF_P_
           fail f14_net_on_held_layer: no item of frozen:layer/M8 went from pass to fail
           fail f141_strap_on_m5: no item of frozen:layer/M5 went from pass to fail

* ``_11778_``'s new ``VIA12`` on ``spare_i60_nand2_0/A`` lands where the tie
  net's via was, and ``frozen`` takes a via in the same place as no change,
  whatever its net. The exceptions are now the nets of the connections
  whose pin vias change against every net's vias of the start layout
  (``reports/credit_err.pin_vias.tsv``), 22 in each revision.
* The P13 fault's moved pin is on ``read_hold[3]``, a name with brackets,
  which the stage's trial looked up again by its database name; it now
  does so without escaping the name a second time.
* ``except`` names nets and lifts every held layer of them: the M5 and M8
  straps on ``credit_err_next``, an excepted net, passed ``frozen``
  (``layer/M5: frozen.except allows 1 changes``). An ``except`` on the
  failure's text (``"* (VIA12 *"``), tried with ``--only frozen``, matched
  nothing. The exception cannot be held to M1, so the two strap faults are
  open as ``tool:`` rows in ``signoff/pending``, and the own check
  ``masks`` is planted the M5 strap too (``f141_strap_on_m5_masks``).

The ECO stage ran again in both revisions after the first two changes and
wrote ``8_eco.odb``, ``.def`` and ``.spef`` byte for byte as before.

S15 and B9
----------

S15 (base) and B9 (Revision B) were ``make ... signoff SIGNOFF_ARGS=--record``
on commit ``a261a16``, S15 on the first machine and B9 on its replacement,
whose 1.3 layouts, built again from the RTL, equalled release 1.3's sums
ten files of ten. B9's one command built both 1.3 layouts, the patched
copy, the ECO stage and the sign-off from 12:28 to 13:10.

.. code-block:: text

   SIGNOFF OPEN tern_cfl_credit_err (not signed off): 30 passed; open: faults; not applicable: antenna, levels, record
   SIGNOFF FAIL tern_cfl_revb_credit_err (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

B9's ``faults`` failed on the P13 fault as well as the two open rows:

.. code-block:: text

   ERROR faults       7 of 10 items passed, 572 s
           error p13_flag_after_port_reset: the fault's build failed, ...: spare_eco: no free spare oai22 for read closes on M2-M4

In Revision B ``read_hold[3]``'s D meets its net through V4 and M5, and
the stage could not take a pin off a net with wire above M4. Run E4 holds
what followed: the stage now trims such a pin in a trial of its own and
refuses the trim off M2 to M4, which it does here, and Revision B plants
P13 with a patch that lets that fault's layout change V4 and M5, caught by
``equiv`` when run alone. The release run R11 signs off both layouts with
it.

In both, ``frozen`` passed all 18 items (ports, pins, pin order, outline,
clock tree, base layers, and the layers M1, V4 to V8 and M5 to M9, with
``layer/M1: frozen.except allows 22 changes``), the goals passed (no cell
added, removed, resized or moved; nets rerouted 24 in the base, 23 in
Revision B, at most 30), and ``equiv`` and ``rtl`` passed. In S15 eight of the ten
faults were caught, and in B9 seven; the two strap faults on an excepted
net are the open ``tool:`` rows:

.. code-block:: text

   fail f14_net_on_held_layer: no item of frozen:layer/M8 went from pass to fail ... [open: tool: ...]
   fail f141_strap_on_m5: no item of frozen:layer/M5 went from pass to fail ... [open: tool: ...]

Own checks, base:

.. code-block:: text

   spares         PASS  8_eco.def        PASS 67 islands, 871 spare cells, 10 used, 26803 logic cells, reach of free spares 35.59 um (oai22) (reported, not held on an ECO layout)
   hold_margin    PASS  tern_cfl_credit_err 0 of 19734 endpoints under 6 ps of hold
   masks          PASS  8_eco.gds        6 of 46 layers changed, all among M2 M3 M4 V1 V2 V3: M2 V1 V2 M3 V3 M4

Own checks, Revision B (B9): every one passed but ``chains``, which could
not run, since the base ECO netlist that it compares with had not been
built on the new machine ("missing build/tern_cfl_credit_err/8_eco.v");
the chain check of Revision B now builds it first, and passed (8 chains of
1041 to 1043 elements) when run after.

.. code-block:: text

   spares         PASS  8_eco.def        PASS 67 islands, 871 spare cells, 10 used, 27433 logic cells, reach of free spares 35.05 um (aoi22) (reported, not held on an ECO layout)
   chains         FAIL  8_eco.v          missing build/tern_cfl_credit_err/8_eco.v
   hold_margin    PASS  tern_cfl_revb_credit_err 0 of 19734 endpoints under 6 ps of hold
   masks          PASS  8_eco.gds        6 of 46 layers changed, all among M2 M3 M4 V1 V2 V3: M2 V1 V2 M3 V3 M4


The flag's D and ``read_hold[3]``'s D, from the sign-off timing
(``timing/func/*/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - endpoint, check
     - worst start
     - base 1.4 / 1.4.1
     - Revision B 1.4 / 1.4.1
   * - flag D, setup at SS
     - ``crd_return``
     - +238.7 / +238.6
     - +229.6 / +225.9
   * - flag D, hold at FF
     - ``crd_return``
     - +30.2 / +30.3
     - +37.4 / +38.6
   * - ``read_hold[3]`` D, setup at SS
     - port reset synchronizer
     - +483.1 / +483.2
     - +487.3 / +487.0
   * - ``read_hold[3]`` D, hold at FF
     - a counter bit
     - +44.3 / +44.6
     - +42.3 / +42.6

.. list-table:: Main figures, ps unless stated (1.4 from S13 and B8)
   :header-rows: 1

   * - figure
     - base 1.4 / 1.4.1
     - Revision B 1.4 / 1.4.1
   * - setup, ``func``, SS / TT / FF
     - +46.0 / +206.8 / +255.4 and +46.0 / +205.5 / +255.3
     - +63.6 / +203.1 / +252.3 and +63.6 / +202.0 / +252.0
   * - hold, FF / SS
     - +8.0 / +25.7 and +8.0 / +25.7
     - +7.8 / +26.1 and +7.8 / +26.1
   * - port skew
     - 35.6 and 35.6
     - 31.7 and 31.7
   * - ``clk`` insertion (own check)
     - 348.3 and 348.3
     - 337.5 and 337.5
   * - power at the workload, TT
     - 139.3 and 139.3 mW
     - 139.1 and 139.1 mW
   * - static IR drop
     - 2.76% and 2.76%
     - 2.77% and 2.77%
   * - masks that change
     - 12 and 6
     - 12 and 6
   * - nets changed (goal 30)
     - 23 and 24
     - 23 and 23

``record`` wrote the figures of both runs to ``runs/signoff.csv``. Not run:
the release bars, which the release run applies.

The pictures ``runs/s15_credit_err.png`` and ``runs/b9_credit_err.png`` were
drawn by ``make ECO=credit_err spare-picture`` (``scripts/spare_picture.py
--start``) from each ECO DEF against its 1.3 DEF. Their legend sums the
route pieces of the touched nets that the 1.3 DEF lacks, each piece whole,
so a piece that was split or lengthened counts in full, and a via is
counted where none stood before: Revision B's legend gives M2 58.0, M3
146.4 and M4 57.2 um and V1 33, where the stage's report, which compares
each track's intervals and each via, gives 56.1, 148.4, 56.3 um and 36 vias
added. The stage's report is the figure of the release notes.
