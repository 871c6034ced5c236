H2: hold buffers by class
=========================

The first part of this record counts the B3 layouts (runs S8 and B3), the
second the final layouts of runs S9 and B4. In B3, Tern-CFL carries 7,670 hold buffers in the base layout and 7,403 in
Revision B, about a fifth of the placed cells. The repair names each buffer
it inserts for hold ``hold`` and a number, and no other step uses that name.
Counted that way, the final DEF of each revision agrees exactly with the sum
of the "Inserted N hold buffers" lines in its logs (base: 5,479 after the
clock tree and 2,191 on global routes; Revision B: 5,150 and 2,253). None of
them is removed after global routing, since 5_1_grt, 5_route and 6_final hold
the same count.

The count by class comes from ``scripts/hold_buffers.tcl`` (``make
hold-buffers``), run by ``openroad -no_init -exit`` from the repository root
on each final DEF and SPEF at FF, with the functional and
shift constraints. Each buffer is followed forward through buffers and
inverters to the endpoints that it serves, and the timer's worst hold path
into each endpoint gives the start point, the clock branches and the
figures below. A buffer that serves several endpoints takes the class of the
one with least slack (51 buffers in the base and 38 in Revision B serve
endpoints of more than one class). A path from a port is an input port path
whatever it ends on, and a path into a scan input (or the lockup latch) is a
scan link, classed by the clock gate nearest each of its two registers, so
that ungated registers of one clock share a branch.

Counts by class
---------------

Figures are medians over the class, in ps, at FF with the routed SPEF. The
skew is the capture clock less the launch clock as the hold check sees them,
derated and after the reconvergence credit (CRPR). The nominal skew is the
same with every derate lifted, and the derate column is the slack that
lifting them gives back. Data is the launch clock to the endpoint without
the hold buffers' own wire and cell delays. The uncertainty is 8 ps in every
class, as both constraint files set it.

.. list-table:: Base
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Skew
     - Nominal skew
     - Derate
     - CRPR
     - Hold time
     - Data
     - Buffer delay
     - Slack
   * - a. Scan link, one branch
     - 60
     - 57
     - 8.8
     - 9.9
     - 6.9
     - 16.7
     - 6.8
     - 31.5
     - 15.5
     - 24.5
   * - b. Scan link, across branches
     - 4,562
     - 4,338
     - 13.7
     - 9.0
     - 10.0
     - 11.2
     - 6.8
     - 31.4
     - 15.7
     - 20.2
   * - c. Macro input
     - 13
     - 13
     - −10.6
     - −13.5
     - 10.4
     - 11.2
     - 50.0
     - 61.4
     - 18.1
     - 26.8
   * - d. Input port
     - 1,541
     - 741
     - 26.3
     - 10.9
     - 18.7
     - 0.0
     - 5.7
     - 18.8
     - 44.6
     - 20.0
   * - e. Functional
     - 1,490
     - 1,481
     - 15.8
     - 9.8
     - 12.4
     - 8.6
     - 6.8
     - 41.5
     - 13.0
     - 25.5
   * - Untimed
     - 4
     - 4
     -
     -
     -
     -
     -
     -
     -
     -

.. list-table:: Revision B
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Skew
     - Nominal skew
     - Derate
     - CRPR
     - Hold time
     - Data
     - Buffer delay
     - Slack
   * - a. Scan link, one branch
     - 30
     - 30
     - 7.9
     - 9.8
     - 6.5
     - 16.5
     - 7.0
     - 31.4
     - 15.0
     - 24.1
   * - b. Scan link, across branches
     - 4,674
     - 4,350
     - 12.8
     - 8.9
     - 10.0
     - 11.0
     - 7.0
     - 32.0
     - 15.8
     - 21.3
   * - c. Macro input
     - 66
     - 32
     - 17.9
     - 14.4
     - 12.4
     - 11.3
     - 50.0
     - 47.4
     - 50.3
     - 36.3
   * - d. Input port
     - 1,671
     - 716
     - 22.2
     - 7.1
     - 18.7
     - 0.0
     - 5.9
     - 19.6
     - 45.5
     - 30.0
   * - e. Functional
     - 955
     - 954
     - 13.0
     - 9.2
     - 11.7
     - 8.5
     - 6.9
     - 40.0
     - 12.4
     - 25.1
   * - Untimed
     - 7
     - 7
     -
     -
     -
     -
     -
     -
     -
     -

Class b is 59% of the buffers in the base and 63% in Revision B, and 4,487
and 4,594 of them lie between flops behind two different clock gates. Class
d is nearly all on ``upd_data`` and ``upd_mask`` into the skid buffer (1,438
in the base), whose min input delay of 0 is taken at the mean clock arrival
while its flops sit on gated branches about 11 ps later, 26 ps once derated.
The macro inputs are the next-pointer macros' address pins, with the 50 ps
hold of the typical-only model. The untimed buffers sit on chain heads fed
from ``scan_in``, which the functional constraints hold constant, and which
the open timer cannot clock in shift mode (see below).

Cause of the largest class
--------------------------

The chains are stitched by location, without regard to clock gates, so most
links join flops of two branches. Every link between registers was counted,
with and without buffers.

