S19 and B13: sign-off with the own check index_range
====================================================

The main testbench keeps ``SLOTS`` at 1,024, at which the index-error path
of the update buffer is removed, so no test simulated it. A fault in
``cfl_update_in`` that counts an index error on every edge at which the
buffer's write entry holds an index at or above ``SLOTS``, with or without a
transfer, passed every test at ``SLOTS`` = 768. The own check
``index_range`` (testbench ``tests/index_range_tb.sv``, commits ``d909bb9``
and ``baa3b54``) runs the RTL at 768 slots through its ports. No RTL,
constraint or flow file changed, so the layouts are those of S18 and B12,
built again on this machine and signed off with the new check among the own
checks.

The check
---------

The bench drives random values on the update port while ``upd_valid`` is
low, a random stream with gaps, withheld credit and both enables off for a
time, a saturated stream of two updates to one bank and one at or above 768
in turn, and a backlog of all 768 slots with ``EMIT_EN`` = 0. Every record
is compared with the merged slot image and the dirtying order. The counters
and ``STATUS`` are read at idle, and ``UPD_ACCEPTED`` and ``INDEX_ERRORS``
are also read during traffic and compared with the transfers up to the
first ``clk`` edge after ``R`` + 1 (Tern-CFL interface, Register port).

The pytest cases in ``tests/test_index_range.py`` run the check on the RTL
and on four edited copies of ``cfl_update_in.sv``. Each copy fails:

======================================================  ==========================================================
change                                                  first problem reported
======================================================  ==========================================================
line 50, ``pending &`` to ``pending |``                 ``INDEX_ERRORS reads 451, 0 transfers at or above 768
                                                        (after reset)``
line 50, ``>=`` to ``>``                                ``INDEX_ERRORS reads 7 at access edge 1806, 8 transfers
                                                        at or above 768 through edge 1804``
line 49, ``>=`` to ``>``                                ``the block does not drain, STATUS reads 0Xxx0205 with 0
                                                        credits owed (stream)``
line 50 as ``dequeue & out_of_range``                   ``INDEX_ERRORS reads 140 at access edge 2600, 141
                                                        transfers at or above 768 through edge 2598``
======================================================  ==========================================================

The first bench read the counters at idle only, and the fourth change
passed it. With the first change in ``rtl/`` itself, ``make test`` fails
on ``test_rtl_at_768_slots_passes``.

Verdicts
--------

Both layouts were built from the RTL at 8 threads (``make THREADS=8 gds
views`` and the same for Revision B), and the ECO stage accepted the
committed change lists, whose sums name the final layouts. S19 and B13 ran
as ``make THREADS=8 signoff-all SIGNOFF_ARGS=--record``, started on the
tree of commit ``559843f`` (from 12:45 to 13:28 on 2026-12-22). The
commits after it up to
``117aff9`` change only the index_range testbench, its pytest cases and the
specification, and the own checks at the end of each run used the bench of
``baa3b54``.

.. code-block:: text

   SIGNOFF PASS tern_cfl: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       20 of 20 items passed, 1186 s
   SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: antenna, levels, record
   PASS  faults       18 of 18 items passed, 221 s
   index_range    PASS  rtl              SLOTS 768, 5245 updates (1519 at or above 768, 77 at
     767, 53 at 768, 69 at 1023), 3335 records matched the merged images in dirtying order,
     counters matched at 9 idle reads and exactly at 86 reads in traffic (0 with R + 1 on a
     clk edge), 1279 idle cycles of random port values (817 at or above 768) moved nothing,
     2441 stalled cycles, backlog of 768 slots, latency 6 behind dropped updates, 14321 cycles

Every own check passed in both runs. The ``record`` check is not applicable
with ``--record``, which wrote the 18 figures of each revision to
``runs/signoff.csv``, and the file came out unchanged from S17 and B12.
The figures (setup +40.2 and +72.3 ps at SS, hold +8.0 and +7.3 ps at FF,
138.75 and 138.73 mW) and every own check's line other than the new one are
those of S18 and B12, and so are the port skew (12.2 and 12.3 ps), the hold
cells of ``make hold-buffers`` (756 and 751) and the capture registers'
arrival from ``scripts/capture_paths.tcl`` (+0.20 and +0.81 ps), measured
again on these layouts.

Not checked
-----------

The bench reads ``UPD_CONFLATED``, ``REC_SENT``, ``CREDIT_ERRORS`` and
``LIST_DEPTH`` at idle only. The traffic reads catch a late count only
while a dropped update waits behind an update to a busy bank, which the
conflict phase arranges for the present pipeline (about a third of its
edges), and the guard that at least one ``INDEX_ERRORS`` read falls within
three edges of a dropped update does not show that one waited. A read whose
``R`` + 1 falls on a ``clk`` edge's time step is accepted at either of two
edges, and that path ran only in an edited copy with other clock phases, as
the bench's phases never produce it (the closest was 3 ps). The check runs
at one seed and on the RTL alone, not on a netlist built at 768 slots, and
has no reset during traffic, rate figure or register-port timing at 768.
