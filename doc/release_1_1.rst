Tern-CFL release 1.1
====================

Release 1.1 delivers both revisions of the Tern-CFL hard block again, with
the same function, RTL (commit ``95b25e0``), outlines, pins, macro places
and power grid as release 1.0, and with about 5,000 fewer placed cells in
each. The scan chains now run through whole clock-gate groups, hold is
repaired with a delay cell, and each hold repair aims at a margin measured
against sign-off. Hold cells fell from 7,400 to 2,307 in the base and from
7,944 to 2,389 in Revision B. The release commit is ``ce283b3``, and its
release run is described under `Release run`_. Release 1.0 is described in
its own notes and is rebuilt from its commit, ``fdb3cc2``, as they say.

Changes from release 1.0
------------------------

Scan order
   Each chain runs through whole clock-gate groups, in serpentine order
   within a group, and splits a group only where it ends. Links across
   gates fell from 5,015 to 49. Every chain starts and ends on an ungated
   flop, and both flops around the lockup latch are ungated, so that the
   ``scan_in`` and ``scan_out`` paths and the latch's links are timed in
   shift mode. The chain file gains a ``gate`` column. Chain lengths are
   1,031 or 1,032 flops; chain 0 leads with the 86 ``clk_reg`` flops and
   the lockup latch.

Hold repair
   Hold is repaired with the ``HB4xp67`` delay cell alone, at 8.0 ps after
   the clock tree and 8.4 ps on global routes (6 ps plus the 99th
   percentile of the measured gap to sign-off, run M1), in place of
   buffers at the stock 10 ps. The ECO stage lifts whatever sign-off still
   finds under 6 ps; its change lists are empty in both revisions.

Update capture registers
   Their clock lead is sized from both sides in the specification. It
   comes out at 0, so they stay on the tree's branch, which the clock
   script checks against the taps above it (run L1).

Flow and checks
   ``make hold-buffers`` counts the flow's and the ECO stage's hold cells
   together in both modes and finishes on the signed-off layouts. ``make
   eco-changes`` writes a change list from sign-off of the final-stage
   layout. The floorplan check fails a gated chain end and a stitch by
   location. The fill-cell list is set once in the block setup.

The planted fault for review finding R8 (a core sized from placement) is
retired: with the smaller hold repair that core ends at 44.46%, inside the
floorplan check's 44 ± 1 points, so there is no fault to catch. The I4
fault names an endpoint of the new layout.

Deliverables
------------

The files and their places are those of release 1.0: for each revision
(``NAME`` is ``tern_cfl`` or ``tern_cfl_revb``) the committed LEF abstract,
timing models at SS, TT and FF and resolved constraints of both modes in
``handoff/NAME``, and the built ``7_eco`` database, DEF, GDS, netlist and
SPEF in ``build/NAME``. ``make release`` in a clean checkout with an empty
``build/`` builds and signs off both and writes the sums of the built files
to ``build/release.sha256``.

Targets
-------

Figures are from the whole sign-off runs S10 (base) and B5 (Revision B) on
commit ``ce283b3`` and its parent, which built the same layouts, and from
run H3. The 1.0 figures are from runs S9 and B4.

=========================================  ==================  ==================  ==================
figure                                     specification       base, 1.0 / 1.1     Revision B, 1.0 / 1.1
=========================================  ==================  ==================  ==================
setup at SS, ``func``                      ≥ 0 ps              +57.4 / +55.1       +46.4 / +59.3
hold at FF, both modes                     ≥ 0 ps              +8.9 / +8.0         +6.6 / +7.0
hold left for the chip                     6 ps everywhere     met / met           met / met
port skew at sign-off                      ≤ 48.5 ps           8.1 / 7.3           6.1 / 6.0
least ``upd_*`` input setup at SS          ≥ 0 ps              +285.0 / +194.6     +260.8 / +207.7
``clk`` insertion (own check)              ≤ 350 ps            294.1 / 298.5       292.8 / 300.6
slot-macro lead (own check)                50 to 150 ps        69.6–119.9 /        70.6–116.7 /
                                                               71.7–122.2          76.7–119.5
