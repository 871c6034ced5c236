L1: a lead for the update capture registers
===========================================

The ``upd_*`` inputs carried 1,726 hold buffers in the 1.0 base, because
the skid buffer's capture registers are clocked at the mean arrival that the
input delays count from, and their whole capture clock is derated late. The
plan proposed clocking them ahead of the mean. The specification (Hold
repair) sizes that lead from both sides on the 1.0 layouts and finds a
window of −1.3 to +1.7 ps, with the delay cells, so the lead is 0. This run
checks the other side of that argument with a real lead.

The clock script tries a branch buffer for the three capture sinks (the
two entry clock gates and ``u_input.beat_valid``) on each net above them.
In the base these taps give a lead at FF of −5.0 ps (``clk_core``) and
+19.6 ps (``clk_trunk_north``), against −1.1 ps for the tree's own branch.
The run set the script's lead to 20 ps, so the branch went on the trunk,
and built the base to detailed routing with the margins of the time (8.6
and 10.7 ps) beside a run without the branch on commit ``0dff88e``.

==================================  ===============  ===============
figure, base, global route          tree's branch    lead 19.6 ps
==================================  ===============  ===============
hold cells                          2,307            2,553
cells into the skid registers       698              685
cells into the issue registers      294              676
setup WNS at SS                     +47.2 ps         +37.6 ps
hold WNS at FF                      +10.7 ps         +10.7 ps
==================================  ===============  ===============

The cells into the skid registers hardly fell, because with the delay cell one cell already
serves most inputs, while the issue registers, which the capture registers
launch into through the read-slot select, took 382 more. The counts by
sink are from a DEF trace of each hold cell to the registers that it feeds,
not from ``make hold-buffers``. The branch is not used; the clock script
keeps the tree's branch when no tap comes nearer the lead.
