Tern-CFL design review
======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it cycle by cycle, recomputed its area, timing, clock and power
budgets, and reported only faults they could show with a failing case. Every
finding was accepted and the plan was changed before the specification was
written. The last column names the run or check that covers each finding,
and is updated as the tests land.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot 5 is pushed into the empty list at edge 5 and slot 6 at edge 6,
       while slot 5 is popped at edge 6. The pop loads ``head`` from a
       ``next[5]`` read before it was written, so slot 6 is never sent and
       its flag stays set.
     - high
     - ``head_next`` is a register. A push into a one-entry list writes it
       directly, and a push and a pop on one edge with one entry leave the
       pushed slot as the only entry.
     - Murphi model of the dirty list (no error, and it stops on R1 with the
       fix turned off). Run ``test=single_entry``: a push and a pop on one
       edge at offsets −6 to +6, the model's R1 sequence at offsets −1 to +3,
       and three pushes on consecutive edges. Run ``test=bursts``: three
       pushes in one bank. Planted fault
       ``tests/faults/r1_one_entry_pop.patch`` fails run
       ``test=single_entry``.
   * - R2
     - An update to a clean slot in bank 0 with an empty list is written at
       edge 5, and later updates to bank 0 hold the bank, so ``rec_valid``
       rises at edge 15. In a model 12% of such cases exceed 10 cycles.
     - high
     - With the list and window empty and credit available, the record is
       taken from WR (or WB one edge later) with no bank read, and the slot
       is not pushed. Latency is 6 or 7 cycles.
     - Run ``test=latency``: 96 probes with same-bank traffic behind, and
       the write port loading on the write edge, worst 7 cycles. Goal
       ``bench_emit_latency_cycles``, measured at 9 with updates ahead (see
       R11). Planted fault ``tests/faults/r2_no_fast_path.patch`` fails run
       ``test=latency`` at 12 cycles.
   * - R3
     - ``SLOTS`` = 768 with bank = index[1:0] sends slot 3 to a missing bank.
       Any three-bank map stalls a read with probability 1/3, giving 0.75
       update per cycle before emits and 0.72 with them.
     - high
     - Bank = index[9:8], row = index[7:0]. ``SLOTS`` stays at 1,024, and 768
       would need a bank write buffer and a new review.
     - Run ``test=workload`` at ``SLOTS`` = 1,024 (0.796 update per cycle).
       Trial synthesis and placement at 1,024 slots in run records P1 and
       P2. Planted fault ``tests/faults/r3_three_banks.patch`` (768 slots)
       fails run ``test=workload`` on the slots above 767 that the testbench
       still writes, not on the update rate.
       Own check ``index_range`` runs the RTL at ``SLOTS`` = 768: updates at
       and above 768 are counted in ``INDEX_ERRORS`` and send no record.
   * - R4
     - Uniform input gives r = 1 − r/4 = 0.80, not the 0.83 first planned.
       At that load the emit, blocked behind the head's bank, sends 0.565
       record per cycle and about 300 slots stand in the list.
     - medium
     - A four-entry read-ahead window pops in order and reads each slot when
       its bank is free. The rates are derived from the reference model's
       cycle model (specification, Throughput).
     - Run ``test=workload``: 0.796 update and 0.796 record per cycle, goal
       ``bench_updates_per_cycle``. Run ``test=backlog``: 0.734 record per
       cycle on the 1.3 RTL with the list standing under full credit (run
       I18), against a bound of 0.70. The specification derives the bound
       from the project's cycle model (``tern_cfl_model.py --backlog``),
       which places it 4.2 standard deviations under the mean over 100 seeds
       and 0.106 above the best seed of the head alone, and
       ``tests/test_model.py`` holds it in eight seeds. The 0.772 record per
       cycle first given for the window came from a cycle model outside the
       project that breaks the specified rules (I18). Run
       ``test=bank_conflicts``: a list drains at one record per edge, a
       single emit read waits at most 7 edges under a same-bank stream, and
       a write between pop and read gives no second record. Planted fault
       ``tests/faults/r4_no_window.patch`` (the head alone is read) fails run
       ``test=backlog``, at 0.571 record per cycle on the 1.3 RTL (run I17).
   * - R5
     - During a counter read ``rst_n`` falls while the acknowledge crosses and
       clears the read-data hold, so ``reg_ack`` rises with ``reg_rdata`` = 0
       and the read is not repeated.
     - high
     - The ``clk``-side handshake flops are reset by ``rst_reg_n``
       synchronized into ``clk``, not by ``rst_n``. A request during a
       ``clk`` reset waits.
     - Run ``test=reset_clk``: ``rst_n`` asserted 0 to 25 ``clk`` cycles
       after the request of a counter read. Planted fault
       ``tests/faults/r5_handshake_reset.patch`` fails run ``test=reset_clk``.
   * - R6
     - A counter behind a clock gate enabled by accepts keeps 1,000 through
       ``rst_n``, because ``upd_ready`` is low and the gate never opens. Dirty
       flags gated the same way survive while the list resets.
     - high
     - Every clock gate ORs its domain's synchronous reset into its enable
       (narrowed by R10 to the reset of the flops behind the gate).
     - Run ``test=reset_clk``: counters, flags and list after ``rst_n`` in
       mid-traffic. Four-state simulation of the RTL after reset
       (``make check-reset-rtl``). The same simulation of a netlist is not
       yet run. Planted fault ``tests/faults/r6_counter_gate_reset.patch``
       fails run ``test=reset_clk``.
   * - R7
     - With limit 4 and four records outstanding, a ``clk`` reset clears
       ``OUTSTANDING`` and four new records go out while the engine still
       holds four. Its old returns then count against the new records.
     - high
     - A ``clk`` reset leaves ``EMIT_EN`` at 0 and sets ``RESET_SEEN``.
       Software enables the emit once the engine has returned or discarded
       its credits, and returns in between count as credit errors.
     - Run ``test=reset_clk``: ``rst_n`` with eight credits outstanding,
       then returns of the old credits counted as credit errors. Planted fault
       ``tests/faults/r7_emit_kept.patch`` fails run ``test=reset_clk``.
   * - R8
     - A core sized from the first placement at 44% ends at about 45% at
       sign-off and Revision B at about 49%, because taps, hold buffers,
       repeaters and the clock tree add area after placement.
     - medium
     - The core is sized from the routed cell area and taps of the first full
       pass. Revision B moves the north edge by H × (1 − U/48%) from the
       measured base utilization U.
     - The project's floorplan check at sign-off: 44.00% on the base
       outline sized from the first full pass (run S6), 44.01% in run S9,
       and 48.10% in Revision B's 90-row outline (run B4); 43.44% and
       47.47% in release 1.1 (runs S10 and B5). Planted fault
       ``tests/faults/r8_core_from_placement.patch`` (1,050 rows), rebuilt
       from the floorplan, failed the floorplan check at 45.08% in release
       1.0, only 0.08 points outside its tolerance. With release 1.1's hold
       cells the same core ends at 44.46%, inside the tolerance, so the
       failing case no longer holds and the fault is no longer planted.
   * - R9
     - Tapped from the trunk near the south pin, the south macros lead the
       flops by about 250 ps. A typical-only macro's early clock-to-output
       is about 196 ps, so the read data into the RD register misses hold by
       about 40 ps.
     - high
     - Both macro rows are tapped where the trunk reaches the band, so the
       macros lead the flops by 50 to 150 ps at SS.
     - The project's clock check: slot macros lead the flops by 89.0 to
       118.2 ps at SS. Sign-off hold at SS and FF passes, worst +8.0 ps
       (run S6). Planted fault ``tests/faults/r9_macro_tap_at_pin.patch``,
       rebuilt from the clock tree, fails the clock check with a south macro
       lead of 170 ps.

