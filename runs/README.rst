Runs
====

Each row is one run of the flow that decided something. Setup slacks are at
the SS corner in mode ``func`` (ideal clocks before the tree), hold slacks
the worst of both modes at FF, in ps. Area is the standard-cell area with
taps, without the 22,906 um2 of macros. A record of each run stands beside
this table. ``signoff.csv`` holds the main figures of the last whole
sign-off run of each revision, written by the sign-off command. Runs whose
names begin with B are of Revision B. Runs H2 and H3 count the hold cells of
the layouts by class, and run M1 compares each hold repair with sign-off;
they are not runs of the flow. Runs T1 and T2 are trials of the
list_depth ECO stage, S11 and B6 the sign-off of its layouts, and W1 the
bench's backlog run. R7 rebuilt releases 1.1 and 1.2 at their commits, I17
and I18 trace two items of run W1 in the bench and the model, C3 holds the
trials of the 1.3 clock tree, P3 the logic checks of the 1.3 placement, and
S12 and B7 the sign-off of the 1.3 layouts, and R8 the release 1.3 run.
I22 wrote both ECO change lists again, with the sums of their layouts, and
ran the ECO stage on them. E2 holds the trials of the spare-cell ECO stage
of release 1.4, S13 and B8 the sign-off of its two layouts, and R9 the
release 1.4 run. W2 holds the trials of the ``credit_err`` patch's bench.
E3 holds the trials of the spare-cell ECO stage of release 1.4.1 on six
masks and E4 its trim of a pin that leaves a net with wire above M4, R10
the rebuild of release 1.4 at its commit, S14, S15 and B9 the sign-off of
the 1.4.1 layouts, and R11 the release 1.4.1 run. V1 holds the bench,
coverage, mutants and planted RTL faults of the 1.5 RTL, C4 the trace of
the slice nets of the 1.3 tree and C5 the trials of the 1.5 tree, R12 and
R13 the rebuilds of releases 1.4.1 and 1.4 at their commits, S16, B10 and
B11 the sign-off of the 1.5 layouts, R14 the release 1.5 run, and R15
its rebuild at its commit. S17, S18 and B12 are the sign-off of both
layouts after the register-port mend, and S19 and B13 the sign-off of the
same layouts, built again, with the own check ``index_range``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - placement
     - -56.1
     - -571.7
     - not run
     - not run
     - not run
     - not recorded
     - p1_flag_lookup.rst
   * - P2
     - placement
     - 0 (+61.2)
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 5,161
     - p2_placed_trial_netlist.rst
   * - C1
     - routing, fill
     - +55.2
     - 0
     - -77.7 (shift)
     - 0
     - 0
     - not recorded
     - c1_first_full_pass.rst
   * - C2
     - routing, fill
     - +48.0
     - 0
     - +9.4
     - 0
     - 0
     - 5,839
     - c1_first_full_pass.rst
   * - G1
     - global route
     - +46.5
     - 0
     - +10.0
     - 16 edges (reduced capacity)
     - not run
     - 5,839
     - g1_route_adjustments.rst
   * - S1
     - whole sign-off
     - +55.5
     - 0
     - +9.5
     - 0
     - 0
     - 5,839
     - s1_first_signoff.rst
   * - S2
     - whole sign-off
     - +54.4
     - 0
     - +9.0
     - 0
     - 0
     - 5,601 (cells)
     - s2_second_signoff.rst
   * - F1
     - detailed route
     - not run
     - not run
     - not run
     - 0
     - 274
     - not recorded
     - f1_core_resize.rst
   * - S3
     - whole sign-off, stopped
     - pass
     - 0
     - pass
     - 0
     - 0
     - not recorded
     - s4_signoff_pass.rst
   * - S4
     - whole sign-off, PASS
     - +40.2
     - 0
     - +1.7
     - 0
     - 0
     - 5,596 (cells)
     - s4_signoff_pass.rst
   * - F2
     - routing, fill
     - +53.8
     - 0
     - +8.3
     - 0
     - 0
     - 5,840
     - f2_core_at_44.rst
   * - S5
     - whole sign-off, stopped
     - pass
     - 0
     - pass
     - 0
     - 0
     - not recorded
     - f2_core_at_44.rst
   * - S6
     - whole sign-off, PASS
     - +62.7
     - 0
     - +8.0
     - 0
     - 0
     - 5,623 (cells)
     - f2_core_at_44.rst
   * - S7
     - whole sign-off, PASS
     - +62.7
     - 0
     - +8.0
     - 0
     - 0
     - 5,623 (cells)
     - b1_revision_b.rst
   * - B1
     - Revision B, whole sign-off, FAIL (frozen)
     - +44.9
     - 0
     - +8.5
     - 23 edges (reduced capacity)
     - 0
     - 5,627 (cells)
     - b1_revision_b.rst
   * - B2
     - Revision B, whole sign-off, PASS
     - +66.2
     - 0
     - +0.2
     - 23 edges (reduced capacity)
     - 0
     - 5,636 (cells)
     - b1_revision_b.rst
   * - H1
     - routing, fill (both outlines)
     - +56.1, +60.3
     - 0
     - +13.0, +13.2 (flow)
     - not noted
     - 0
     - not recorded
     - b1_revision_b.rst
   * - S8
     - whole sign-off, PASS (with B3)
     - +62.7
     - 0
     - +8.0
     - 0
     - 0
     - 5,623 (cells)
     - b1_revision_b.rst
   * - B3
     - Revision B, whole sign-off, PASS
     - +66.2
     - 0
     - +0.2
     - 23 edges (reduced capacity)
     - 0
     - 5,636 (cells)
     - b1_revision_b.rst
   * - F3
     - routing, probe runs at 4 threads (base and Revision B)
     - +49.2 (flow, rule's place)
     - 0
     - +6.9 (flow)
     - 0
     - 0 at the rule's place, 183 to 411 markers elsewhere
     - not recorded
     - f3_list_macro_pins.rst
   * - K1
     - routing, fill, probe runs at 4 threads (Revision B)
     - +48.2, +71.8 (flow)
     - 0
     - +4.0, +9.0 (flow)
     - 0
     - 0
     - not recorded
     - k1_port_register_skew.rst
   * - X1
     - final stage on copies of B3 (both outlines)
     - +66.1, +62.6 (flow, agrees with sign-off)
     - 0
     - -0.2, +7.9 (flow)
     - not run
     - 0
     - unchanged
     - x1_final_extraction.rst
   * - E1
     - ECO stage on B3 (Revision B), sign-off timing
     - +66.2
     - 0
     - +6.4
     - not run
     - 0 (sign-off routing)
     - B3 and 3 cells
     - e1_eco_stage.rst
   * - E2
     - ECO stage in the flow, both outlines
     - as S9 and B4
     - 0
     - +8.9, +6.6
     - not run
     - 0
     - 0 and 2 cells added
     - e1_eco_stage.rst
   * - S9
     - whole sign-off, PASS
     - +57.4
     - 0
     - +8.9
     - 0
     - 0
     - 5,630 (cells)
     - s9_b4_closure.rst
   * - B4
     - Revision B, whole sign-off, PASS
     - +46.4
     - 0
     - +6.6
     - 0
     - 0
     - 5,689 (cells)
     - s9_b4_closure.rst
   * - R1
     - release run, base PASS, Revision B FAIL (faults)
     - +57.4, +46.4
     - 0
     - +8.9, +6.6
     - 0
     - 0
     - as S9 and B4
     - r1_release.rst
   * - R2
     - release run, base PASS, Revision B FAIL (faults)
     - +57.4, +46.4
     - 0
     - +8.9, +6.6
     - 0
     - 0
     - as S9 and B4
     - r1_release.rst
   * - R3
     - release run, PASS for both
     - +57.4, +46.4
     - 0
     - +8.9, +6.6
     - 0
     - 0
     - as S9 and B4
     - r1_release.rst
   * - M1
     - hold repairs against sign-off, 1.0 and first 1.1 layouts
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - m1_repair_gap.rst
   * - L1
     - base to detailed routing, update capture lead 19.6 ps
     - +37.6 (global route)
     - 0
     - +10.7 (global route)
     - 0
     - 0
     - not recorded
     - l1_update_capture_lead.rst
   * - S10
     - release 1.1 base, whole sign-off, PASS
     - +55.1
     - 0
     - +8.0
     - 0
     - 0
     - 5,254 (cells)
     - h3_hold_recovery.rst
   * - B5
     - release 1.1 Revision B, whole sign-off, PASS
     - +59.3
     - 0
     - +7.0
     - 0
     - 0
     - 5,310 (cells)
     - h3_hold_recovery.rst
   * - H3
     - hold cells of S10 and B5 by class
     - as S10 and B5
     - 0
     - as S10 and B5
     - not applicable
     - not applicable
     - as S10 and B5
     - h3_hold_recovery.rst
   * - R4
     - release 1.1 run, PASS for both
     - +55.1, +59.3
     - 0
     - +8.0, +7.0
     - 0
     - 0
     - as S10 and B5
     - h3_hold_recovery.rst
   * - W1
     - bench, backlog run on the 1.1 RTL and with R4's fault
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - w1_backlog_run.rst
   * - T1
     - list_depth ECO stage on the base 1.1 layout, trials
     - -166.6 (first), +54.3
     - 0
     - +7.8
     - 0
     - 0
     - not recorded
     - t1_list_depth_trial.rst
   * - T2
     - T1 with P7's fault, ``frozen`` and ``goals`` by hand
     - not run
     - not run
     - not run
     - 0
     - 0
     - not recorded
     - t1_list_depth_trial.rst
   * - S11
     - release 1.2 base ECO, whole sign-off, PASS but for a fault's words
     - +54.4
     - 0
     - +7.8
     - 0
     - 0
     - 5,267 (cells)
     - s11_b6_list_depth_signoff.rst
   * - B6
     - release 1.2 Revision B ECO, whole sign-off, PASS but for P6's fault
     - +58.9
     - 0
     - +7.0
     - 0
     - 0
     - 5,322 (cells)
     - s11_b6_list_depth_signoff.rst
   * - R5
     - release 1.2 run, stopped at the first ECO sign-off
     - as S10 and B5
     - 0
     - as S10 and B5
     - 0
     - 0
     - as S10 and B5
     - r6_release_1_2.rst
   * - R6
     - release 1.2 run, PASS for all four layouts
     - +55.1, +59.3, +54.4, +58.9
     - 0
     - +8.0, +7.0, +7.8, +7.0
     - 0
     - 0
     - as S10, B5, S11 and B6
     - r6_release_1_2.rst
   * - R7
     - releases 1.1 and 1.2 rebuilt at their commits, sums compared
     - as R4 and R6
     - 0
     - as R4 and R6
     - 0
     - not run
     - as R4 and R6
     - r7_rebuild_1_1_1_2.rst
   * - I17
     - bench's skipped clk edge traced (simulator and bench, no layout)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - i17_skipped_edge.rst
   * - I18
     - backlog rate against the cycle model (bench and model, no layout)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - i18_backlog_rate.rst
   * - C3
     - 1.3 trees and hold repair of the merge stages, trials to the final stage
     - +45.9 to +64.7 (final stage)
     - 0
     - +6.9 to +8.2 (flow, FF)
     - 0
     - 0
     - not recorded
     - c3_merge_hold.rst
   * - P3
     - 1.3 base placement, sign-off's equiv, rtl and structure
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - p3_placement_logic.rst
   * - S12
     - 1.3 base, whole sign-off, FAIL on two faults that no longer fitted
     - +46.0
     - 0
     - +8.0
     - 0
     - 0
     - 5,331 (cells)
     - s12_b7_relayout_signoff.rst
   * - B7
     - 1.3 Revision B, whole sign-off, PASS
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - 5,315 (cells)
     - s12_b7_relayout_signoff.rst
   * - R8
     - release 1.3 run, PASS for both revisions
     - +46.0, +63.6
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S12 and B7
     - r8_release_1_3.rst
   * - I22
     - 1.3 change lists written again, ECO stage of both revisions, files equal to R8's
     - +46.0, +63.6
     - 0
     - +8.0, +7.8
     - not recorded
     - 0
     - as S12 and B7
     - i22_change_list_sum.rst
   * - E2
     - spare-cell ECO ``credit_err`` on both 1.3 layouts, trials
     - +46.0, +63.6
     - 0
     - +8.0, +7.8
     - not recorded
     - 0
     - as S12 and B7
     - s13_b8_credit_err_signoff.rst
   * - S13
     - 1.4 base ECO layout, whole sign-off, OPEN on frozen's M1 alone (tool row)
     - +46.0
     - 0
     - +8.0
     - 0
     - 0
     - 5,331 (cells)
     - s13_b8_credit_err_signoff.rst
   * - B8
     - 1.4 Revision B ECO layout, whole sign-off, OPEN on frozen's M1 alone (tool row)
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - 5,315 (cells)
     - s13_b8_credit_err_signoff.rst
   * - R9
     - release 1.4 run, FAIL on frozen's M1 alone (tool row) for both ECO layouts
     - +46.0, +63.6
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S13 and B8
     - r9_release_1_4.rst
   * - W2
     - bench of the ``credit_err`` patch, with three planted faults and the read-after-edge variant
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - w2_credit_err_bench.rst
   * - E3
     - spare-cell ECO ``credit_err`` routed on M2 to M4, trials, base
     - not run
     - not run
     - not run
     - not run
     - 0 (stage's check)
     - as S12
     - e3_six_mask_routing.rst
   * - R10
     - release 1.4 rebuilt at its commit, 10 of 10 files equal to its sums
     - as S13 and B8
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S13 and B8
     - r10_rebuild_1_4.rst
   * - S14
     - sign-off of the base six-mask ECO layout, FAIL on frozen and faults
     - +46.0
     - 0
     - +8.0
     - 0
     - 0
     - as S12
     - s14_s15_b9_credit_err_six_masks.rst
   * - S15
     - sign-off of the base six-mask ECO layout, OPEN on the two strap faults (tool rows)
     - +46.0
     - 0
     - +8.0
     - 0
     - 0
     - as S12
     - s14_s15_b9_credit_err_six_masks.rst
   * - B9
     - sign-off of Revision B's six-mask ECO layout, FAIL on the P13 fault's build
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - as B7
     - s14_s15_b9_credit_err_six_masks.rst
   * - E4
     - the stage's trim of a pin on a net with upper wire, and P13 in Revision B
     - not run
     - not run
     - not run
     - not run
     - 0 (stage's check)
     - as S12 and B7
     - e4_trim_on_upper_nets.rst
   * - R11
     - release 1.4.1 run, FAIL on the two strap faults (tool rows) for both ECO layouts; held-layer runs catch both
     - +46.0, +63.6
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S12 and B7
     - r11_release_1_4_1.rst
   * - V1
     - bench, coverage and mutants of the 1.5 RTL, 13 of 13 RTL faults caught
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - v1_rtl_1_5.rst
   * - C4
     - trace of the slice nets of the 1.3 tree, both revisions, SS and FF
     - as S12 and B7
     - 0
     - as S12 and B7
     - 0
     - 0
     - as S12 and B7
     - c4_slice_net_trace.rst
   * - C5
     - 1.5 slice branches, trials x1 to x10 to the final stage, both revisions
     - +31.1 to +101.3 (final stage)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - c5_slice_branches.rst
   * - R12
     - release 1.4.1 rebuilt at its commit, 10 of 10 files equal to its sums
     - as S15 and B9
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S12 and B7
     - r12_rebuild_1_4_1.rst
   * - B10
     - 1.5 Revision B, whole sign-off, FAIL on fault I4, whose hold item the layout already met
     - +58.0
     - 0
     - +8.1
     - 0
     - 0
     - 5,295 (cells)
     - s16_b11_signoff_1_5.rst
   * - R13
     - release 1.4 rebuilt at its commit on a new machine, 10 of 10 files equal to its sums
     - as S13 and B8
     - 0
     - +8.0, +7.8
     - 0
     - 0
     - as S12 and B7
     - r13_rebuild_1_4.rst
   * - S16
     - 1.5 base, whole sign-off, FAIL on two faults' set-up (C5's needs, P12's margin)
     - +75.6
     - 0
     - +7.7
     - 0
     - 0
     - 5,306 (cells)
     - s16_b11_signoff_1_5.rst
   * - B11
     - 1.5 Revision B, whole sign-off, PASS (31 checks), own checks all pass
     - +58.0
     - 0
     - +8.1
     - 0
     - 0
     - 5,295 (cells)
     - s16_b11_signoff_1_5.rst
   * - R14
     - release 1.5 run from a clean clone, SIGNOFF PASS with the release bars in both revisions
     - +75.6, +58.0
     - 0
     - +7.7, +8.1
     - 0
     - 0
     - 5,306 and 5,295 (cells)
     - r14_release_1_5.rst
   * - R15
     - release 1.5 rebuilt at its commit by the script, 10 of 10 files equal to its sums
     - as R14
     - 0
     - as R14
     - 0
     - 0
     - as R14
     - r15_rebuild_1_5.rst
   * - S17
     - base after the register-port mend, whole sign-off, FAIL on one fault's set-up (I4's target out of reach)
     - +40.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,239 (cells)
     - s17_s18_b12_register_port.rst
   * - B12
     - Revision B after the register-port mend, whole sign-off, PASS (31 checks), own checks all pass
     - +72.3
     - 0
     - +7.3
     - 0
     - 0
     - 5,279 (cells)
     - s17_s18_b12_register_port.rst
   * - S18
     - S17's layout with I4's target mended, whole sign-off, PASS (31 checks, record 20 of 20), own checks all pass
     - +40.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,239 (cells)
     - s17_s18_b12_register_port.rst
   * - S19
     - S18's layout built again from the RTL, whole sign-off with the own check ``index_range``, PASS (30 checks), own checks all pass
     - +40.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,239 (cells)
     - s19_b13_index_range.rst
   * - B13
     - B12's layout built again from the RTL, whole sign-off with the own check ``index_range``, PASS (31 checks), own checks all pass
     - +72.3
     - 0
     - +7.3
     - 0
     - 0
     - 5,279 (cells)
     - s19_b13_index_range.rst
