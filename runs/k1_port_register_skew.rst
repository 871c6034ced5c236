K1: port registers at the mean clock arrival
============================================

The port budgets count from a register near the mean clock arrival, which
the constraints pick when they are read. A port register whose clock comes
later than that loses the difference from its input hold, and one whose
clock comes earlier loses it from setup. In run B3 the worst hold of
Revision B was +0.2 ps at FF, from ``upd_data[7]`` into the skid buffer
entry ``u_input.g_entry[1].data[7]``. Sign-off gave Revision B a port skew of
8.5 ps in ``func`` (10.6 ps in ``shift``), with
``u_input.g_entry[1].index[8]`` 8.5 ps after the mean at FF, and the base
8.0 ps.

Most of the 34 ps between that register's clock and the reference's is not
skew. At FF the capture clock is taken late (5% derate) and the reference's
early, which puts about 25 ps between two registers that arrive together.
Only the rest, up to about 8 ps, is where the tree left the skid buffer's
gated branches. The tree builder had no bound on skew, and its own report
gave 13.6 ps over all registers (CTS model) on the 90-row Revision B.

Probe runs on the 90-row Revision B, from the same placement at 4 threads,
with the flow's own extraction of that time. Arrivals are the midpoint of
early and late at SS, against the mean of all 8,167 ``clk`` flops, and the
hold is the flow's worst at a port at FF:

.. list-table::
   :header-rows: 1

   * - tree
     - tree skew (CTS model)
     - skid buffer entry 0
     - skid buffer entry 1
     - record registers
     - skid buffer spread at FF
     - worst port hold, FF
     - hold buffers
   * - no bound
     - 13.6 ps
     - −6.2 to +7.0
     - −3.2 to +2.6
     - −5.2 to +2.0
     - 12.3 ps
     - +3.9
     - 7,611
   * - no skew on purpose
     - 13.6 ps
     - the same tree, byte for byte
     -
     -
     -
     -
     -
   * - ``-max_skew 10``
     - 7.2 ps
     - −6.3 to −1.2
     - −1.5 to +2.2
     - −2.5 to +2.1
     - 3.8 ps
     - +10.3
     - 8,318

The tree spent no skew on purpose, since forbidding it gave the same tree.
Its imbalance is its own, and a bound is what moves it. The clock script
now bounds the tree's skew to 10 ps, about 1% of the period. It costs 9 to
12 ps of insertion delay (still under 300 ps to the latest register) and
about 700 more hold buffers in the probe. In the final layouts of both
revisions, built at 8 threads with the new next-pointer macro place (run
F3), the repairs inserted 7,400 hold buffers in the base (7,670 in B3) and
7,983 in Revision B (7,403 in B3).

Sign-off, ``--only timing`` on the final layouts before the ECO stage
(commit ``b711d5a`` with the new floorplans, build of 08:11 to 08:14), against
B3:

.. list-table::
   :header-rows: 1

   * - figure
     - base, B3
     - base, now
     - Revision B, B3
     - Revision B, now
   * - port skew, ``func`` (worst corner)
     - 7.96 ps
     - 8.10 ps
     - 8.45 ps
     - 5.28 ps
   * - port skew, both modes
     - 7.96 ps
     - 8.10 ps
     - 10.55 ps
     - 6.11 ps
   * - clock skew
     - 16.4 ps
     - 12.9 ps
     - 18.8 ps
     - 11.6 ps
   * - worst port hold, ``func`` FF
     - +8.0 ps
     - +10.9 ps
     - +0.2 ps
     - +6.6 ps

The skid buffer's registers now lie within 4.5 ps of the mean at SS in both
revisions. The base's port skew did not fall, because its worst port
register is now ``u_emit.outstanding[7]``, the credit counter behind
``crd_return``, which is on no gated branch and sits 8.1 ps after the mean at
FF. That input has more than 20 ps of hold. Revision B's worst hold in
``shift`` at FF was −2.7 ps at that point, on the scan input of a chain head
(``scan_in[2]`` to ``u_merge.mg_payload[33]``), which the ECO stage lifts
(run E2).

The probe layouts were run at 4 threads and the flow's extraction of that
time, so their slacks are the flow's, not sign-off's. The hold buffer counts
of the probe runs are those of the repair logs.