The reviewers also checked these parts and found them sound: forwarding from
WR and WB after stalls and emit pre-emption, the rule that a read and a write
of one slot never meet on one edge, the idle latency of 8 cycles before the
fast path was added, the row width of 224 um, the middle band in both
outlines, pin counts and pitch on every edge, channel track capacity, the
path estimates for the merge loop, the macro read, the write fan-out and the
ports, the distance from the trunk to the north macro clocks, static IR drop
with an M8 and M9 mesh and bumps at 50 um, and the scan cells (``SDFH`` with
``QN`` only, ICG test enable, ``DLL`` lockup latch).

Second review
-------------

After the first full pass the plan was read again against the requirements,
and three cases were reported without a run. Two held for the plan and are
entered below. The third described a slot written on the edge at which its
deferred fast-path record loads from WB, which would be lost if the fast path
set the flag and the WB load cleared it. The plan's fast path neither sets
nor clears the flag, and the WB load reads no bank, so that write is pushed
or takes the fast path itself. Run ``test=latency``
checks it in every bank, with and without a credit left for the second write:
both records of the slot leave on the edges that the specification gives,
and one more write gives one more record. In a copy of the RTL in which the
fast path sets the flag (in the flag, its clock gate's enable and the flag
read ahead for WR), the case fails in both variants. The dirty list model
also covers the deferred entry. Planted fault
``tests/faults/wb_fast_sets_flag.patch``, in which a deferred fast-path write
sets the flag and the load from WB clears it, fails run ``test=latency`` in
both variants.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - The plan ORs each domain's reset into every clock gate of that
       domain, and the read-data hold is a gated ``clk`` register reset by
       ``rst_reg_n``. A ``clk`` reset while the acknowledge of a counter read
       crosses would open the gate and load the cleared counter, so the
       read returns 0 with a valid acknowledge.
     - high
     - Each gate ORs in the reset of the flops behind it. The read-data hold
       takes ``rst_reg_n`` synchronized into ``clk``, as the RTL already did.
       Only the plan's wording changed.
     - Run ``test=reset_clk``: ``rst_n`` asserted 0 to 25 ``clk`` cycles after
       the request of a counter read. With the gate given the ``rst_n``
       reset in a copy of the RTL, the run fails at 8 to 19 cycles. Planted
       fault ``tests/faults/r10_hold_gate_reset.patch`` is that copy and fails
       run ``test=reset_clk``.
   * - R11
     - The plan kept three of the ten cycles for retiming stages, judged from
       an idle block. With three updates to the same bank ahead, an update
       reads three edges late and its record rises at 9 cycles. A stage
       between read and write lets four updates hold the bank, which gives
       11.
     - medium
     - The plan states the worst case of 9 cycles and its conditions, and
       allows one added stage outside the read-to-write span and none
       inside it.
     - Bank model of the reference model: worst case 9 over every sequence of
       up to six updates in three banks. Run ``test=latency``: 383 updates in
       bursts to one bank measured, worst 9, against a bound of 9 that the
       run also requires to be reached. With the bound at 8, the run fails.
       Planted fault ``tests/faults/r11_write_retimed.patch``, which writes
       the slot one edge later, fails run ``test=latency`` with 10 cycles
       behind a burst and records one edge late in the list cases.

Review of the implementation
----------------------------

After both outlines first passed sign-off (runs S8 and B3) the landed
design was read again against the requirements and the plan, without a
run. Six findings came back. The limits changed with them: each revision's
outline became a goal on its die area, and the cell ceiling became 70,000,
twice the planned size of about 35,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Revision B's strip was 88 rows (23.76 um), rounded down to a multiple
       of eight rows to keep the north macros' M4 pins on track. Raising
       utilization from 44% to 48% needs 290.52 × (1 − 44/48) = 24.21 um,
       so the neighbour was 0.45 um short, and the die (61,049 um²) missed
       the goal of 60,947 um².
     - high
     - The strip is 90 rows (24.30 um): core 224.856 × 266.22 um, die
       227.016 × 268.38 um (60,926.6 um²). Each macro row starts flush with
       its core edge and steps inward to the first place where its M4 pins
       are on track, so the north row sits 0.036 um below the new edge and
       the track grid no longer sets the strip.
     - Goal ``die_area_um2`` in Revision B's sign-off (run B4). The
       project's floorplan check holds the strip to whole rows and the
       required depth, the north row to the base's pin tracks, and the
       pins and macros to the base. B3's 88-row layout fails it.
       Planted fault ``tests/faults/i1_revb_strip_88_rows.patch`` (88
       rows, core 224.856 × 266.76 um), with both revisions placed
       again, fails the floorplan check against the base revision on the
       outline, a 23.76 um strip where at least 24.21 um is needed.
   * - I2
     - Revision B's worst hold was +0.2 ps at FF, from ``upd_data[7]`` into
       the skid buffer, while the flow's own timing read +5.7 ps there. Any
       hold lost in the chip's flat timing of the block (an allowance of a
       few ps, which no run of the project has measured) would make it
       negative.
     - high
     - The clock tree's skew is bounded to 10 ps, which keeps the skid
       buffer's and the record register's gated branches near the mean
       arrival that the port budgets count from. The final stage extracts as
       sign-off does and reads the constraints after the parasitics. The ECO
       stage lifts every endpoint under 6 ps of sign-off hold at FF or SS to
       6 ps.
     - Port skew in sign-off's clock check: Revision B 10.6 to 6.1 ps, base
       8.0 to 8.1 ps, worst port hold +0.2 to +6.6 ps and +8.0 to +10.9 ps
       (run K1). The gap between the flow's final timing and sign-off's on
       the 50 worst endpoints, 1.7 to 0.1 ps at FF hold and 5.8 to 1.1 ps
       at SS setup (run X1). The ECO runs E1 and E2.
       No fault is planted: no check fails at a hold slack between 0 and
       6 ps, and the tree's bound and the extraction change figures that
       only the runs above judge.
   * - I3
     - About 7,000 hold buffers, a fifth of the placed cells, with no count
       of what they serve.
     - medium
     - Counted by class from the layout. Most (about 60%) sit on scan links
       between flops behind different clock gates, where the derate on the
       clock paths that the two flops do not share leaves a link with no
       logic about 3 ps short of the repair's 10 ps margin. Release 1.1
       recovers them (I7).
     - Run H2, with ``scripts/hold_buffers.tcl`` on each final layout, and
       run H3 for release 1.1. No fault is planted, since the finding is a
       count and no check bounds it.
   * - I4
     - The flow had no ECO file and no scripted ECO stage, which the
       statement of work's flow names.
     - medium
     - ``flow/tern_cfl/eco.tcl`` and the stage ``flow/lib/eco.tcl``, which
       apply a change list to the routed layout, reroute only the touched
       nets and refill. Its output is the layout that is signed off and
       handed over. ``make eco-signoff`` (the same as ``make signoff``)
       runs it and sign-off on its output.
     - Runs E1 (B3, three endpoints) and E2 (both final layouts): the DEF
       comparison shows only the listed nets changed, and Revision B keeps
       ``[frozen]``.
       Planted fault ``tests/faults/i4_eco_cut_net_unlisted.patch``,
       which adds one hold item and lists only the nets that the edited
       cells drive, fails ``make eco`` at the DEF comparison, because
       the net that the new hold cell cuts is rerouted but left off the
       touched list.
   * - I5
     - The next-pointer macros stood at a remembered offset from the core's
       corner, because 0.27 um further west and 2.16 um lower their pins left
       274 router markers, with no cause found.
     - medium
     - The cause is the M5 track grid: an M5 track across a pin column makes
       the router drop its vias there and widen the M4 onto the macro's own
       supply bars 24 nm away. Each macro now goes to the nearest place
       where its pins lie on M4 tracks and midway between two M5 tracks.
     - Run F3: the failing position reproduced (183 markers), and seven
       placements by the rule routed clean, in both outlines, among them the
       rule's own place that both final layouts use.
       Planted fault ``tests/faults/i5_list_macro_on_track.patch``,
       which snaps the next-pointer macros so that an M5 track runs 14
       nm inside their pins, rebuilt from the floorplan, fails detailed
       routing with 106 markers, 104 of them at the ``u_next[0]`` pin
       column.
   * - I6
     - No planted fault stood for the review findings, and the hand-off views
       were not committed.
     - medium
     - ``[[fault]]`` entries for each finding that a change can bring back,
       and the views committed in ``handoff/`` with ``[[rebuilt]]`` entries.
     - Sign-off's ``faults`` and ``rebuilt`` checks in the release run.

