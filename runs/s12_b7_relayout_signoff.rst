S12 and B7: sign-off of the 1.3 layouts
=======================================

Both were ``make signoff SIGNOFF_ARGS=--record`` (with ``REVISION=revb`` for
B7) on commit ``911565d``, at 8 threads, with the layouts built by the flow
of that commit: the folded RTL, the spare islands, the bit-slice gate
copies with their slice leaves on BUFx16f, and hold repaired ahead of the
setup repair. The ECO stage found empty change lists in both revisions.
S12 took 29 minutes and B7 22 minutes; they ran side by side for most of
B7.

.. code-block:: text

   SIGNOFF FAIL tern_cfl (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
     fail i4_eco_cut_net_unlisted: the command exited with 0 and did not print 'def_wires: FAIL'
     error p12_hold_margin_at_gap: the command prints 'endpoints under 6 ps of hold' without the fault too
   SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: antenna, levels, record

In S12 the s1 fault (spare lattice for 30 um) was caught by the spare check
of the placement, and the twelve earlier faults that still apply were
caught. Two faults did not fit the 1.3 layout. I4's hold item asked for
12 ps at ``u_issue.is_data[294]`` SI, which has 16.7 ps now, so the ECO stage
had nothing to do; it now asks for 30 ps. P12's command printed the 6 ps
check's summary, its ``says`` words, on the clean copy as well; it now
prints its own words only on failure. Commit ``9ecba8a`` holds both. B7's
faults, P9's among them, were all caught.

Every own check passed in both runs:

.. code-block:: text

   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 26803 logic cells, worst 24.06 um to a nor2 (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file
   hold_margin    PASS  tern_cfl         0 of 19733 endpoints under 6 ps of hold
   clock          PASS  7_eco.def        clk insertion max 348.3 ps (limit 350), slot macro lead 86.4 to 139.2 ps (limits 50 to 150), 8245 flops
   floorplan      PASS  7_eco.def        utilization 43.56% of the core (44.0 +- 1.0); floorplan check: passed

   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 27433 logic cells, worst 24.03 um to a flop (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file and build/tern_cfl/7_eco.v
   hold_margin    PASS  tern_cfl_revb    0 of 19733 endpoints under 6 ps of hold
   clock          PASS  7_eco.def        clk insertion max 337.5 ps (limit 350), slot macro lead 80.0 to 125.1 ps (limits 50 to 150), 8245 flops
   floorplan      PASS  7_eco.def        utilization 47.48% of the core (48.0 +- 1.0); floorplan check: passed

The worst setup path at SS is, as in releases 1.1 and 1.2, the increment of
a 32-bit counter in ``cfl_regs``:

.. code-block:: text

   Startpoint: u_regs.g_counter[2].value[0]$_DFF_P_
   Endpoint: u_regs.g_counter[2].value[31]$_DFF_P_
     0.2666 ^ u_regs.g_counter[2].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
     0.3022 ^ u_regs.g_counter[2].value[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ... 22 stages of OR2 and NOR2 ...
                                        0.0460   slack (MET)

The worst hold at FF, 8.0 ps, ends on a scan link of the emit window
(``u_merge.wr_bank[3]`` to ``u_emit.entry_bank[2][0]``).

.. list-table:: Main figures (sign-off report), ps unless stated
   :header-rows: 1

   * - figure
     - S12, base
     - B7, Revision B
   * - setup at SS, TT, FF (``func``)
     - +46.0, +208.9, +258.6
     - +63.6, +209.0, +257.7
   * - hold at FF and SS, both modes
     - +8.0, +25.7
     - +7.8, +26.1
   * - port skew at SS (``clk``)
     - 35.6, at ``u_emit.rec_data[219]``
     - 31.7, at ``u_emit.rec_data[145]``
   * - clock slew at TT
     - 25.8
     - 27.1
   * - placed cells, cell area (um2)
     - 29,725, 5,331
     - 30,233, 5,315
   * - power at the workload, TT (mW)
     - 139.3
     - 139.1
   * - static IR drop
     - 2.76% (19.3 mV)
     - 2.77% (19.4 mV)
   * - hold cells (``make hold-buffers``)
     - 950, 11 on the merge stages
     - 726, 1 on the merge stages

The port skew is under the limit of 48.5 ps but did not come back near the
7.3 and 6.0 ps of release 1.1: the worst port registers are the record
register's, whose gate copies hang on the emit group's slice leaves (run C3).

``runs/signoff.csv`` was written by both runs (``--record``), and the rows
of the removed ``list_depth`` configurations were dropped from it. The
layout pictures are ``doc/layout.png`` (base) and ``runs/b7_final.png``, and
``runs/b7_spares.png`` shows Revision B's spare islands.

Not run: the ECO change lists were not written again from these layouts;
they stay empty, as the 6 ps check of both runs confirms.