.. list-table:: Scan links, base
   :header-rows: 1

   * - Link
     - Links
     - With hold buffers
     - Nominal skew
   * - One gate
     - 2,883
     - 35
     - 8.6
   * - Ungated, both ends
     - 242
     - 22
     - 7.6
   * - Gate to gate
     - 5,017
     - 4,268
     - 8.9
   * - Gated and ungated
     - 102
     - 70
     - 8.0 to 8.6
   * - ``clk_reg`` to ``clk`` (lockup latch)
     - 1
     - 0
     - not timed

Revision B has the same links, with 23 and 4,276 of the first and third
buffered. The nominal skew is the same on both kinds of link, so the tree
itself is balanced. What differs is the reconvergence credit. Under one gate
the two clock paths share the gate and most of the tree below it, and the
credit is 16.7 ps. Across gates they part above the gates, so the 5% early
and late derates on each ICG and the three buffer levels below it stay in
the check, the credit falls to 11.2 ps, and the capture clock is about 14 ps
late on the launch instead of 8. The link itself is only clock-to-QN and a
short wire (31 ps), with no logic between QN and SI. It therefore needs
13.7 + 8 (uncertainty) + 6.8 (hold time) = 28.5 ps, which leaves about 3 ps
of slack, short of the 10 ps that the repair keeps. The cause of class b is
therefore the late capture clock across gated branches, which the derate on
the unshared branch makes about 6 ps worse than within one gate, on a link
without logic, and the 10 ps repair margin turns it into a buffer on 85% of
such links. At the final layout, only 799 of the 4,562 class b buffers
(661 of 4,674 in Revision B) sit on links that would fail hold with the
buffers' delay taken away, and 4,316 would fall within the margin.

A buffered link across gates (base, FF, the open timer)::

  140.39 ^ u_emit.g_entry[3].data[354]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  170.40 v u_emit.g_entry[3].data[354]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  184.78 v hold10000/Y (BUFx2_ASAP7_75t_R)
  184.81 v u_emit.g_entry[0].data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  163.61 ^ u_emit.g_entry[0].data[320]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00   clock uncertainty
  -11.24   clock reconvergence pessimism
    6.90   library hold time
   17.54   slack (MET)

An unbuffered link within one gate, from the flow's final.shift_fast.hold.rpt,
for which the open timer gives 9.32 ps::

  140.4 ^ u_merge.rd_payload[337]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  172.3 v u_merge.rd_payload[355]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  167.1   clock network delay (propagated)
    8.0   clock uncertainty
  -19.4   clock reconvergence pessimism
    7.0   library hold time
    9.3   slack (MET)

Ordering each chain by clock gate first, and by location within the gate,
would move most links into class a. That was not tried.

What was run and what was not
-----------------------------

The script was run once on each revision (about 3.5 minutes each, one mode
at a time). It was seen to stop on a missing DEF and on a log count that did
not match. Neither flow nor sign-off was run. Only FF was analysed, not
hold at SS. The data delay without buffers takes away the buffers' own wire
and cell delays, and does not recompute the driver with its new load, so it
is an estimate. Skews of port paths are taken against the input delay's
reference arrival. The open timer passes no rising edge through an ICG once
``test_mode`` holds its SE input at 1, so in shift mode the gated registers
are unclocked. Register-to-register paths are therefore taken from the
functional mode, where the clock edges are the same, and the shift mode
adds only its port paths. The lockup latch link and the chain heads fed from
``scan_in`` on gated flops are not timed in either mode. The macro figures
rest on typical-only macro models and are estimates.

Final layouts (S9 and B4)
-------------------------

The script ran again on the ECO layouts of S9 and B4 (``7_eco``), in mode
``func`` alone. The run with both modes on the base layout timed out after
25 minutes in its ``shift`` pass, so the scan inputs fed from ``scan_in``
are not timed here. In Revision B the logs report 7,983 buffers inserted and
the layout holds 7,942 named ``hold``. The script stopped on that difference
after writing its table, which covers the 7,942 that remain.

Both faults of the count were found later (run H3). The shift pass searched
for a path through each buffer whose endpoints have no clock in that mode,
over 7,000 searches that found nothing; it now finishes in about 90 s. The
41 were not removed by later repair, as first written here: they were a
hold repair inside the router's setup repair after global routing, which
the router took back whole, so they never reached a layout.

.. list-table:: Hold buffers by class, final layouts, FF, medians in ps
   :header-rows: 1

   * - class
     - base buffers
     - base skew (derated)
     - base slack
     - Revision B buffers
     - Revision B skew (derated)
     - Revision B slack
   * - a, scan link within one branch
     - 29
     - 7.4
     - 23.5
     - 41
     - 9.0
     - 24.2
   * - b, scan link across branches
     - 4,628
     - 13.5
     - 20.1
     - 4,919
     - 12.8
     - 20.6
   * - c, macro input
     - 44
     - 6.0
     - 28.9
     - 55
     - 8.3
     - 34.4
   * - d, input port
     - 1,726
     - 30.3
     - 21.7
     - 1,543
     - 28.5
     - 20.0
   * - e, functional
     - 970
     - 12.4
     - 26.2
     - 1,366
     - 15.6
     - 23.6
   * - no timed path in ``func``
     - 3
     -
     -
     - 18
     -
     -

The classes keep their shares: scan links across clock-gate branches are
about 60% in both revisions, and the cause is the same. The skew bound of
run K1 left the derated skew of those links at about 13 ps (13.7 ps in B3's
base layout, 13.5 ps now), so it neither caused nor cured them.
