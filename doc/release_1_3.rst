Tern-CFL release 1.3
====================

Release 1.3 delivers both revisions of the Tern-CFL hard block laid out again
from RTL that holds ``LIST_DEPTH`` (``STATUS`` bits 26:16), with islands of
spare cells for metal-only fixes and a clock tree that spares the merge
stages their hold cells. The outlines, pins, ports, port budgets, power grid,
macro places, clocks, constraints and limits are those of release 1.2, and so
is the register map. The layouts are the ECO stage's output, ``7_eco``, in
``build/tern_cfl`` and ``build/tern_cfl_revb``. The release commit is
``48cb186``, and its release run is described under `Release run`_.
Releases 1.0 to 1.2 have notes of their own.

Changes from release 1.2
------------------------

RTL
   ``eco/list_depth.patch`` was applied to the RTL, the reference model, the
   testbench and the model tests at commit ``b8e74ea``, with no other
   change, and the RTL is frozen there. Synthesis builds the depth counter
   and the bits 26:16 select with the rest of the design. The testbench is
   that of release 1.2's patched copy, unchanged.

Spare cells
   67 islands of 13 cells (two each of ``NAND2x1``, ``NOR2x1`` and
   ``INVx1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
   ``BUFx2``, a scan flop and two tie cells), 871 cells in each revision,
   on a lattice over the band, the pin channels and the gaps between the
   macros. Every logic cell lies within 25 um of a spare of each kind:
   the farthest lies 24.06 um from a spare of one kind in the base and
   24.03 um in Revision B. The spare map is part of the hand-off (see the Tern-CFL
   integration notes, Spare cells).

Clock tree
   Each 32-bit slice of a wide bus behind the pipeline's and the emit's
   clock gates takes a copy of its gate (207 copies), and the copies of a
   slice hang on one leaf with the trunk's buffer (review finding I13). The
   update capture branch trial left the clock script (I12).

Hold repair
   Hold is repaired ahead of the setup repair as well as after it, so that
   the setup repair adds no cells of its own (I14). The count by class
   (``make hold-buffers``) gains the classes ``m`` (merge stages) and ``s``
   (spare-flop scan links), and its script is cut to the count (I15).

Checks
   Both revisions' own checks now take in the spare check, the chain order
   and at least 6 ps of hold at every endpoint in both modes at SS and FF
   (review finding P12). Faults are planted for P9, P12 and the spare
   check. The project's equivalence step merges the gate copies back into
   their gates before its prover, which pairs no register across copies.

Removed
   The ``list_depth`` ECO build, its two sign-off configurations, its
   faults (P4, P6, P7, P8) and its hand-off views. The functional ECO stage
   ``flow/lib/eco_logic.tcl`` and its scripts stay in the flow library; it
   last ran in release run R6 at ``4f2204f``.

Deliverables
------------

For each revision (``NAME`` is ``tern_cfl`` or ``tern_cfl_revb``) the
committed LEF abstract, timing models at SS, TT and FF, resolved
constraints of both modes and the spare map are in ``handoff/NAME``, and
the built ``7_eco`` database, DEF, GDS, netlist and SPEF in
``build/NAME``. ``make release`` in a clean checkout with an empty
``build/`` builds both layouts, signs both off with the release bars, and
writes the sums of the built files to ``build/release.sha256``.

Releases 1.1 and 1.2 are rebuilt at their own commits by
``scripts/rebuild_release.sh 1.1`` and ``scripts/rebuild_release.sh 1.2``,
which compare the layouts with the sums of their release runs
(``runs/release_1_1.sha256``, ``runs/release_1_2.sha256``). Run R7 found
10 of 10 and 20 of 20 files equal. Their sign-off verdicts stand in runs R4
and R6, because the sign-off command's lock now holds the 1.3 testbench.

Targets
-------

Figures are from the whole sign-off runs S12 (base) and B7 (Revision B),
with the own checks of the same runs and ``make hold-buffers``, on commit
``911565d``. The 1.2 figures are from runs S11 and B6.

