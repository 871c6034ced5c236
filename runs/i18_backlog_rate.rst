I18: the backlog rate against the cycle model
=============================================

The backlog run sends 0.734 record per cycle on the folded 1.3 RTL, in
sign-off's function checks (``--out build/signoff_h1_function``), and W1 gave
0.742 on the 1.1 RTL. The specification set these against 0.772 from a cycle
model and left the difference of about 0.03 untraced::

   figures: bench_updates_per_cycle=0.796 bench_records_per_cycle=0.796
     bench_backlog_updates_per_cycle=0.766 bench_backlog_records_per_cycle=0.734
     bench_emit_latency_cycles=9

The 0.772 comes from review finding R4, where it was found with saturated
uniform input on a cycle model that is not in the repository. The
repository's own cycle model, ``BankModel`` in the reference model, follows
the specification's rules edge by edge, but had no case for the backlog run,
and with saturated input from an empty block its list stays empty and every
record takes the fast path (0.797 record per cycle), so it said nothing about
the emit's own rate.

Model and RTL
-------------

``estimate_backlog`` now starts ``BankModel`` as the backlog run does: all
1,024 slots in the list in the run's order (banks 0, 1, 2, 3 in turn), a
saturated uniform stream, ``LIMIT`` = 255 with each credit back on the edge
after its record, 64 edges to settle and 2,048 counted. ``read_ahead=False``
pops the list only while no window entry waits, as R4's fault
(``tests/faults/r4_no_window.patch``) does. ``tern_cfl_model.py --backlog``
prints the figures.

A copy of the testbench, kept out of the repository, printed every
acceptance and every record with its edge and slot, and the edge at which the
emit first saw ``EMIT_EN`` = 1. Fed the same stream from the first update of
the fill, with ``LIMIT`` raised at that edge, the model accepted every update
and sent every record, of the same slot, on the same edge as the RTL in each
of seeds 1 to 8. The sequences part only at edge 3,861 to 3,864, where the run
holds its input for its ``LIST_DEPTH`` reads, which the replay does not do.
The counted window is edges 1,773 to 3,820 in seed 1::

   identical before edge 3861: True, 1607 records, 2813 acceptances
   identical before edge 3864: True, 1600 records, 2856 acceptances

The RTL therefore loses no window slot on any refill in these runs. It
follows the specified rules exactly, and the difference lies in the model
behind 0.772.

R4's model agrees with the specified rules for the head alone. ``BankModel``
without the fast path, under saturated input, gives 0.784 update and 0.566
record per cycle with 270 to 340 slots standing when only the head is read,
against R4's 0.785, 0.565 and about 300. With the window the same gives 0.758
and 0.726, against R4's 0.796 and 0.772. Copies of the model with window rules
relaxed, run by hand and not kept, came near R4's pair only when the window
could make several emit reads on one edge and waiting entries never took a
bank ahead of the update read, with either a freed entry reused on the edge
that freed it or a record leaving on the edge of its data (0.797 and 0.768).
The specification allows one emit read per edge (the window has one write
port), lets an entry refused on four edges take its bank ahead of the update
read, and neither of the last two. Lifting the one-read rule alone gives
0.777 record per cycle in the backlog start.

The step from W1's 0.742 to 0.734 is the testbench's. The bench of W1
(commit ``f3e4635``) on the 1.3 RTL gives W1's figures again, 0.742 in seed 1
and 0.720 to 0.750 over seeds 1 to 8, with at least 228 slots owed. The
``LIST_DEPTH`` checks add register accesses before the emit starts (two
aligned ``CONTROL`` writes and a ``STATUS`` read), which moves the start
against the stream.

Figures
-------

RTL figures are from the sign-off bench build of the 1.3 RTL, and with R4's
fault from the same check run on a worktree with the fault applied. Model
and testbench streams differ for the same seed.

.. list-table:: Backlog run, record per cycle over seeds 1 to 8
   :header-rows: 1

   * - case
     - before (specification, W1)
     - after
   * - cycle model, window
     - 0.772 (R4's model, saturated input)
     - 0.728 to 0.757, mean 0.737
   * - cycle model, head only
     - 0.565 (R4's model, saturated input)
     - 0.549 to 0.586, mean 0.567
   * - RTL, window
     - 0.720 to 0.750, mean 0.736 (1.1 RTL, W1's bench)
     - 0.729 to 0.750, mean 0.734 (1.3 RTL and bench)
   * - RTL, head only
     - 0.540 to 0.593, mean 0.565 (1.1 RTL, W1's bench)
     - 0.539 to 0.587, mean 0.565 (1.3 RTL and bench)
   * - slots owed at least, window
     - 228
     - 236
   * - bound of 0.70 under the mean
     - 3.6 standard deviations (RTL)
     - 4.2 standard deviations (model, 100 seeds)

Over 100 seeds the model gives 0.720 to 0.761 with the window (mean 0.738,
standard deviation 0.009) and 0.538 to 0.594 for the head alone. The 0.70
bound still holds and still separates the two cases: it is 0.106 above the
best head-only seed and 0.020 under the worst window seed.

Fix
---

``model/tern_cfl_model.py`` gains ``estimate_backlog`` and the ``read_ahead``
option of ``BankModel``, and ``tests/test_model.py`` a test that the bound
passes all eight seeds with the window and fails all eight with the head alone
(seen to fail with the read-ahead taken out of a copy of the model). The
specification's Throughput section now derives both rates from this model,
gives the 1.3 RTL's figures and says why R4's 0.772 does not apply. The RTL
is unchanged.

Not run: the edge-for-edge replay with R4's fault (only the rates were
compared there), and a replay through the ``LIST_DEPTH`` reads at the end of
the run. The design review table still quotes R4's 0.772 in its R4 row.