SLVT share (own check)                     ≤ 28%               1.40% / 1.44%       1.03% / 1.80%
utilization (own check)                    44%, 48%            44.01% / 43.44%     48.10% / 47.47%
static IR drop                             ≤ 3%                2.77% / 2.75%       2.77% / 2.76%
hold cells, flow and ECO                   ≤ 2,500 (1.1)       7,400 / 2,307       7,944 / 2,389
placed cells                               about 48,000        34,789 / 29,705     36,027 / 30,534
standard-cell area, um2                                        5,630 / 5,254       5,689 / 5,310
power at the workload, TT                                      139.3 / 137.9 mW    139.3 / 138.2 mW
die area (goal)                            66,450 / 60,947     66,443 / 66,443     60,927 / 60,927
=========================================  ==================  ==================  ==================

Throughput (0.796 update per cycle), emit latency (9 cycles), coverage and
mutants are the bench's, which did not change. Run H3 gives the hold cells
by class, and the scan-port and latch paths in shift mode at FF and SS.

For the chip
------------

Clock
   ``clk`` reaches its 8,167 flops 285.4 to 298.5 ps after its pin in the
   base (mean 291.9 ps) and 286.1 to 300.6 ps in Revision B (mean
   294.1 ps), late arrivals at SS from the own clock check. ``clk_reg``
   reaches its registers 199.5 to 210.9 ps (base) and 234.2 to 241.3 ps
   (Revision B) after its pin.

Hold margin
   Every endpoint of both revisions has at least 6 ps of hold slack at SS
   and FF in both modes (worst +8.0 ps in the base, +7.0 ps in Revision
   B). The 6 ps is the hand-off's allowance for hold lost in the chip's
   flat timing of the block, a loss that no run of the project has
   measured, so the chip should time the block flat with its SPEF.

Scan
   Shift-mode timing in the open timer clocks only ungated flops: the
   ``scan_in`` and ``scan_out`` paths, the lockup latch's links and the
   links between ungated flops. The sign-off command clocks the gated flops
   too and times every link. The tester reads each chain's length and
   parity from ``reports/place.scan_chains.tsv`` of the base build.

Ports, power and the outlines are as in release 1.0 and the integration
notes.

Estimated or open
-----------------

* Review finding I9: no run bounds the record rate under full credit, so
  review finding R4 has neither a test nor a planted fault. It waits for the
  testbench, which is held at release 1.0, to be opened again.
* The functional class of hold cells grew (970 to 1,394 in the base), on
  paths between the merge stages' clock gates, and was not traced further.
* The repair inside the router's setup repair adds about 44 buffers after
  the clock tree, outside the delay-cell rule and the measured margins.
* The estimates, the sampled DRC windows, ``INDEX_ERRORS``, mutant 18, the
  Murphi models' omissions and the ECO stage's untried items stand as in
  release 1.0.

Release run
-----------

Run R4 was ``make release`` on commit ``ce283b3`` in a clean clone with an
empty ``build/``, beside a link to the locked limits so that ``lock``
compared them. It took 48 minutes and ended with exit status 0:

* base revision: ``SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen,
  antenna, levels``, with ``rebuilt`` (6 views), ``faults`` (13 of 13),
  ``goals`` and ``record`` (18 of 18) among the passed checks;
* Revision B: ``SIGNOFF PASS tern_cfl_revb: 32 passed; not applicable:
  antenna, levels``, with ``frozen`` as well;
* every one of the project's own checks passed on both layouts.

Sums of the built deliverables, which the build in the working tree that
made runs S10 and B5 gave as well, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - ``tern_cfl/7_eco.odb``
     - ``1b306bff1f50da7f``
   * - ``tern_cfl/7_eco.def``
     - ``b1b735861dab440a``
   * - ``tern_cfl/7_eco.gds``
     - ``93afc8fa7fd8e7ac``
   * - ``tern_cfl/7_eco.v``
     - ``710c2a50fe6dd519``
   * - ``tern_cfl/7_eco.spef``
     - ``7b43165e64149be9``
   * - ``tern_cfl_revb/7_eco.odb``
     - ``61d10098d7ca8ac1``
   * - ``tern_cfl_revb/7_eco.def``
     - ``d324c340627356c8``
   * - ``tern_cfl_revb/7_eco.gds``
     - ``48510d19c093c2de``
   * - ``tern_cfl_revb/7_eco.v``
     - ``9483157b73ff68e3``
   * - ``tern_cfl_revb/7_eco.spef``
     - ``e23e781f4cfcfaaf``
