I17: the falling clk edge that the sign-off simulator skipped
=============================================================

Run W1 left one case open: with R4's fault applied and the ``LIST_DEPTH``
checks in the testbench, Verilator 5.046 skipped one falling ``clk`` edge in
``test=random`` seeds 1, 4 and 28 of 30. The case was traced on the folded
1.3 RTL in a separate worktree, with the fault applied there. Sign-off's bench
check (``signoff run signoff/tern_cfl.toml --only bench``) fails the same way,
and the bench binary that it built fails seeds 1, 4 and 28 of 1 to 30 as
before::

   fail run/test=backlog: BENCH FAIL, after: ERROR backlog cycle 3820: 0.571 records per cycle with the list standing
   fail run/test=random,seed=1: BENCH FAIL, after: ERROR random cycle 3842: rec_index or rec_data changed while rec_valid is low
   seed 4:  ERROR random cycle 2022: record of slot 786 out of first-dirtied order
   seed 28: ERROR random cycle 6776: record of slot 462 has count 8, expected 8 to 7

The backlog failure is R4's fault being caught. The random failures are not
caused by the RTL.

Cause
-----

A copy of the testbench, kept out of the repository, counted the falls that
the clock generator makes, the ``@(negedge clk)`` blocks that run, and the
edge numbers that ``cycle_step`` sees, and logged each call of ``tick``. In
seed 1 the generator drives ``clk`` low at 3,724.6177 ns (fall 3,841), and no
``@(negedge clk)`` process runs, a bare counter included::

   3724.3753 ns  tick 3444 end
   3724.3753 ns  tick 3580 start n=0
   3724.6177 ns  gen fall 3841
   3724.6177 ns  tick 3580 end
   3724.6177 ns  tick 3582 start n=4 clk=0
   3725.5874 ns  step e=3843 after 3841, falls=3842 negedges=3841

The random run's credit branch calls ``tick(rnd(150))``, and here the draw is
0. ``tick(0)`` waits only the quarter period. It starts a quarter after a
rising edge, and the quarter rounds to 0.2424 ns at the bench's 100 fs
precision while the high phase is 0.4848 ns, so it returns exactly on the
falling edge. ``release_held`` then calls ``tick(4)``, whose first statement
is ``@(posedge clk)``, in the same time step as the fall and after the clock
generator.

In Verilator 5.046 a process that starts waiting on ``@(posedge clk)`` first
evaluates the edge itself. The generated code (shortened below) compares
``clk`` with the stored previous value that every edge trigger of ``clk``
shares, writes the new value into it, and notes a rising edge only::

   __VTmp[0U] = ((clk) & (~ (__Vtrigprevexpr___TOP__tern_cfl_tb__DOT__clk__0)));
   __Vtrigprevexpr___TOP__tern_cfl_tb__DOT__clk__0 = clk;

The fall made earlier in that time step is erased before the scheduler looks
for edges, so no ``@(negedge clk)`` or ``@(clk)`` process wakes. A rising edge
met in the same way is not lost, because the check notes it. The bench's
``cycle_step`` then misses one cycle, and with it a record or an acceptance.

Reduction
---------

The case reduces to a clock generator with the bench's phases, a counter on
``@(negedge clk)``, and one process that waits two quarter periods after a
rising edge and then on ``@(posedge clk)``::

   module edge_repro;
     timeunit 1ns;
     timeprecision 100fs;
     logic clk = 1'b0;
     int falls = 0;
     int negedges = 0;

     initial forever begin
       #0.4849 clk = 1'b1;
       #0.4848 clk = 1'b0;
       falls++;
     end

     always @(negedge clk) negedges++;

     initial begin
       @(posedge clk);
       #0.2424;
       #0.2424;
       @(posedge clk);
       #5;
       $display("falls %0d negedges %0d", falls, negedges);
       $finish;
     end
   endmodule

Built with ``verilator --binary --timing`` (5.046) it prints ``falls 6
negedges 5``. One wait of 0.4848 ns in place of the two gives the same, and
so does ``@(clk)`` as the last wait, while ``@(negedge clk)`` there loses
nothing. The project's simulator (``make sim``) prints ``falls 6 negedges 6``
for all three.

Neither R4's fault nor the ``LIST_DEPTH`` checks are needed. They change
only the random draws and the traffic. On the unmodified 1.3 RTL the bench
copy with the edge counters fails ``test=random`` seeds 126, 173 and 190 of 1
to 200, each after one edge skipped in the same ``tick(0)`` and ``tick(4)``
sequence, and the bench binary that sign-off's function checks built for
the 1.3 RTL (``--out build/signoff_h1_function``) fails the same three seeds. At about one
random run in 70, W1's 42 clean runs were too few to be sure of meeting it.

