W2: the credit_err bench and review finding I25
===============================================

Release 1.4 added its ``CREDIT_ERR`` checks to the bench in
``eco/credit_err.patch``, and its release notes list what they left open.
The random runs made no credit error and no clearing write, so they saw the
flag at 0 only. The clear-over-set and read-after-edge variants of the RTL
were caught in one place only, the aligned sweep of ``test=regport``. One
``tick(0)`` remained in ``test=reset_clk``. Review finding I25 adds that a
flag whose set term uses a stale outstanding count passes every run. The
bench is held from this copy at the next re-layout, so the checks were added
before that, inside the existing twelve runs. The patched RTL is 1.4's.

Changes to the patch's bench
----------------------------

* The random runs stop the emit, hold every credit and wait for 32 edges
  without a record, after which ``OUTSTANDING`` equals the credits that the
  bench holds. Those come back on close edges and are followed by credit
  errors. Two such actions in each run, at a third and at two thirds of the
  stream, put one error on the edge after the last credit, one on the
  access edge of a clearing write and one on the access edge of a read of
  the clear flag. Further actions come at random, with 1 to 3 errors at
  random spacing and the accesses 2 edges either side. Each action ends with
  a write of 0 to bit 3. ``STATUS`` is also written with random data.
* Every ``STATUS`` read of the random runs is judged against the bench's
  model at its access edge, and the run fails on a read that is not (28 of
  28 reads in seed 1, 35 of 35 in seed 2).
* ``test=credit`` clears the flag before each return of its fast-path sweep
  and checks it with ``CREDIT_ERRORS``, so a return on the edge after a
  reservation must leave it clear.
* The ``CREDIT_ERRORS`` range takes a return made while an earlier one is in
  doubt as a possible error, as the flag's model already did.
* In the ``rst_n`` read-window loop of ``test=reset_clk``, ``k`` = 0 waits a
  quarter period past the falling edge when ``clk`` is high, so that no
  delay ends on a fall (run I17). No ``tick(0)`` is left.

A record after the window has drained, with ``EMIT_EN`` at 0, fails the run.
The twelve runs take 1.4 s together in Verilator (1.1 s before).

Trials
------

The variants are patches of the patch. ``f141_stale_outstanding`` judges
``crd_return`` against a copy of ``OUTSTANDING`` one cycle old, and
``f141_clear_by_zero`` clears the flag on every ``STATUS`` write. The
read-after-edge variant, made for the trial only, returns the flag ORed with
the error of the access edge.

.. list-table:: Runs that fail, of the twelve
   :header-rows: 1

   * - variant
     - 1.4 bench
     - this bench
     - random seeds 1 to 60
   * - ``f141_stale_outstanding``
     - none
     - credit, random 1, random 2
     - 60 of 60 fail
   * - ``f141_clear_by_zero``
     - regport, reset_clk
     - regport, reset_clk, random 1, random 2
     - 60 of 60 fail
   * - ``f14_clear_over_set``
     - regport
     - regport, random 1, random 2
     - 60 of 60 fail
   * - read after the edge
     - regport
     - regport, random 1, random 2
     - 60 of 60 fail
   * - none (1.4 patched RTL)
     - all pass
     - all pass
     - all pass, and seeds 61 to 100

Each of the three planted faults was also applied in a copy of the project
at commit ``3a00775`` and built with ``make ECO=credit_err eco-source``, and
``signoff run signoff/tern_cfl_credit_err.toml --only design,bench`` failed
there with the runs of the table, for example::

   fail run/test=credit: BENCH FAIL, after: ERROR credit cycle 3193: return 6 cycles after an update with a 6-cycle record: CREDIT_ERRORS 0, OUTSTANDING 0, CREDIT_ERR 1
   fail run/test=random,seed=1: BENCH FAIL, after: ERROR random cycle 2327: STATUS.CREDIT_ERR clear after a credit error (access edge 2276 to 2301)

The other columns come from the bench built by ``tb/run.sh`` in a copy of
the patched sources.

Thirteen hand-made mutants of the flag logic (each term of the next state
stuck at 0 or 1, the clear inverted, the OR made an AND, the reset value at
1, the reset removed, and the read bit stuck at 0 or 1) each fail at least
one run. The removed reset fails ``test=reset_clk`` alone, the only run with
a ``clk`` reset while the flag is set.

Sign-off
--------

``signoff run signoff/tern_cfl_credit_err.toml --only
lock,design,bench,coverage,mutants --out build/so_bench`` on the patched
copy passed every item: the twelve runs, 349 of 349 lines and 130 of 130
branches, 29 of 30 mutants and 20 of 20 in control logic. The survivor is
``cfl_dirty_list.sv`` line 105, as in run W1. The draw holds no mutant of the
flag. Seeds 2 and 3 (``--only mutants``) gave 29 of 30 with 19 of 20, and
27 of 30 with 20 of 20. Their one mutant near the flag, the ``STATUS`` write
select, was caught by ``test=credit``, and their survivors lie in the dirty
list, the issue stage's clock gate and the emit's credit check, outside the
change. ``tests/test_model.py`` of the patched copy passed, 33 of 33.

Left open
---------

* The random runs make credit errors only with the emit stopped and its
  window drained, because the bench does not know when a reservation is in
  flight. A return on the edge after a reservation, where a stale count sets
  the flag falsely, is judged in the fast-path sweep of ``test=credit``
  alone.
* The drained window is taken as 32 edges without a record, a bench bound
  that the specification does not state.
* The general read check judges 11 of 12 ``STATUS`` reads in
  ``test=reset_clk`` and 15 of 20 in ``test=credit``. The first read after
  a reset and the reads around returns in doubt are judged by explicit
  checks alone.
* A lost reset of the flag fails one run, ``test=reset_clk``.
* Not run: the project's simulator on the new bench, the gate-level runs,
  and sign-off's ``faults`` check with the two new entries, which the
  configurations do not hold yet.
