H3: hold cells of release 1.1
=============================

Release 1.0 carried 7,400 hold buffers in the base and 7,942 in Revision B
(run H2), most of them on scan links between clock gates and on the
``upd_*`` inputs. Release 1.1 changes four things, and keeps the RTL,
outlines, pins, macro places and power grid of 1.0:

* the scan chains run through whole clock-gate groups, with ungated ends;
* hold is repaired with the ``HB4xp67`` delay cell alone;
* each hold repair aims at 6 ps plus its measured gap to sign-off
  (run M1): 8.0 ps after the clock tree and 8.4 ps on global routes;
* the update capture registers' lead is sized from both sides, which
  leaves them on the tree's branch (run L1 and the specification).

The counts are from ``make hold-buffers`` on each revision's signed-off
layout (``7_eco``, FF, both modes), which counts the flow's and the ECO
stage's hold cells together. The 1.0 counts are from the same script on the
1.0 layouts. The other figures are from the sign-off runs S9 and B4 (1.0)
and S10 and B5 (1.1), and the utilization from the floorplan check.

The count finished on both layouts in both modes, in 3.7 minutes for the
base (func pass 109 s, shift 114 s) and 8.3 for Revision B beside a
sign-off run. It fails on a bad input: on the 1.0 base layout with one
flow cell renamed it stopped with ``FAIL hold_buffers: the layout holds
7399 of the flow's hold cells and .../5_1_grt.def 7400: 1 missing
(hold10000)``, and ``tests/test_hold_buffers.py`` holds nine bad inputs
(a missing SPEF, a renamed flow cell, a renamed ECO cell, no ECO report,
an unparsed line, fewer cells logged than placed, and a pass that drops a
cell, crashes or times out).

Counts
------

==========================================  ==========  ==========  ==========  ==========
figure                                      base 1.0    base 1.1    Rev. B 1.0  Rev. B 1.1
==========================================  ==========  ==========  ==========  ==========
hold cells, flow and ECO                    7,400       2,307       7,944       2,389
of which from the ECO stage                 0           0           2           0
a. scan link, one branch                    29          60          41          71
b. scan link, across branches               4,628       28          4,919       31
c. macro input                              44          22          55          19
d. input port                               1,728       803         1,556       661
e. functional                               970         1,394       1,366       1,607
untimed                                     1           0           7           0
placed cells (sign-off)                     34,789      29,705      36,027      30,534
standard-cell area, um2 (sign-off)          5,630       5,254       5,689       5,310
utilization (floorplan check)               44.01%      43.44%      48.10%      47.47%
power at the workload, TT, mW               139.30      137.93      139.31      138.22
of which logic, clock and leakage, mW       24.94       23.56       25.00       23.90
==========================================  ==========  ==========  ==========  ==========

Both revisions meet the target of at most 2,500 hold cells. In 1.0 the
two untimed cells of Revision B's ECO stage sat on chain heads fed from
``scan_in`` on gated flops, which the open timer clocks in neither mode.

The functional class grew. Of its 1,394 cells in the base, 1,171 feed the
merge stages' registers (``rd_payload``, ``mg_payload``, ``wr_data``) from
the stage before, across two clock gates, and 217 the issue registers; a
DEF trace of each cell to the registers that it feeds gives these. Why the class grew by 424 cells in the base and 241 in Revision B was
not traced further. Of the input class, 727 base cells serve ``upd_data`` (568 in
Revision B) and 48 the register port.

Scan links
----------

The floorplan check counts the links of the chains. Of the 8,245 links
between flops in the base, the stitch by gate leaves 49 across gates (1.0:
5,015), and 18 of them carry a cell (Revision B: 25). 49 of the 7,900
links within one gate carry one.

Every ``scan_in`` path, ``scan_out`` path and both links of the lockup
latch are timed in shift mode by ``scripts/scan_ends.tcl`` (worst of each
group, ps, 7_eco):

==================================  ===========  ===========  ===========  ===========
group, hold                         base FF      base SS      Rev. B FF    Rev. B SS
==================================  ===========  ===========  ===========  ===========
``scan_in`` to the chain heads      +33.9        +65.3        +16.9        +48.3
chain tails to ``scan_out``         +109.5       +227.9       +117.1       +238.8
into the lockup latch               +23.4        +57.7        +25.7        +61.1
out of the lockup latch             +4,952.6     +4,931.4     +4,965.9     +4,958.0
==================================  ===========  ===========  ===========  ===========

All groups have eight paths (one for the latch) and setup of at least
4,884 ps in shift. On the 1.0 base layout the same script fails: it finds 1
of 8 timed ``scan_in`` paths, no ``scan_out`` path and no path out of the
latch, because those chain ends were gated flops.

Timing at sign-off
------------------

=============================  ===============  ===============  ===============  ===============
figure                         base 1.0 (S9)    base 1.1 (S10)   Rev. B 1.0 (B4)  Rev. B 1.1 (B5)
=============================  ===============  ===============  ===============  ===============
setup at SS / TT / FF, ps      +57.4 / +207.7   +55.1 / +207.4   +46.4 / +197.2   +59.3 / +209.4
                               / +260.1         / +258.1         / +252.0         / +259.9
hold at FF / SS, ps            +8.9 / +26.5     +8.0 / +24.5     +6.6 / +24.9     +7.0 / +27.6
port skew, clock skew, ps      8.1, 12.9        7.3, 13.0        6.1, 11.6        6.0, 10.5
``clk`` insertion, ps          294.1            298.5            292.8            300.6
slot-macro lead, ps            69.6 to 119.9    71.7 to 122.2    70.6 to 116.7    76.7 to 119.5
static IR drop                 2.77%            2.75%            2.77%            2.76%
SLVT share (own check)         1.40%            1.44%            1.03%            1.80%
least ``upd_*`` setup at SS    +285.0           +194.6           +260.8           +207.7
=============================  ===============  ===============  ===============  ===============

The delay cells on the ``upd_*`` inputs take their setup margin at SS
from about 285 ps to about 200 ps (``upd_index`` into the skid entries in
1.1), since each costs about 70 ps there; the lead of the capture
registers, which stayed 0, costs nothing. The figures are the least setup
slack of paths from an ``upd_*`` port in sign-off's per-endpoint table.

The worst setup path is still a 32-bit counter increment in ``cfl_regs``
(``u_regs.g_counter[3].value[0]`` to ``value[31]`` in the base, +55.1 ps).
The worst hold paths are a scan link within the skid buffer's gate in the
base (``u_input.g_entry[0].data[289]`` to ``data[288]``, +8.0 ps at FF)
and an ``upd_data[33]`` input in Revision B (+7.0 ps at FF). Every
endpoint keeps at least 6 ps at FF and SS in both modes, and the ECO
change lists of both revisions are empty.

Not run: the count at SS (its hold figures come from FF, where hold binds),
and the power figures rest on the macros' specified power, so they are
estimates.

Release run R4 (``make release`` from a clean clone of ``ce283b3``) built the
same ten deliverables byte for byte and gave SIGNOFF PASS for both
revisions with the release bars; the release notes give its lines and
sums.