=========================================  ==================  ==================  ==================
figure                                     specification       base, 1.2 / 1.3     Revision B, 1.2 / 1.3
=========================================  ==================  ==================  ==================
setup at SS, ``func``                      ≥ 0 ps              +54.4 / +46.0       +58.9 / +63.6
hold at FF, both modes                     ≥ 0 ps              +7.8 / +8.0         +7.0 / +7.8
hold at SS, both modes                     ≥ 0 ps              +17.6 / +25.7       +27.7 / +26.1
hold left for the chip (own check)         6 ps everywhere     met / met           met / met
port skew at sign-off                      ≤ 48.5 ps           22.4 / 35.6         12.8 / 31.7
``clk`` insertion (own check)              ≤ 350 ps            313.2 / 348.3       305.8 / 337.5
slot-macro lead (own check)                50 to 150 ps        71.6–122.3 /        76.5–119.6 /
                                                               86.4–139.2          80.0–125.1
SLVT share (own check)                     ≤ 28%               1.45% / 1.03%       1.80% / 1.53%
utilization (own check)                    44%, 48%            43.46% / 43.56%     47.49% / 47.48%
static IR drop                             ≤ 3%                2.75% / 2.76%       2.76% / 2.77%
hold cells, flow and ECO                   ≤ 1,500             2,307 / 950         2,389 / 726
hold cells on the merge stages             ≤ 200               1,144 / 11          1,079 / 1
spare islands, cells (own check)           25 um reach         none / 67, 871      none / 67, 871
farthest logic cell from a spare kind      ≤ 25 um             none / 24.06 um     none / 24.03 um
placed cells                               about 48,000        29,812 / 29,725     30,641 / 30,233
standard-cell area, um2                                        5,267 / 5,331       5,322 / 5,315
power at the workload, TT                                      138.0 / 139.3 mW    138.3 / 139.1 mW
die area (goal)                            66,450 / 60,947     66,443 / 66,443     60,927 / 60,927
=========================================  ==================  ==================  ==================

Run B7 ended with SIGNOFF PASS, 31 checks passed and ``faults`` 15 of 15.
Run S12 ended with SIGNOFF FAIL on ``faults`` alone, 29 checks passed: two of the 1.1 faults no longer fitted the 1.3 layout (I4's hold
item asked for less than the endpoint had, and P12's command printed its
words on the clean copy too), and both were made again before the release
run, which signs off both revisions with every fault (`Release run`_).
Every own check of both runs passed.

Throughput is 0.796 update and 0.796 record per cycle, the backlog run
gives 0.734 record per cycle with the list standing (bound 0.70), and the
emit latency is 9 cycles. Coverage is 100% of lines and branches, and 29 of
30 mutants and 20 of 20 in control logic are caught.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on the signed-off layouts. The 1.2 counts are those
of the same script on the 1.2 layouts, where classes ``m`` and ``e`` were one
class.

=======================================  =========  =========  ============  ============
class                                    base 1.2   base 1.3   Rev. B 1.2    Rev. B 1.3
=======================================  =========  =========  ============  ============
a, scan link within one gate's branch    60         13         71            5
b, scan link across branches             28         144        31            110
s, scan link of a spare flop             0          19         0             14
c, macro input                           22         30         19            23
d, input port                            803        688        661           539
m, merge stages                          1,144      11         1,079         1
e, other functional                      250        45         528           34
total                                    2,307      950        2,389         726
=======================================  =========  =========  ============  ============

The setup repair added no hold cell of its own in either layout. The gate
copies split the chains' gate groups, which puts more scan links across
gates (class b). Of the input class, 619 base cells serve ``upd_data``.

For the chip
------------

Spare cells
   A fix of the logic can take spare gates and a spare flop within 25 um of
   any logic cell and change metal and vias only. The spare flops are on
   balanced ``clk`` leaves and in the scan chains, with ``D`` tied low.

