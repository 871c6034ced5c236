R11: release 1.4.1
==================

``make release THREADS=8`` on commit ``4885f15`` in a clean clone with an
empty ``build/``, one whole run, 70 minutes (13:57 to 15:07). It built both
1.3 layouts from the RTL, compared them with release 1.3's sums, built the
patched copy and its synthesis, ran the spare-cell ECO stage on each 1.3
layout, signed off both ECO layouts with the release bars and their own
checks, ran the held-layer configuration of each (``--only
frozen,faults``), and wrote the sums of the uncommitted deliverables.

The 1.3 layouts came out equal to the sums of run R8
(``runs/release_1_3.sha256``), ten files of ten:

.. code-block:: text

   build/tern_cfl/7_eco.odb: OK
   ...
   build/tern_cfl_revb/7_eco.spef: OK

Sign-off of the ECO layouts:

.. code-block:: text

   SIGNOFF FAIL tern_cfl_credit_err (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   SIGNOFF FAIL tern_cfl_revb_credit_err (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   FAIL  faults       8 of 10 items passed
           fail f14_net_on_held_layer: no item of frozen:layer/M8 went from pass to fail ... [open: tool: ...]
           fail f141_strap_on_m5: no item of frozen:layer/M5 went from pass to fail ... [open: tool: ...]

In each, the one failed check is ``faults``, on the two strap faults on an
excepted net, the ``tool:`` rows of ``signoff/pending``: ``frozen``'s
``except`` lifts every held layer of the nets that it names. With
``--release`` an open row does not pass, so the verdict is FAIL where S15,
without the release bars, gave OPEN. Every other check passed, ``frozen``
18 of 18 among them (``layer/M1`` with the 22 excepted nets), and so did
every other fault: in Revision B P13 (with its own patch, run E4) by
``equiv``, the resized spare by ``frozen:base_layers``, the M1 wire on an
untouched net by ``frozen:layer/M1``, the M5 strap and the M1 wire on an
excepted net by the own check ``masks``, and the three RTL faults by
``bench``. ``record`` passed 20 of 20 in each, against the rows of S15 and
B9 in ``runs/signoff.csv``; goals 9 of 9 (cells added, removed, resized and
moved 0; nets rerouted 24 in the base and 23 in Revision B).

Held-layer runs, V4 to M9 on every net with no exception:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 74 s
   PASS  faults       2 of 2 items passed, 269 s
   SIGNOFF PARTIAL tern_cfl_credit_err_held (not signed off): 2 passed; not run: ...
   PASS  frozen       16 of 16 items passed, 72 s
   PASS  faults       2 of 2 items passed, 247 s
   SIGNOFF PARTIAL tern_cfl_revb_credit_err_held (not signed off): 2 passed; not run: ...

   f14_net_on_held_layer  caught by frozen:layer/M8: 1 changes: credit_err_next (wire 64 new at 112.714 270.135)
   f141_strap_on_m5       caught by frozen:layer/M5: 1 changes: credit_err_next (wire 24 new at 112.914 269.935)

(base; Revision B's at 245.835 and 245.635.)

Own checks, all PASS in both:

.. code-block:: text

   base        cells SLVT 1.03% of 29725 cells; clock insertion max 348.3 ps, slot macro lead 86.4 to 139.2 ps;
               utilization 43.56%; spares 10 used, reach 35.59 um (oai22); chains 8 of 1041 to 1043;
               hold_margin 0 of 19734 under 6 ps; masks 6 of 46 layers changed: M2 V1 V2 M3 V3 M4
   Revision B  cells SLVT 1.53% of 30233 cells; clock insertion max 337.5 ps, slot macro lead 80.0 to 125.1 ps;
               utilization 47.48%; spares 10 used, reach 35.05 um (aoi22); chains as the base's;
               hold_margin 0 of 19734 under 6 ps; masks 6 of 46 layers changed: M2 V1 V2 M3 V3 M4

Main figures, ps: setup at SS, TT and FF in ``func`` +46.0, +205.5 and
+255.3 (base) and +63.6, +202.0 and +252.0 (Revision B); hold at FF +8.0
and +7.8, at SS +25.7 and +26.1; shift setup at SS +839.8 and +832.4; the
flag's D +238.6 setup at SS and +30.3 hold at FF (base), +225.9 and +38.6
(Revision B); port skew 35.6 and 31.7; power 139.3 and 139.1 mW; static IR
drop 2.76% and 2.77%. These equal S15's and B9's.

The sums that it wrote are ``runs/release_1_4_1.sha256``. The ECO layouts
(``8_eco.odb``, ``.def``, ``.spef`` and ``.gds`` of both revisions) equal
those of the main checkout's builds on this machine, made at commits
``a261a16`` to ``4885f15`` and signed off there in B9, so the stage changes
of run E4 and the tool hook left them as they were. ``make release`` exits
2 because the ECO sign-offs fail. ``make ECO=credit_err hold-buffers`` on
those builds counted 950 hold cells in the base (11 on the merge stages)
and 726 in Revision B (1), all of the flow, none of the ECO.
