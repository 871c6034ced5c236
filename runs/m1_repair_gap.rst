M1: hold repairs against sign-off
=================================

Release 1.0 repaired hold to the stock 10 ps after the clock tree and on
global routes. Sign-off keeps 6 ps at every endpoint, so each repair's
margin should be 6 ps plus the amount by which that repair's own timing
reads hold better than sign-off. The final stage reads within 0.35 ps of
sign-off (run X1), but it repairs nothing.

Method
------

Both repair stages now write the hold slack of every endpoint in every
scene as it stands when the stage ends (``reports/cts.hold_endpoints.tsv``
and ``reports/groute.hold_endpoints.tsv``). For the 1.0 layouts, which
predate those reports, ``flow/lib/hold_gap.tcl`` times the stage databases
``4_cts`` and ``5_1_grt`` of both revisions again as their stages did, with
placement parasitics and on a fresh global route
(``GAP_STAGE=4_cts tools/pnr.sh hold_gap`` in a copy of each 1.0 build).
``scripts/repair_gap.py`` then takes each endpoint's slack less the sign-off
command's slack of the same endpoint from the per-endpoint tables of its
timing step, by mode and corner. The reference for 1.0 was the release run
of commit ``fdb3cc2``, and for the first 1.1 layouts the change-list runs of
``make eco-changes`` (``--only timing`` on ``6_final``), on commit
``0dff88e``.

Every endpoint matched sign-off's table in all four scenes. Only endpoints
that the stage saw under 20 ps matter to a margin; at SS almost none are
that low, so the figures below come from FF in both modes.

Results
-------

Gap in ps, stage less sign-off, over the endpoints under 20 ps at the stage,
both revisions and both modes pooled:

=========================  ==========  =========  ======  ======  ======  ======
repair                     layouts     endpoints  p50     p95     p99     max
=========================  ==========  =========  ======  ======  ======  ======
after the clock tree       1.0         32,348     −0.41   1.50    2.62    8.54
after the clock tree       first 1.1   29,778     0.16    1.11    2.00    9.03
on global routes           1.0         21,150     0.22    2.31    4.67    9.04
on global routes           first 1.1   22,850     0.28    1.36    2.42    5.72
=========================  ==========  =========  ======  ======  ======  ======

On the 1.0 layouts the tail on global routes is Revision B's: 78 of its 80
largest gaps are at ``u_input.g_entry[*].data[*]/D``, the ``upd_*`` capture
registers, up to 9.0 ps (``g_entry[1].data[271]``: 15.6 ps at the stage,
6.6 ps at sign-off). Those inputs count from the mean clock arrival, which
each stage takes again. Without them the 99th percentile on global routes
was 3.4 ps. In the base the largest gaps were scan inputs of the window
entries, up to 9.0 ps.

The first 1.1 layouts (chains by gate, delay cells, margins 8.6 and
10.7 ps from the 1.0 figures) ended with worst hold +7.9 ps (base) and
+9.0 ps (Revision B) at sign-off, and no endpoint under 6 ps. Their gaps
are smaller, and the margins were set again from them: 6 + 2.0 = 8.0 ps
after the tree and 6 + 2.4 = 8.4 ps on global routes, in
``flow/tern_cfl/setup.tcl``. With those, Revision B's hold cells fell from
2,792 to 2,389 and the base stayed at 2,307.

Not measured: the gap at SS for endpoints under 20 ps (none exist there),
and the gap of the repair inside the router's setup repair, which adds 44
cells after the tree.