Clock
   ``clk`` reaches its flops at most 348.3 ps after its pin in the base and
   337.5 ps in Revision B, at SS (own clock check), against 313.2 and
   305.8 ps in release 1.2. The leaves that carry a slice's gate copies end
   later than the rest of the tree, and the worst port register is now the
   record register (``u_emit.rec_data``), about 35 ps after the mean at SS
   in the base, for a port skew of 35.6 ps (31.7 ps in Revision B) under
   the limit of 48.5 ps. Every endpoint has at least 6 ps of hold in both
   modes at SS and FF.

Scan
   Eight chains of 1,041 or 1,042 flops, the spare flops among them, in the
   order of ``reports/place.scan_chains.tsv`` of the base build, which both
   revisions share.

Outlines, pins, ports, power and the macro places are those of release 1.2.

Estimated or open
-----------------

* Testbench miss, for the next functional release: the random run's
  ``tick(0)`` returns on a falling ``clk`` edge, and the simulator that
  sign-off runs the bench in (Verilator 5.046) then loses that edge when a
  process starts waiting on the rising edge in the same step (run I17).
  The two random seeds that ``design.json`` runs do not meet it; seeds 126,
  173 and 190 of 200 do. The bench is held, so it is listed here.
* The islands number 67 against the plan's estimate of about 40, because
  the pin channels and the gaps hold repeaters that the 25 um rule covers.
* The setup repair is not turned off: it meets no hold miss in the
  signed-off layouts because hold is repaired first, and a later change of
  the flow can bring its own cells back.
* The ECO change lists (``eco/*.changes``, empty) were written from the
  sign-off timing of the layouts before the last clock change; the 6 ps
  own check of runs S12 and B7 confirms that no endpoint needs one.
* Port skew (35.6 and 31.7 ps) did not come back near 1.1's 7.3 and
  6.0 ps, as the plan expected once the depth counter is in the RTL: the
  depth flops now sit on balanced leaves, but the record register's gate
  copies hang on the emit group's slice leaves, which end about 35 ps
  after the mean at SS. The insertion delay rose to within 1.7 ps of its
  limit in the base for the same reason, and the stronger slice leaves
  cost 12 ps of setup at SS. A slice leaf of its own for the copies, placed
  and sized for them, was not tried.
* The P12 fault was made twice. With repair margins of 2.0 and 2.4 ps no
  endpoint fell under 6 ps, since each delay cell lifts a path far past
  either margin. Aimed at 0 ps with the smallest delay cell, a trial left
  25 endpoints under 6 ps that sign-off's ``slack`` passed (+3.6 ps).
* The estimates, the sampled DRC windows, ``INDEX_ERRORS``, mutant 18 and
  the Murphi models' omissions stand as in release 1.2.

Release run
-----------

Run R8 was ``make release`` on commit ``48cb186`` in a clean clone with an
empty ``build/``. It took 66 minutes and gave SIGNOFF PASS with the release
bars for both revisions (31 checks passed in the base with ``faults`` 16 of
16, and 32 in Revision B with ``faults`` 15 of 15), and every own check
passed. Both layouts came out byte for byte as those of runs S12 and B7.
``runs/r8_release_1_3.rst`` records the run and the stopped run before it.

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - ``tern_cfl/7_eco.odb``
     - ``c89b55fd09edb745``
   * - ``tern_cfl_revb/7_eco.odb``
     - ``213d6222a66ba982``
   * - ``tern_cfl/7_eco.def``
     - ``7ed950f8412d65a3``
   * - ``tern_cfl_revb/7_eco.def``
     - ``1d6da94be8948ae4``
   * - ``tern_cfl/7_eco.gds``
     - ``e90752a6c2d8cd3d``
   * - ``tern_cfl_revb/7_eco.gds``
     - ``49b954061a1ba77b``
   * - ``tern_cfl/7_eco.v``
     - ``ead07b7d171d0103``
   * - ``tern_cfl_revb/7_eco.v``
     - ``e73a1af39030aad3``
   * - ``tern_cfl/7_eco.spef``
     - ``bb1e7c54aa35d985``
   * - ``tern_cfl_revb/7_eco.spef``
     - ``3015ebb91b274870``