.. list-table:: Random runs with the edge counters
   :header-rows: 1

   * - case
     - sign-off simulator (Verilator 5.046)
     - project's simulator
   * - 1.3 RTL with R4's fault, seeds 1 to 30
     - seeds 1, 4, 28 fail, one edge skipped in each
     - all pass, no edge skipped
   * - 1.3 RTL, seeds 1 to 200
     - seeds 126, 173, 190 fail, one edge skipped in each
     - all pass, no edge skipped
   * - 1.3 RTL, the other ten runs of ``design.json``
     - all pass, no edge skipped
     - not run
   * - reduction above
     - 6 falls, 5 ``@(negedge clk)``
     - 6 falls, 6 ``@(negedge clk)``

The project's simulator draws other random numbers from the same seeds, so its
runs are not the same traffic. Its result for the reduction is the one that
decides.

Fix
---

The root is a weakness of the testbench, exposed by a scheduling defect of
the simulator. ``tick`` is meant to leave a process a quarter period after a
rising edge, but ``tick(0)`` moves it only a quarter from where it stands,
which can be a falling edge. There the bench's own process writes
``crd_mode`` and ``crd_delay`` in the same time step as ``cycle_step``, which
reads them, a race in any simulator, and in Verilator 5.046 its next ``@(posedge clk)``
erases the edge. The bench is held at the 1.2 patched copy's, so this is
listed as a bench miss for the next functional release: ``tick(0)`` should
return at once (or the random run should draw at least 1), so that no bench
process is resumed on a falling edge. Until then a failing ``random`` seed in
Verilator is checked for a skipped edge before the RTL is blamed. The two
random runs of ``design.json`` (seeds 1 and 2) do not meet the sequence on the
1.3 RTL and pass.

Not run: gate-level simulation of the failing seeds, any other Verilator
version (5.046 is the one installed), and a fixed bench, which the lock does
not allow. The instrumented bench copies and the reduction were kept out of
the repository.

Bench fix
---------

With the bench no longer held, the random run's pauses go through a task
that waits at least one rising ``clk`` edge, so a draw of 0 now waits for the
next rising edge and returns a quarter period after it, as every other
``tick`` does. The draws themselves are unchanged, so a seed follows the same
traffic as before up to its first zero draw. No check was changed or removed.

The fixed bench was run on the 1.3 RTL (``a60c0ef``) in Verilator 5.046 in two
forms: the bench binary that ``tb/run.sh`` builds, and a copy kept out of the
repository with the same edge counters as above (falls made by the clock
generator against ``@(negedge clk)`` blocks run, and the edge numbers that
``cycle_step`` sees), which also counts the zero draws.

.. list-table:: ``test=random`` on the 1.3 RTL, Verilator 5.046
   :header-rows: 1

   * - seed
     - before the fix
     - after the fix (copy with counters)
     - after the fix (bench)
   * - 126
     - skip at edge 1,118 (1,118 falls, 1,117 ``@(negedge clk)``), fail
     - 8,168 falls, 8,168 ``@(negedge clk)``, 1 zero draw, pass
     - pass, 8,169 cycles
   * - 173
     - skip at edge 5,817 (5,817 falls, 5,816), fail
     - 8,009 falls, 8,009, 2 zero draws, pass
     - pass, 8,009 cycles
   * - 190
     - skip at edge 7,340 (7,340 falls, 7,339), fail
     - 7,978 falls, 7,978, 1 zero draw, pass
     - pass, 7,978 cycles
   * - 1 to 200
     - 126, 173 and 190 fail
     - no edge skipped, all pass, 27 seeds with a zero draw
     - not run beyond the three seeds

The copy with counters also gave equal falls and ``@(negedge clk)`` blocks,
and no skipped edge, in each of the twelve runs of ``design.json``, the
longest of which is 24,086 cycles (``test=bank_conflicts``). ``tb/run.sh`` on
the 1.3 RTL with the fix passes all twelve runs (12 passed, 0 failed), with
0.796 update and 0.796 record a cycle in the workload, 0.734 record a cycle in
the backlog run and an emit latency of 9 cycles. Only the random run calls
the changed task.

The fix removes only the case that was traced. The defect needs a process
that resumes from a delay in the time step of a ``clk`` fall and then waits
for a rising edge. Every other delay in the bench ends off a ``clk`` fall or
is followed by a wait on ``clk_reg``, except ``tick(0)`` at ``k`` = 0 in the
``rst_n`` read-window loop of ``test=reset_clk``. That call starts from a
``clk_reg`` edge at a fixed time, and its run showed no skipped edge. Not
run: any other Verilator version, the project's simulator on the fixed bench,
and gate-level simulation.