Review of release 1.0
---------------------

Release 1.0 was read again from the repository, with one whole sign-off
of both revisions from a clean checkout as its only run. Five findings
came back, and release 1.1 answers the first four.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I7
     - Hold cells were 7,400 of 34,789 placed cells in the base and 7,942 in
       Revision B. The chains were stitched by location only, so 5,015 of
       8,245 scan links joined two gated branches, and such a link, with no
       logic and about 3 ps of hold, took buffers at the stock 10 ps margin.
     - medium
     - Release 1.1: chains by clock gate, hold repair with the delay cell
       alone, and repair margins from the measured gap to sign-off (see the
       plan review below).
     - The floorplan check counts the links (49 across gates, at most 67
       allowed) and fails a stitch by location. ``make hold-buffers`` on
       both signed-off layouts (run H3).
   * - I8
     - With ``scan_en`` at 1 the open timer passes no clock through an
       ``ICGx*`` cell, so a chain head on a gated flop fed from ``scan_in``,
       and the lockup latch's link, were timed in neither mode of the flow,
       while the README said that both modes were timed.
     - medium
     - Every chain starts and ends on an ungated flop, and both flops
       around the lockup latch are ungated. The integration notes and the
       README say what the flow's shift timing covers.
     - The floorplan check fails a gated chain end or latch neighbour, with
       a failing case of each in its tests. The scan-port and latch paths
       at FF and SS in run H3.
   * - I9
     - R4 has no test. Every bench run passes with the read-ahead window
       taken out, which leaves 0.565 record per cycle and about 300 slots
       waiting in the list under full credit.
     - medium
     - A run that bounds the record rate under full credit while slots
       stand in the list, the twelfth run of the testbench.
     - Run ``test=backlog`` (0.742 record per cycle on the 1.1 RTL in run W1,
       0.734 on the 1.3 RTL in run I18, bound 0.70). Planted fault
       ``tests/faults/r4_no_window.patch`` fails it (see R4).
   * - I10
     - The hold-buffer count did not finish on the signed-off layouts: it
       stopped on Revision B's "41 removed" buffers, and the base's shift
       pass timed out after 25 minutes. It did not count the ECO stage's
       cells.
     - medium
     - The count takes the flow's cells from the last hold repair's layout
       and the ECO stage's from its report, and runs each mode in a child
       under a time limit. The 41 were a repair inside the router's setup
       repair that was taken back whole. The shift pass no longer searches
       paths through buffers whose endpoints have no clock.
     - ``tests/test_hold_buffers.py`` (a good count and nine bad inputs).
       ``make hold-buffers`` on the 1.0 layouts (7,400 and 7,944, the
       latter with 2 ECO cells) and on both 1.1 layouts in run H3.
   * - I11
     - The integration notes, the release notes, the ECO run record and this
       table said that hold inside a block reads 4 to 6 ps worse in flat
       timing of a chip's top on this kit. No run of the project measured
       that.
     - low
     - The 6 ps left at every endpoint is stated as the hand-off's
       allowance for hold lost in the chip's flat timing, a loss that no run
       of the project has measured, and the chip is asked to time the block
       flat.
     - The integration notes, both release notes and run E1 say so.

Review of the hold-recovery plan
--------------------------------

The plan's section on release 1.1 was given, with the requirements and the
1.0 run records, to a reviewer who had no part in it, to hunt faults of the
change against the budgets and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The margin was to be 6 ps plus run X1's gap (0.35 ps at most), but X1
       compared the final stage, which repairs nothing. The repairs run
       after the tree and on global routes with estimated parasitics, and
       Revision B's ``upd_data[7]`` endpoint moved 9.8 ps between its
       repair and sign-off. At 6.35 ps it would miss hold by about 3.4 ps.
     - high
     - Each repair's gap is measured per endpoint against sign-off, in both
       modes at FF and SS, and its margin is 6 ps plus the 99th percentile:
       8.0 ps after the tree and 8.4 ps on global routes, from the first
       1.1 layouts (1.0: 2.6 and 4.7 ps of gap). The ECO stage lifts what
       is left.
     - Run M1. Sign-off hold of both 1.1 layouts at FF and SS, at least
       6 ps at every endpoint (+8.0 ps base, +7.0 ps Revision B, runs S10
       and B5), with empty ECO change lists.
   * - P2
     - The count matched ``hold<N>`` cells only, while the ECO stage names
       its cells ``eco_hold*``, so a lower margin would move cells where
       the 2,500 target would not see them. The count also failed on the
       1.0 layouts.
     - high
     - The target counts the flow's and the ECO stage's cells together and
       gives the ECO share, and the count finishes on both signed-off
       layouts in both modes (I10).
     - ``make hold-buffers`` on both revisions' signed-off layouts (run
       H3).
   * - P3
     - An input port register clocked early also launches. A lead of 14 to
       20 ps at FF costs 15 to 21 ps of hold on every path that it
       launches, so up to 520 buffers would come back unless those paths
       had that much to spare.
     - medium
     - The lead is sized from both sides in the specification (Hold
       repair). The launched paths had at least 9.8 ps, which allows 3.6 ps
       of shift, and the delay cell lets the inputs manage with 0.6 ps, so
       the lead is 0 and the clock script keeps the tree's branch, which is
       within the window. ``crd_*`` and the outputs stay at the mean.
     - Run L1: a 19.6 ps lead gave 2,553 hold cells against 2,307, with 382
       more into the issue registers, and 10 ps less setup. Port skew at
       sign-off 7.3 ps (base) and 6.0 ps (Revision B) in runs S10 and B5.

