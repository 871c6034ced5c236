W1: the backlog run and review finding I9
=========================================

The workload run keeps the list short, so its record rate follows the
update rate, and every bench run passed with the read-ahead window taken
out: review finding R4 had no test. The twelfth bench run, ``test=backlog``,
makes all 1,024 slots dirty with ``EMIT_EN`` at 0, then enables the emit
under a saturated uniform stream with ``LIMIT`` at 255 and every credit
returned on its record's edge, and counts records over 2,048 edges in which
the list never runs empty. It prints ``backlog_records_per_cycle`` and fails
under 0.70, the bound that the specification derives in Throughput. It also
fails if fewer than 1,024 slots were dirtied, if the stream ends inside the
window, or if 16 slots or fewer are owed at any edge of it, and each of
these was seen to fail once on a bad input.

R4's fault, ``tests/faults/r4_no_window.patch``, pops the list only while no
window entry waits for its read, so that only the head is read.

.. list-table:: Records a cycle with the list standing, 2,048 edges
   :header-rows: 1

   * - case
     - seed 1
     - eight seeds
     - cycle model
   * - 1.1 RTL, four-entry window
     - 0.742
     - 0.720 to 0.750, mean 0.736
     - 0.772
   * - R4 fault, no window
     - 0.576
     - 0.540 to 0.593, mean 0.565
     - 0.565

With the fault only ``test=backlog`` fails, with "0.576 records per cycle
with the list standing", and the sign-off's ``faults`` check, run on a copy
that held only this entry, reported it caught by
``bench:run/test=backlog``. The RTL runs about 0.03 record a cycle under the
cycle model with the window, and the cause was not traced. The twelve runs
take about 1.2 s together in Verilator.

Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` passed on the
1.1 RTL with the new run: 339 of 339 lines and 126 of 126 branches, 29 of 30
mutants and 20 of 20 in control logic caught. The survivor,
``cfl_dirty_list.sv`` line 105, also survived in the 1.1 release runs: it
changes ``head_next`` only while the list holds one entry or none, and that
value is written again before it is used.

Not resolved: with the R4 fault applied together with the LIST_DEPTH
checks, Verilator 5.046 skipped one falling ``clk`` edge in ``random``
seeds 1, 4 and 28 of 30. The clock generator printed the fall, but no
``@(negedge clk)`` block ran, so the bench lost a record and an acceptance.
No such case was seen in over 42 runs on the correct RTL.
