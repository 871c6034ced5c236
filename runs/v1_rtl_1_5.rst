V1: bench, coverage, mutants and planted faults on the 1.5 RTL
==============================================================

Release 1.5 applies ``eco/credit_err.patch`` to the RTL, the model and its
tests at commit ``98efcd3``, and the bench is held to the 1.4.1 patched
copy. This run checks that the planted faults of the base and Revision B
configurations still apply and are caught on that RTL, and measures
coverage and mutants there. The fault runs were made on commit
``be2ecf2``, which holds the faults below, and the coverage and mutant run
on ``311afee``, which changes documents alone, in a worktree of their own
with four threads.

Faults
------

Every patch that ``signoff/tern_cfl_faults.toml``, ``signoff/tern_cfl.toml``
and ``signoff/tern_cfl_revb.toml`` name was checked with ``git apply
--check``. One no longer applied. ``i4_eco_cut_net_unlisted`` adds a hold
item to ``eco/tern_cfl.changes``, whose header has carried the layout sum
line since ``65b6d38``. It was made again with the same item and the same
change to ``flow/lib/eco.tcl``, and its item now goes ahead of the header,
so that the patch keeps applying when the list is written with another sum.

The flag's three faults were patches of ``eco/credit_err.patch``. They were
made again against ``rtl/cfl_regs.sv`` (and ``rtl/tern_cfl.sv`` for the
stale count) as ``tests/faults/f15_*.patch`` and added to
``signoff/tern_cfl_faults.toml``, so both revisions plant them. The old
patches stay, because the ECO configurations still name them.

Each RTL fault was applied in a copy of the sources and ``tb/run.sh`` run
there. Then a temporary configuration that held only those 13 faults was
run with ``signoff run ... --only faults --out build/signoff_faults15``::

   PASS  faults       13 of 13 items passed, 88 s

.. list-table::
   :header-rows: 1

   * - fault
     - patch
     - caught by (the entry's run)
     - runs that fail in ``tb/run.sh``
   * - ``r1_one_entry_pop``
     - applies
     - ``single_entry``
     - latency, bursts, bank_conflicts, single_entry, random 1 and 2
   * - ``r2_no_fast_path``
     - applies
     - ``latency``
     - latency, bursts, credit
   * - ``r3_three_banks``
     - applies
     - ``workload``
     - all 12
   * - ``r4_no_window``
     - applies
     - ``backlog``
     - backlog
   * - ``r5_handshake_reset``
     - applies
     - ``reset_clk``
     - reset_clk
   * - ``r6_counter_gate_reset``
     - applies
     - ``reset_clk``
     - reset_clk
   * - ``r7_emit_kept``
     - applies
     - ``reset_clk``
     - reset_clk
   * - ``r10_hold_gate_reset``
     - applies
     - ``reset_clk``
     - reset_clk
   * - ``r11_write_retimed``
     - applies
     - ``latency``
     - workload, backlog, latency, bursts, bank_conflicts, single_entry
   * - ``wb_fast_sets_flag``
     - applies
     - ``latency``
     - latency
   * - ``f15_clear_over_set``
     - new
     - ``regport``
     - regport, random 1 and 2
   * - ``f15_stale_outstanding``
     - new
     - ``credit``
     - credit, random 1 and 2
   * - ``f15_clear_by_zero``
     - new
     - ``regport``
     - regport, reset_clk, random 1 and 2

The failing runs are those of run W2 for the flag's faults, for example::

   FAIL test=credit   ERROR credit cycle 3193: return 6 cycles after an update with a 6-cycle record: CREDIT_ERRORS 0, OUTSTANDING 0, CREDIT_ERR 1
   FAIL test=regport  ERROR regport cycle 10835: STATUS.CREDIT_ERR clear after a credit error (access edge 10784 to 10809)

Coverage and mutants
--------------------

``signoff run signoff/tern_cfl.toml --only
lock,design,bench,coverage,mutants --out build/signoff_cov15``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 94 s
           note: survivor 18 (all): rtl/cfl_dirty_list.sv:105: '!list_empty & !one' stuck at 1, in the logic of u_list.more

===========================  ===================
item                         1.5 RTL
===========================  ===================
lines                        349 of 349
branches                     130 of 130
mutants                      29 of 30 (96.7%)
mutants in control logic     20 of 20, 1 proved equivalent
set aside by rule, redrawn   10
===========================  ===================

Two mutants hung the bench and count as caught: ``u_input.occupied`` stuck
at 0 in the skid buffer's dequeue term (5) and ``u_input.ready`` stuck at 0
(95). The bench figures are those
of 1.4.1: 0.796 update and record per cycle, 0.734 record per cycle in the
backlog run, emit latency 9 cycles.

Weak points
-----------

* The survivor, ``cfl_dirty_list.sv`` line 105, is the one of runs W1 and
  W2. It changes ``head_next`` only while the list holds one entry or none,
  and that value is written again before it is used. The bench is locked,
  so it stays.
* The draw holds no mutant of the flag's flop or its read bit. The flag
  rests on the three planted faults above and on run W2's thirteen
  hand-made mutants, made on the same flag logic in the patched copy.
* Run W2's open items stand: the random runs make credit errors only with
  the emit drained, a false set by a stale count is judged in
  ``test=credit`` alone, and a lost reset of the flag fails
  ``test=reset_clk`` alone.

Not run
-------

The layout faults need full layouts and were only checked to apply:
``r9_macro_tap_at_pin``, ``i1_revb_strip_88_rows``,
``i4_eco_cut_net_unlisted``, ``i5_list_macro_on_track``,
``s1_spare_lattice_30um``, ``p12_hold_repair_at_zero`` and
``p9_revb_base_band``. ``i4_eco_cut_net_unlisted`` runs the ECO stage,
which stops on a change list whose sum is not the layout's, so it can be
caught only once ``eco/tern_cfl.changes`` has been written from the 1.5
final layout, and its hold item (``u_issue.is_data[294]$_DFF_P_/SI``) must
exist in that netlist. The gate-level runs, equivalence and the scan
chains with the flag's flop belong to the layout sign-off and were not run.
The ECO configurations' own faults were not run.