Review of release 1.1
---------------------

Release 1.1 was read again from the repository, with one ``make release``
from a clean checkout as its only run. It closes I7, I8, I10 and I11, and
four findings came back. I12, I13 and I14 need the flow changed. Release 1.2
is an ECO that keeps the 1.1 flow byte for byte, so they wait for the next
re-layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I12
     - The clock script's branch for the update capture registers tries every
       tap at every build and keeps the tree, since the lead is 0. About 100
       lines of the clock-tree stage build and destroy a buffer and print one
       line, so a reader takes a branch for built, and the flow carries code
       with no effect.
     - low
     - At the next re-layout the trial is dropped from the flow, and the
       derivation stays in the specification (Hold repair) and its measuring
       script.
     - The trial left the clock script at commit ``5d6be2a``, in release
       1.3. The lead of 0 stays derived in the specification (Hold repair)
       and is measured by ``scripts/capture_paths.tcl``.
   * - I13
     - The functional hold class grew to 1,394 cells in the base, 1,171 of
       them on the merge stages' 512-bit registers (``rd_payload``,
       ``mg_payload``, ``wr_data``) across two clock gates, one delay cell per
       bit. About 1,200 cells, with their area and leakage, are spent on the
       skew between the gated branches of consecutive stages, and the cause
       was not traced.
     - medium
     - At the next re-layout the launch and capture arrivals of those stages
       are traced, and their gates balanced or shared.
     - Run C3 traced it on the first 1.3 trees. The tree below a gate of
       1,018 registers arrived up to 12 ps after its neighbour's, on top of
       about 7 ps of derate over the 70 ps of clock path that the two did
       not share, so every bit copied between stages with no logic between
       missed the 8 ps repair margin. Release 1.3 fixes it at the clock tree
       (specification, Release 1.3). Each 32-bit slice of a wide bus takes a
       copy of its clock gate at the centre of its registers, in two groups
       (the pipeline from the skid buffer to the write-back register, and
       the emit window with the record register), and once the tree is
       built the copies of a group's slice move to the leaf that most of
       them share. Hold cells on the merge stages' registers (class ``m``
       of ``make hold-buffers``): 11 in the base and
       1 in Revision B, against 1,144 and 1,079 on the 1.2
       layouts. Hold cells in all: 950 and
       726, against 2,307 and 2,389 in release 1.2.
   * - I14
     - About 44 buffers come from a hold repair inside the router's setup
       repair, outside the delay-cell rule and the measured margins.
     - low
     - At the next re-layout that repair takes the same cell and margin as
       the other hold repairs.
     - Release 1.3 repairs hold ahead of the setup repair as well as after
       it, so the setup repair meets almost no hold miss. In a trial on
       the base its own cells fell from 44 to 2 (``BUFx2`` on scan links),
       and the signed-off layouts of both revisions hold none (run C3). The
       repair itself is not turned off, so a later change of the flow can
       bring such cells back.
   * - I15
     - ``scripts/hold_buffers.tcl`` has 871 lines, the largest script of the
       project, for a count by class.
     - low
     - Cut to the count and its classes.
     - The script has 514 lines, and gains class ``s`` (scan links into or
       out of a spare flop) and class ``m`` (the merge stages' registers).
       ``tests/test_hold_buffers.py`` builds a small layout with a cell of
       each class and fails the count on nine bad inputs.

Review of the ``list_depth`` ECO plan
-------------------------------------

The plan's section on release 1.2 was given, with the requirements and the
rest of the plan, to a reviewer who had no part in it, to hunt faults of the
ECO in ordinary operation, at limits and mode changes, and against the
budgets. The last column gives the cover in release 1.2, whose release run
R6 at commit ``4f2204f`` signed off both ECO layouts. The ``list_depth``
ECO configurations and the faults planted for P4, P6 and P8 left the
project in release 1.3, when the counter entered the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P4
     - ``[frozen]`` ``placement`` counts every removed start cell. The ECO
       removes the dead gates of the old bits 26:16 select, hold cells on
       their nets, and decap as well as fill, while the plan excepted fill
       alone, so both ECO configurations would fail ``frozen``.
     - high
     - The stage writes out every start cell that it removes, with its
       reason, and each one that is not fill or decap is listed under
       ``except`` by ``make ECO=list_depth eco-frozen``. Fill and decap stay
       out, because ``frozen`` counts neither and fails on an except name
       that matches no change.
     - Release 1.2, run R6 at ``4f2204f``: ``frozen`` in both ECO
       sign-offs (runs S11 and B6), the stage's
       ``reports/eco_logic.removed.tsv`` (176 cells in the base, 31 of them
       listed) and the generated except files, and planted fault
       ``p4_removed_gate_unlisted``, caught by ``frozen`` in both. The
       configurations and the fault left the project in release 1.3.
   * - P5
     - Copying the counter's fan-in cone back to registers rebuilds the push
       decision: a second 1,024-to-1 select of the dirty flags and a second
       credit compare, several hundred gates on every dirty flop, the WR
       index and the credit registers. Cells added and nets rerouted then
       miss their goals several times over.
     - high
     - The counter counts up on a clean write, which synthesis reduces to
       ``u_merge.wr_valid`` and ``u_list.flag``. The cones end at the 1.1
       registers of the same names, so no push logic is copied. The estimate
       of 60 to 100 cells is in the plan.
     - Release 1.2, run R6 at ``4f2204f``: the cone script, which fails on a
       register that only one netlist has, ``equiv`` and ``rtl`` in
       sign-off, and goal ``cells_added`` at most 200 (138 in both
       revisions). No planted fault, because bringing the push logic back
       takes a change to the patch's RTL, and a patch of that patch was not
       written. The cone script stays with the functional ECO stage, and the
       configurations left the project in release 1.3.
   * - P6
     - The new clock pins load an existing tree net, so its sinks arrive
       later and lose hold, and new loads on the push and ``rec_valid`` nets
       slow existing paths. A repair of the new paths alone leaves endpoints
       under the 6 ps that the integration notes promise.
     - medium
     - Each new flop joins the leaf of the nearest ungated ``clk`` flop that
       has taken fewer than three new flops, and the new flops' scan enable
       has a buffer of its own. The stage holds every endpoint of every mode
       and corner to 6 ps of hold and 0 ps of setup, and fails if any is
       still short.
     - Release 1.2, run R6 at ``4f2204f``: the stage's repair over every
       endpoint (none short in either revision), sign-off hold at SS and
       FF, the own clock check (insertion at most 350 ps, macro lead) and
       the own hold margin check (0 of 19,459 endpoints under 6 ps in runs
       S11 and B6). Planted fault ``p6_far_clock_leaf`` in the base, caught
       by the clock check. In Revision B no ungated leaf lay far enough from
       the counter to pass 350 ps, so it was not planted there. The fault
       left the project in release 1.3, where the hold margin check runs on
       both revisions (P12).
   * - P7
     - The router moves neighbouring nets and clock wires whatever their
       wire type, so a bound on nets rerouted taken from the changed nets
       alone fails.
     - medium
     - The bound counts the neighbours that the router moved in a trial
       ECO: 242 changed nets plus twice 45 neighbours, 332. Holding the
       untouched nets as special wires was not needed at this size and was
       not tried.
     - Release 1.2, run R6 at ``4f2204f``: goal ``nets_rerouted`` at most
       332 (293 in the base, 306 in Revision B). No planted fault, because
       the sign-off command takes no fault on a goal. The fault patch
       ``p7_neighbours_rerouted``, run by hand, rerouted 2,353 nets and
       failed the goal (run T2). The goal and the patch left the project in
       release 1.3.
   * - P8
     - Choosing the scan link near the new flops in each revision can pick
       different links, since Revision B was placed again. The two netlists
       then differ in their chains, one pattern set no longer serves both,
       and no check sees it.
     - medium
     - One link, in front of ``u_merge.select_write``, is named in the
       settings for both revisions. Revision B's ``files.synth`` is the base
       ECO layout's netlist.
     - Release 1.2, run R6 at ``4f2204f``: ``equiv`` of Revision B against
       the base ECO netlist, the own chain order check, which traces both
       revisions' chains in their netlists and compares them, and planted
       fault ``p8_revb_other_link`` in Revision B, caught by that check. The
       fault left the project in release 1.3. The chain order check stays
       among the own checks of both revisions and holds Revision B's chains
       to the base's.

Review of release 1.2
---------------------

Release 1.2 was read again from the repository, without a run. Its release
run R6 at commit ``4f2204f`` had given SIGNOFF PASS with the release bars on
all four layouts. The review closes I9, whose backlog run catches R4's fault,
and five findings came back. Release 1.3 answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I16
     - The ECO hung the eleven depth flops on four existing ``clk`` leaves.
       The 1.1 flops of those leaves then arrived up to 15.5 ps later in the
       base, the port skew at ``upd_ready`` grew from 7.3 to 22.4 ps, and
       the clock slew at ``u_regs.depth[6]`` reached 55.8 ps at TT against
       a limit of 60 ps.
     - medium
     - In release 1.3 the counter is in the RTL and the tree is built with
       it. A later fix takes spare flops that already sit on the tree
       (I19).
     - ``LIST_DEPTH`` has been in the RTL since commit ``b8e74ea``, so
       synthesis and the tree builder place and balance the counter's flops
       with the rest; the depth flops now arrive within the tree's spread.
       Port skew in sign-off's ``clocks`` check is 35.6 ps in the base and
       31.7 ps in Revision B at SS (runs S12 and B7), under the limit of
       48.5 ps but not back near 1.1's 7.3 and 6.0 ps. The worst port
       registers are now ``u_emit.rec_data``, whose gate copies hang on the
       emit group's slice leaves, which end about 35 ps after the mean
       (review finding I13, run C3). The spare flops stand on balanced
       ungated leaves for later fixes.
   * - I17
     - With R4's fault applied and the ``LIST_DEPTH`` checks in the
       testbench, the simulator lost one falling ``clk`` edge in 3 of 30
       random seeds (run W1), and the cause was not found. A bench that can
       drop an edge drops a record or an acceptance with it, so a real
       defect could hide behind the simulator or be blamed on it.
     - medium
     - Trace it in release 1.3. A cause in the testbench is listed as a
       bench miss, since the bench is held.
     - Run I17. The testbench's ``tick(0)`` can return on a falling ``clk``
       edge, and a scheduling fault of the sign-off simulator (Verilator
       5.046) then erases that edge when the same process next waits for a
       rising one. The cause lies in the testbench. It is a bench miss for
       the next functional release, since the bench is held, and the
       release notes list it. Release 1.4 fixes the bench: the random
       run's pauses wait for at least one rising edge, and seeds 126, 173
       and 190 run without a lost edge in Verilator 5.046 (run I17).
   * - I18
     - The backlog run gave 0.734 to 0.742 record per cycle against 0.772
       from the cycle model, and the difference was not traced. Either the
       model behind the 0.70 bound leaves out a rule, or the RTL loses a
       window slot on some refill.
     - medium
     - Trace it in release 1.3, and correct the model or record the RTL's
       cause.
     - Run I18. The 0.772 came from a cycle model outside the project that
       breaks the specified rules. The project's cycle model
       (``model/tern_cfl_model.py --backlog``) follows the RTL edge for edge.
       The bound of 0.70 stays, 4.2 standard deviations under the model's
       mean over 100 seeds, and ``tests/test_model.py`` holds it with the
       window and sees it missed by the head alone.
   * - I19
     - Neither the 1.1 nor the 1.2 layouts carry spare cells. Any logic fix
       after tapeout therefore changes the base layers and costs every
       mask, as the 1.2 ECO did with 138 cells added and 31 removed.
     - medium
     - Spare islands in the 1.3 layouts of both revisions, with their map
       in the hand-off.
     - 67 islands of 13 cells (871 cells) in each revision (specification,
       Release 1.3). The own check ``spares`` holds every island to its
       cells, ties, clock, chain and fixed sites, and every logic cell to
       25 um of a spare of each kind. Its tests fail it on bad layouts,
       among them a missing cell, an untied input, a flop on a gated clock
       and a logic cell 30 um from the nearest flop. Planted fault
       ``tests/faults/s1_spare_lattice_30um.patch`` (a lattice spaced for
       30 um) in the base, caught by the check of the placement in
       sign-off's ``faults`` check (run S12). The spare map of each revision is in
       ``handoff/``, held by sign-off's ``rebuilt`` check to the one that
       the build writes.
   * - I20
     - The interface did not say at which ``clk`` edge a register access is
       performed, although ``LIST_DEPTH`` and the counters are defined
       against that edge and the testbench measures it.
     - low
     - The interface states the edge.
     - The Tern-CFL interface, Register port, states the access edge and
       what a read and a write see there.

Review of the re-layout plan
----------------------------

The plan's section on release 1.3 was given, with the requirements, the rest
of the plan, the earlier findings and the repository as it stood, to a
reviewer who had no part in it, to hunt faults of the re-layout in ordinary
operation, at limits and mode changes, and against the budgets. The reviewer
stopped at four findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P9
     - The base band runs from 85.1 to 207.6 um, and the 25 um rule needs
       islands above about 182.6 um. Revision B's band ends at 183.3 um
       under the north slot macros, so islands kept at the base's places
       land on the bank 0 and bank 1 macros. Clock leaf buffers by the
       south macros and the south port buffers lie outside the band, so a
       rule over every standard cell cannot hold.
     - medium
     - Revision B places the same islands on a lattice of its own over its
       shorter band. The rule covers logic cells, with clock-tree cells,
       port buffers, taps and fill left out, in both outlines.
     - Revision B places the same 67 islands on a lattice of the same shape
       over its own band, and the own check ``spares`` passes in both
       revisions. Planted fault ``tests/faults/p9_revb_base_band.patch``
       (the base band's top in Revision B) is caught by Revision B's
       placement, which stops with "has no place on the lattice".
   * - P10
     - The lock holds the 1.3 testbench, which differs from the one at
       ``ce283b3`` and ``4f2204f``, so ``make release`` at either release
       commit ends with ``lock`` failing.
     - medium
     - Releases 1.1 and 1.2 are rebuilt at their commits and compared with
       the sums of their release runs. Their verdicts stand in runs R4 and
       R6.
     - ``scripts/rebuild_release.sh`` rebuilds each release at its commit
       and compares it with the sums of run R4 or R6. Run R7 found 10 of 10
       and 20 of 20 files equal. The sign-off verdicts of both releases
       stand in R4 and R6.
   * - P11
     - Once the counter is folded into the RTL, the first hunk of the
       fast-path fault's patch no longer applies, so ``faults`` fails under
       the release bars in both revisions. ``eco/list_depth.patch`` no
       longer applies either, which breaks the ECO step of CI,
       ``signoff-all`` and ``release``. The I13 trace cannot start from a
       1.2 build at the fold commit.
     - medium
     - Each fault patch that no longer applies is made again at the fold
       commit and seen caught. The ``list_depth`` build, configurations and
       faults leave CI, ``signoff-all`` and ``release``. I13 is traced on
       the first 1.3 trees or on a 1.2 build at its own commit.
     - The patch of the WB rewrite fault
       (``tests/faults/wb_fast_sets_flag.patch``) was made again on the
       folded RTL, and each of the ten RTL faults fails its bench run
       there. The ``list_depth`` build, configurations and faults left CI,
       ``signoff-all`` and ``release``. I13 was traced on the first 1.3
       trees (run C3).
   * - P12
     - The own check of 6 ps of hold at every endpoint ran only in the
       ECO's make include. With the merge gates moved and about 40 spare
       scan links added, an endpoint at +3 ps would pass sign-off, which
       asks for 0 ps, while the integration notes still promise 6 ps. The
       worst hold at FF in 1.2 is +7.8 ps in the base and +7.0 ps in
       Revision B.
     - medium
     - The 6 ps check runs on the layouts of both revisions.
     - The own check ``hold_margin`` requires at least 6 ps of hold at
       every endpoint, in both modes at FF and SS, on both revisions.
       Planted fault ``tests/faults/p12_hold_repair_at_zero.patch`` (hold
       repairs aimed at 0 ps with the smallest delay cell) in the base. In
       a trial with it, sign-off's ``slack`` passed with +3.6 ps of hold
       and this check found 25 of 19,733 endpoints under 6 ps, which is the
       failing case. A first
       fault, with repair margins of 2.0 and 2.4 ps, left no endpoint under
       6 ps, because each delay cell added lifts a path far past either
       margin (run S12 and a trial after it).

The reviewer also checked these parts and found them sound: the locked
testbench against the patched copy's, byte for byte, the plan's estimate
of about 520 spare cells (1.7% of the placed cells, under 0.1 point of
utilization), utilization within one point, the cell ceiling, the die goals
and IR drop, the sign-off notes on spares (inputs tied, dont_touch on gates
rather than flops), the
1,018-flop merge group within one chain, the hold class of the spare scan
links, an order of the merge stages' branches in which each capture is no
later than its launch, and macro lead, port skew and insertion as untouched
by the merge tree. The reviewer did not check Revision B's share of merge
hold cells, whether equivalence accepts the spare flops, which have no
partner in the RTL, or whether ``structure`` reports the spares. Run P3
passed equivalence, ``rtl`` and ``structure`` at placement with the spares
and the gate copies.

Review of release 1.3
---------------------

Release 1.3 was read again from the repository at commit ``a60c0ef``,
without a run; ``signoff lock`` passed there. Its release run R8 had given
SIGNOFF PASS with the release bars for both revisions. The review closes
I12 and I15, I13 at the tree, I14 in effect, I16 to I20, and P9 to P12.
Two findings came back.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I21
     - The gate copies' slice leaves, which take ``BUFx16f``, end about
       35 ps after the tree's mean at SS. Insertion is 348.3 ps in the base
       against the 350 ps that the decoders and the strategy engine are
       balanced to, 1.7 ps of room, less than one leaf buffer's OCV, and
       port skew rose to 35.6 and 31.7 ps (22.4 and 12.8 ps in 1.2, 7.3 and
       6.0 ps in 1.1), with ``u_emit.rec_data`` the latest port register.
       The slice leaves also cost 8 ps of setup at SS.
     - medium
     - At the next re-layout, the copies get a leaf level of their own,
       placed and sized for their sinks, with insertion and port skew back
       near 1.2's. A metal-only ECO keeps the tree.
     - Closed by the tree of release 1.5 (the specification's Clocking,
       Slice branches): each slice's copies hang on a branch of their own
       that the tree builder balances, in place of the leaf level of the
       first fix (see P20). The own check ``clock`` holds every ``clk``
       sink to 320 ps at SS, and goal ``port_skew_ns`` holds port skew to
       15 ps (P21), in both revisions. Runs C4 (the 1.3 slice nets) and C5
       (the trials), and the 1.5 sign-off runs S16 and B11.
   * - I22
     - The timing ECO stage's change lists (empty) were written from the
       layouts before the last clock change. A list applied to a layout
       that it was not taken from can pad or resize the wrong endpoints,
       and nothing checked which layout it came from.
     - low
     - The list names the sum of the layout that it was written from, and
       the stage stops on a mismatch.
     - ``scripts/eco_changes.py`` writes the sum of ``6_final.odb``, which
       the stage reads as its start, into the list, and
       ``flow/lib/layout_sum.tcl`` stops the stage on a missing, malformed
       or other sum before it reads anything else. Both lists were written
       again from the 1.3 layouts (empty, 0 of 19,733 endpoints under
       6 ps), and the stage rebuilt all ten ``7_eco`` files byte for byte
       as in R8. A list naming another sum stopped the stage, and
       ``tests/test_layout_sum.py`` shows the stop on a mismatch and on a
       missing sum (run I22).

Review of the metal-only ECO plan (release 1.4)
-----------------------------------------------

The plan's section on release 1.4 was given, with the requirements, the
rest of the plan, the earlier findings and the repository at ``a60c0ef``,
to a reviewer who had no part in it, to hunt faults of the ECO in ordinary
operation, at resets and register accesses that meet, and against the
budgets. The reviewer stopped at three findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P13
     - The read-data hold flops have no reset pin, so the net on
       ``read_hold[3]``'s D already holds the port reset. With
       ``CREDIT_ERR`` at 1 and ``access_word`` left at 2 by a ``STATUS``
       read, ``rst_reg_n`` opens the hold gate and the RTL loads 0, while a
       flag term ORed into that net loads 1. ``equiv`` would fail on
       ``read_hold[3]`` in both revisions, and the bench cannot see it,
       since the next access loads the hold again. The plan's ``STATUS``
       write select cannot stand in for the read select, since it is 0 on
       every read.
     - high
     - The flag's term is merged ahead of the port reset term, with the
       read select and the port reset among the nets found by query.
     - ``flow/tern_cfl/credit_err.tcl`` finds ``read_hold[3]``'s AOI21,
       whose single input is the port reset term (traced to the port reset
       synchronizer) and whose AND group is the read value's complement,
       and gives its A2 the term A2 AND NOT (flag AND read select), so that
       the port reset still wins. The read select is the complement beside
       ``RESET_SEEN``'s QN in ``read_hold[2]``'s next state, and must be
       one of the two terms of the ``STATUS`` write select. ``equiv``
       passes on both ECO layouts, and planted fault
       ``tests/faults/p13_flag_after_port_reset.patch`` (the flag ORed
       into ``read_hold[3]``'s D after the reset term) in both ECO
       configurations is caught by ``equiv``.
   * - P14
     - The plan kept the flag flop and its gates by ``credit_error``'s
       driver at the east edge, 145 to 195 um from ``read_hold``, the write
       select and ``access_wdata[3]`` at the north gap. Such a wire is 25 to
       34 fF, and an x1 spare at SS reaches the 320 ps slew limit at about
       22 fF.
     - medium
     - The spares are taken by ``u_regs``, where ``credit_error`` already
       ends; a new net past about 20 fF is driven by a spare ``BUFx2``.
     - The stage takes every spare as the nearest free one of its kind to
       the mean place of ``RESET_SEEN``, ``read_hold[3]`` and the
       ``CREDIT_ERRORS`` gate (islands i60 and i61 in the base, i60 and i62 in
       Revision B), and
       stops on a new net longer than 100 um half-perimeter. The longest new
       net is 35.7 um (``credit_err_read_n``), so no buffer was needed. The
       credit-error term is the one that already ends at the gate's
       enable, and ``crd_return`` reaches the flag's D with +238.7 ps of
       setup at SS in the base. Sign-off's slew, capacitance and slack
       checks pass on both ECO layouts, and 23 nets are routed again in
       each, against the goal of 30.
   * - P15
     - The plan's example mapping tied one AOI22 pair high, which makes its
       output 0 and D equal to NOT ``rst``, so the flag would read 1 outside
       reset. The islands tie AOI22 inputs low, and the spare flop and the
       write-data registers have ``QN`` only.
     - low
     - The example is corrected (one input of a pair on the island's
       tie-high net), and every input's polarity is taken from the netlist.
     - The mapping in ``flow/tern_cfl/credit_err.tcl`` takes each input's
       polarity from the cells around it: the inputs of an AND group are 1
       with their term, a select beside a register's QN in an OR group is
       the complement, and the read select's inversions back to the write
       term are counted. The flop's QN and ``access_wdata[3]``'s QN are used
       as complements. ``equiv`` proves both ECO layouts against the
       resynthesized patched RTL, and the bench's ``CREDIT_ERR`` checks run
       on the patched copy.

Review of release 1.4
---------------------

The review of release 1.4 and of the plan for release 1.4.1 gave three
findings on the release (I23 to I25) and four on the plan (P16 to P19). Each
stands here with its fix and what covers it in release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I23
     - ``frozen:layer/M1`` was left open as a fault of the sign-off command,
       but the command does what its notes say: a layer's check covers the
       vias on it, and each new ``VIA12`` puts an M1 enclosure into the
       database. While the row stood, no M1 change on any net was judged,
       and the release ended OPEN.
     - medium
     - List each net with a via on a cell pin under ``except``, with the
       reason, and show by planted faults what still fails.
     - ``except`` lists the 22 nets of each revision, written by
       ``scripts/eco_except.py`` from the stage's connections and held by
       ``rebuilt``, and ``frozen:layer/M1`` passes; its ``tool:`` row is
       gone from ``signoff/pending``. ``except`` cannot be held to one
       layer: it names nets and lifts every held layer of them, so the M5
       and M8 strap faults on an excepted net stay as two ``tool:`` rows
       that say so. A second configuration per revision
       (``*_credit_err_held.toml``) holds V4 to M9 on every net with no
       exception and catches both straps. Faults below.
   * - I24
     - The ECO changed twelve masks for ten spares and nine short nets,
       because the stage took up every touched net's wire, and the long
       nets came back on upper layers.
     - medium
     - Keep each touched net's wire, route only the new connections on M2
       to M4, and hold V4 to M9.
     - The stage of release 1.4.1 (the plan's section Release 1.4.1, run
       E3). Both revisions change M2, V1, V2, M3, V3 and M4 alone, and
       ``[frozen]`` holds M1 and V4 to M9.
   * - I25
     - The patch's bench never set the flag in its random runs, caught
       clear-over-set and read-after-edge in one place each, and kept one
       ``tick(0)``; a set term on a stale outstanding count passed every
       run.
     - low
     - Strengthen the patch's bench before it is held.
     - Run W2: random credit errors and clearing writes, every ``STATUS``
       read of the random runs judged, three runs for each of those cases,
       no ``tick(0)``. Faults ``f141_stale_outstanding`` and
       ``f141_clear_by_zero`` in both ECO configurations.
   * - P16
     - The nearest free OAI22 after i60's lay in the top core row under the
       ``reg_*`` pins, whose via stacks reach M5 and M7; its connections
       could not close on M2 to M4.
     - medium
     - Leave out islands under the port pins, keep a spare only if a trial
       route closes on M2 to M4, and stop the stage on wire outside M2 to
       M4.
     - Islands within 5 um of a port pin are left out, each spare is kept
       by a trial build, and the stage's layer check stopped it on a
       planted M5 wire (run E3, ``tests/faults/p16_stage_wire_on_m5.patch``).
   * - P17
     - ``except`` takes nets, so it exempts every layer on them, and an M1
       wire on an untouched net says nothing about the exception.
     - medium
     - Plant an M1 wire on an excepted net for the own mask check and one
       on an untouched net for ``frozen:layer/M1``, and say in the reason
       that the GDS comparison holds M1 on the excepted nets.
     - Faults ``f141_m1_on_excepted_net`` (own check ``masks``) and
       ``f141_m1_on_untouched_net`` (``frozen:layer/M1``) in both ECO
       configurations. ``f141_strap_on_m5`` passes the main configuration's
       ``frozen`` (a ``tool:`` row) and is caught by ``masks``
       (``f141_strap_on_m5_masks``) and by ``frozen:layer/M5`` of the
       held-layer configuration, with no exception.
   * - P18
     - Tie nets only lose pins, so their removed vias fail ``layer/M1``
       with no landing to list.
     - low
     - Take every net that gains or loses a via on a cell pin from the
       stage's connections.
     - ``scripts/eco_except.py`` lists both columns of the connections, the
       tie nets among them, and ``tests/test_eco_except.py`` holds it.
   * - P19
     - An input that leaves a tie net and keeps its access would short the
       new net to the tie net.
     - low
     - Trim the access back to the branch point, and check the touched nets
       for opens and shorts before the GDS.
     - The router trims the stub of each pin that leaves a held net, and
       of one that leaves a net with wire above M4 in a trial of its own,
       refused off M2 to M4 (run E4); the stage's check for opens, dead
       ends and shorts stopped it on a planted short of two
       tie nets (run E3, ``tests/faults/p19_stage_short.patch``).

Review of release 1.4.1
-----------------------

Release 1.4.1 was read again from the repository at commit ``67c1f6c``,
without a run; ``signoff lock`` passed there. Its release run R11 had
signed off both ECO layouts with the release bars, each ending SIGNOFF FAIL
on the two strap faults listed as ``tool:`` rows, and the held-layer runs
had caught both straps in both revisions. The review closes I23 to I25 and
P16 to P19, and gave four findings on the release (I26 to I29). The review
of the plan for release 1.5 gave three (P20 to P22). Each stands here with
its fix and what covers it in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I26
     - The two ``tool:`` rows hold. ``frozen`` compares wiring by net and
       ``except`` names nets, so a net that gains or loses a ``VIA12`` on a
       cell pin is excepted whole, and an M5 or M8 strap on it passes the
       main configuration. Any connection onto a spare's M1 pin lands or
       moves such a via, so no change of the design removes this.
     - low
     - Kept as listed in 1.4.1, with the held-layer configuration and the
       own mask check standing in. A later metal-only fix plans its
       held-layer run from the start.
     - Closed in 1.5. The flag is in the RTL, so the ``credit_err`` ECO
       build, its configurations, its faults and both ``tool:`` rows left
       the flow, and 1.4.1's verdict stands in run R11. The next metal-only
       fix plans its held-layer run from the start.
   * - I27
     - The README had grown to 186 lines, with a status of five paragraphs
       of release history, so the state of the latest release and its open
       items lay behind the history of 1.1 to 1.4.
     - low
     - The README gives what the design is, the picture, what is closed and
       open with the commit that its figures come from, and the table of
       targets. The history stays in the release notes.
     - The README of release 1.5.
   * - I28
     - After the ECO the farthest logic cell lay 35.59 um (base) and
       35.05 um (Revision B) from a free spare of its kind, against the
       25 um rule, and the figure was reported, not held.
     - low
     - The re-layout frees every spare again.
     - The own check ``spares`` holds the 25 um reach, with every spare
       free, on both 1.5 layouts (runs S16 and B11).
   * - I29
     - Two paths of the spare-cell stage never ran on a release net: the
       spare ``BUFx2`` for a new net over 100 um, where the stage stops
       instead, and the trim of a pin on a net with wire above M4, which
       only the P13 fault build reaches.
     - low
     - Listed in the release notes. The next metal-only fix that needs
       either path tries it first.
     - Open, and listed. The spare-cell stage stays in the flow library,
       with its checks, for the next metal-only fix, and
       ``tests/test_wires_tcl.py`` holds its wire arithmetic on hand-made
       wires. Neither path has run on a release net.
   * - P20
     - The plan gave each gate copy a leaf level of its own, grouped by
       place. In 1.3 the copies of a slice share one leaf net over every
       stage from the skid buffer to WB, and that sharing keeps the merge
       stages at 11 and 1 hold cells (run C3's worst ``rd_payload`` to
       ``mg_payload`` bit keeps +13.0 ps, 22.2 ps of it CRPR credit).
       Copies grouped by 12 um tile took about 360 merge-stage hold cells
       in C3, and a buffer under each of 207 copies would add about 20 ps
       at SS to the late net.
     - high
     - Every copy of one slice stays on one clock net, or on sub-nets that
       each carry every stage of its bits, driven early as a balanced
       branch. A split between two stages is allowed only where the pair's
       least hold at FF without the shared path exceeds 8.4 + 10 =
       18.4 ps. An own
       check holds the rule and is seen to fail on one moved copy.
     - Each slice hangs on a branch of its own built before the tree, with
       no split (the specification's Clocking, Slice branches). The own
       check ``slices`` runs on every layout, and the planted fault
       ``c5_merge_copy_moved`` (one merge copy moved onto another slice's
       net after the tree) fails it (release run R14). Run C4 traced the 1.3 slice nets;
       run C5 holds the trials, the merge-arrival trace
       (``scripts/merge_arrivals.tcl``) at FF and SS beside C3's, and
       ``make hold-buffers`` by class.
   * - P21
     - The port-skew target was set at SS, while sign-off reports port skew
       at every corner and mode and the worst is not always at SS (S11:
       14.8 ps at ``func/SS`` against 22.4 ps reported; S9: worst at
       ``func/FF``). A layout could meet 15 ps at SS and show 22 ps in the
       release notes.
     - medium
     - The target is the worst item of every corner and mode that sign-off
       reports, and the release notes name it.
     - Goal ``port_skew_ns`` (at most 15 ps) in both revisions, over the
       items of sign-off's ``clocks`` check (runs S16 and B11). The 1.5
       release notes name the worst item.
   * - P22
     - The skid buffer's ``upd_*`` capture registers are in the pipeline's
       copy group, so the new branch moves their clock. One delay cell per
       input serves only within −1.3 to +1.7 ps (base) and −2.5 to +2.0 ps
       (Revision B) of the mean at FF. At +5 ps each input lacks 5.6 ps
       more (539 inputs, about 1,489 hold cells in the base against
       1,500), and at −3 ps the launched skid to IS paths lose hold. Port
       skew of 15 ps does not bound this.
     - medium
     - The capture registers' arrival is held to the window at FF, apart
       from port skew, with the input class of hold cells beside 1.3's.
     - ``scripts/capture_paths.tcl`` on both 1.5 layouts (the arrival
       against the mean at FF and the hold on both sides), and class ``d``
       of ``make hold-buffers`` beside 1.3's in the release notes (runs
       S16 and B11).

Findings after release 1.5
--------------------------

The interface's rows on ``rst_reg_n`` alone were worked through the 1.5 RTL
edge by edge, with updates and records on every edge. The finding stands
here with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I30
     - A counter write is acknowledged and ``rst_reg_n`` then falls for 4
       ``clk_reg`` cycles. From the fourth ``clk`` edge of the port reset
       the write is performed again on 7 edges, so the counter reads the
       written value plus only the events after the last repeat (30
       transfers lost in one case). A ``STATUS`` clear repeated in the same
       way wipes a ``CREDIT_ERR`` set during the reset, and a cut-off
       write leaves a count that neither allowed outcome gives. The port
       reset held the acknowledge at 0 while the request synchronizer,
       which had no reset, still read 1.
     - high
     - No access on an edge with the port reset, and the port reset clears
       the request synchronizer (the specification's Register port).
       Each domain's test-mode reset select is a kept cell, so that the
       port reset's new loads add no path from the pin with
       ``test_mode`` = 0.
     - The bench's ``rst_reg_n`` run: a clearing write then a credit error
       (six sweeps), a write of ``UPD_ACCEPTED`` and of ``REC_SENT`` with
       two exact reads, and writes cut off 1 to 9 ``clk_reg`` cycles after
       the request. All three failed on the 1.5 RTL and pass on the
       mended one. Both revisions laid out again and signed off (runs S17
       and B12).
