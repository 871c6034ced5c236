Tern-CFL release 1.4
====================

Release 1.4 delivers both revisions of release 1.3 with one metal-only ECO,
``credit_err``: the sticky status bit ``CREDIT_ERR`` (``STATUS`` bit 3,
write 1 to clear), built from spare cells of the 1.3 layouts. Every cell of
1.3 keeps its master and place, so the base layers, M1 and the power layers
V7 to M9 are those of 1.3, and only the masks of V1 to V6 and M2 to M7
change. Outlines, pins, ports, port budgets, power grid, clock tree, macro
places, scan chains, constraints and limits are those of release 1.3. The
layouts are the spare-cell ECO stage's output, ``8_eco``, in
``build/tern_cfl_credit_err`` and ``build/tern_cfl_revb_credit_err``. The
release commit is ``3fdf1c3``, and its release run is described under
`Release run`_. Releases 1.0 to 1.3 have notes of their own.

The change
----------

Function
   ``CREDIT_ERR`` is set at the edge at which ``CREDIT_ERRORS`` counts a
   credit error (a ``crd_return`` with nothing outstanding), and stays set
   until a write of 1 to ``STATUS`` bit 3; a write of 0 has no effect, and
   an error and a clearing write on one edge leave it set. A ``clk`` reset
   clears it, a ``clk_reg`` reset alone leaves it, and a read returns the
   value before its access edge. The returns of old credits after a ``clk``
   reset set it too. The Tern-CFL interface, Register port, gives the
   register and the outcome where requests meet.

Sources
   The RTL, flow scripts and constraints of 1.3 stay as they are, and
   ``make`` still builds the 1.3 layouts with the sums of release 1.3. The
   change is ``eco/credit_err.patch`` (RTL, reference model, model tests and
   bench), which make applies to a copy under
   ``build/tern_cfl_credit_err/src``. The copy is synthesized again for
   sign-off's equivalence check; both ECO layouts are proved against that
   one netlist.

Bench fix
   The random run's pauses now wait for at least one rising ``clk`` edge,
   so that ``tick(0)`` no longer returns on a falling edge (review finding
   I17, run I17). Seeds 126, 173 and 190, which lost an edge before, run
   without a lost edge in Verilator 5.046. The fix is in the bench on the
   main line, and the patch adds the ``CREDIT_ERR`` checks to existing
   runs.

ECO stage
   ``flow/lib/spare_eco.tcl`` with the block file
   ``flow/tern_cfl/credit_err.tcl`` runs on each revision's 1.3 ``7_eco``
   database and stops unless its sum is release 1.3's. It finds the nets by
   query (Tern-CFL specification, Release 1.4), takes each spare as the
   nearest free one of its kind by the register block, connects them, and
   routes the touched nets again on M2 to M7. No other wire changes.

Timing ECO stage
   Its change lists name the sum of the layout that they were written from,
   and the stage stops on another (review finding I22, run I22). Both lists
   were written again (empty), and the 1.3 layouts came out byte for byte
   as in release 1.3.

Checks
   The own check ``masks`` compares each revision's 1.3 and 1.4 GDS files
   layer by layer and fails on a change outside V1 to V6 and M2 to M7. The
   spare map and the spare check take the ECO's list of used spares. Four
   faults are planted in each ECO configuration: P13's flag merged after the
   port reset term, a resized spare, a touched net on a held layer, and a
   clearing write winning over a credit error in the RTL.

Spares used
-----------

One spare flop and nine spare gates in each revision; places are the
cells' lower-left corners in um.

==========  =====================  ================  ========================  =====================
function    base spare             base place        Revision B spare          Revision B place
==========  =====================  ================  ========================  =====================
flag        ``spare_i60_flop``     113.67, 269.73    ``spare_i60_flop``        113.67, 245.43
write_n     ``spare_i60_nand2_1``  112.32, 270.00    ``spare_i60_nand2_1``     112.32, 245.70
clear       ``spare_i60_nor2_1``   112.32, 269.73    ``spare_i60_nor2_1``      112.32, 245.43
hold        ``spare_i60_nor2_0``   112.00, 269.73    ``spare_i60_nor2_0``      112.00, 245.43
quiet_n     ``spare_i60_nand2_0``  112.00, 270.00    ``spare_i60_nand2_0``     112.00, 245.70
quiet       ``spare_i60_inv_0``    112.64, 269.73    ``spare_i60_inv_1``       112.81, 245.43
keep_n      ``spare_i60_aoi22``    112.97, 269.73    ``spare_i60_aoi22``       112.97, 245.43
next        ``spare_i60_oai22``    112.64, 270.00    ``spare_i60_oai22``       112.64, 245.70
read_n      ``spare_i61_oai22``    98.93, 291.33     ``spare_i62_oai22``       126.36, 267.03
read        ``spare_i60_inv_1``    112.81, 269.73    ``spare_i60_inv_0``       112.64, 245.43
==========  =====================  ================  ========================  =====================

The hand-off spare maps (``handoff/*_credit_err/tern_cfl.spares.tsv``) mark
these with their function and the rest as ``free``.

Nets routed again
-----------------

23 in each revision, and no other wire changed (``scripts/def_wires.py``
against the 1.3 DEF). The stage's report ``reports/credit_err.nets.tsv``
gives each with its reason; in the base:

=====================  ========================================================
net                    reason
=====================  ========================================================
9 new nets             outputs of the nine gates and the flop's D
                       (``credit_err_*``)
``_00255_``            ``access_wdata[3]``'s QN, gains the ``clear`` input
``_11436_``            the write access, gains ``write_n``
``_11622_``            the ``STATUS`` select, gains ``write_n``
``_11641_``            the read value's part at the AOI21, now into ``read_n``
``_11778_``            none outstanding, gains ``quiet_n``
``net2028``            the ``STATUS`` read select, gains ``read_n``
``net2760``            the ``clk`` reset, gains ``next``
``net541``             ``init_done``, gains ``quiet_n``
``net7323``            ``crd_return``, gains ``keep_n``
``spare_i60_flop_QN``  the flag's QN and scan link, gains ``hold``
``spare_i60_hi/lo``,   tie nets that lose the used inputs, or take the
``spare_i61_hi/lo``    ``read_n`` gate's unused pair
=====================  ========================================================

Revision B routes the same nets, with ``net4114``, ``net6124`` and
``net4655`` for ``crd_return``, ``init_done`` and the reset, and island
i62's tie nets for i61's.

Masks that change
-----------------

From the layer-by-layer comparison of each revision's 1.3 and 1.4 GDS files
(``scripts/mask_diff.py``; the lists are ``handoff/*_credit_err/masks.tsv``):
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 in both revisions. All
other 34 layers, every base layer, M1, V7, M8, V8 and M9 among them, are
unchanged.

Deliverables
------------

For each revision (``NAME`` is ``tern_cfl_credit_err`` or
``tern_cfl_revb_credit_err``) the committed LEF abstract, timing models at
SS, TT and FF, resolved constraints of both modes, the spare map and the
list of masks that change are in ``handoff/NAME``, and the built ``8_eco``
database, DEF, GDS, netlist and SPEF in ``build/NAME``. ``make release`` in
a clean checkout with an empty ``build/`` builds the 1.3 layouts and
compares them with release 1.3's sums, builds both ECO layouts, signs both
off with the release bars, and writes the sums of the built files to
``build/release.sha256``. Release 1.3 is rebuilt on this line by ``make
release-1.3-layouts``, and releases 1.1 and 1.2 at their own commits by
``scripts/rebuild_release.sh 1.1`` and ``scripts/rebuild_release.sh 1.2``.

Targets
-------

Figures are from the whole sign-off runs S13 (base) and B8 (Revision B) and
their own checks and ``make hold-buffers``, beside the 1.3 runs S12 and B7.

=========================================  ==================  ==================  ==================
figure                                     specification       base, 1.3 / 1.4     Revision B, 1.3 / 1.4
=========================================  ==================  ==================  ==================
setup at SS, ``func``                      ≥ 0 ps              +46.0 / +46.0       +63.6 / +63.6
setup at TT / FF, ``func``                 ≥ 0 ps              +208.9 / +206.8,    +209.0 / +203.1,
                                                               +258.6 / +255.4     +257.7 / +252.3
hold at FF, both modes                     ≥ 0 ps              +8.0 / +8.0         +7.8 / +7.8
hold at SS, both modes                     ≥ 0 ps              +25.7 / +25.7       +26.1 / +26.1
hold left for the chip (own check)         6 ps everywhere     met / met           met / met
flag D: setup at SS, hold at FF            ≥ 0 ps              none / +238.7,      none / +229.6,
                                                               +30.2               +37.4
port skew at sign-off                      ≤ 48.5 ps           35.6 / 35.6         31.7 / 31.7
``clk`` insertion (own check)              ≤ 350 ps            348.3 / 348.3       337.5 / 337.5
slot-macro lead (own check)                50 to 150 ps        86.4–139.2, same    80.0–125.1, same
SLVT share (own check)                     ≤ 28%               1.03% / 1.03%       1.53% / 1.53%
utilization (own check)                    44%, 48%            43.56% / 43.56%     47.48% / 47.48%
static IR drop                             ≤ 3%                2.76% / 2.76%       2.77% / 2.77%
hold cells, flow and ECO                   ≤ 1,500             950 / 950           726 / 726
hold cells on the merge stages             ≤ 200               11 / 11             1 / 1
scan shift through every chain (own)       eight chains        pass / pass         pass / pass
cells added, removed, resized, moved       0 (goal)            none / 0            none / 0
nets routed again                          ≤ 30 (goal)         none / 23           none / 23
power at the workload, TT                                      139.3 / 139.3 mW    139.1 / 139.1 mW
=========================================  ==================  ==================  ==================

Throughput on the patched bench is 0.796 update and 0.796 record per cycle,
the backlog run gives 0.734 record per cycle with the list standing (bound
0.70), and the emit latency is 9 cycles. Coverage is 100% of lines and
branches, and 29 of 30 mutants and 20 of 20 in control logic are caught.
Hold cells by class are those of release 1.3 in both revisions, since the
ECO adds none.

Sign-off of both ECO layouts passes every check but one item: ``frozen``
fails ``layer/M1`` on each new ``VIA12`` that lands on a spare's or a moved
pin (23 in each revision), although the M1 mask is unchanged, since the
vias' M1 enclosures lie on the pins. That item is open in
``signoff/pending`` as a fault of the sign-off command, and the own check
``masks`` stands in for it.

For the chip
------------

Masks
   A chip team that holds the 1.3 masks remakes V1 to V6 and M2 to M7.

Spares
   727 of the 737 spare gates and flops stay free in each revision. Island
   i60 keeps only its ``XOR2`` and ``BUFx2``, so the next fix near the
   register block takes its spares from the islands around it; the
   farthest logic cell now lies 35.2 um from a free spare of some kind
   (24.1 um in 1.3).

Register map
   ``STATUS`` bit 3 reads ``CREDIT_ERR``; a write of 1 to it clears the
   flag. Software that enables the emit again after a ``clk`` reset clears
   it first, since the returns of old credits set it.

Clock, scan, timing views
   The tree, the chains and the tester's chain file are those of 1.3. The
   timing models and constraints of 1.4 are in
   ``handoff/tern_cfl_credit_err`` and ``handoff/tern_cfl_revb_credit_err``;
   their arcs are those of 1.3.

Estimated or open
-----------------

* I21, open: the gate copies' slice leaves end about 35 ps after the tree's
  mean at SS, so insertion is 348.3 ps in the base (1.7 ps under its limit)
  and port skew 35.6 and 31.7 ps. A metal-only ECO keeps the tree; the fix
  waits for the next re-layout.
* ``frozen``'s ``layer/M1``, open as a fault of the sign-off command (see
  Targets); the own check ``masks`` stands in.
* Bench weaknesses of the new checks, listed from the bench's own trials:
  the clear-over-set and read-after-edge variants of the RTL are each caught
  in one place only, the ``regport`` run's aligned sweep; the random runs
  make no credit error and no clearing write, so they see the flag at 0
  only; in ``reset_clk`` the general read check cannot judge the first
  read after a reset, which an explicit check covers; the bench counts a
  return as a possible error when an earlier return was in doubt, while the
  ``CREDIT_ERRORS`` range check was left as it was, so its upper bound may
  be low in that case. One ``tick(0)`` remains, at a fixed time in
  ``reset_clk``, where no edge was lost. The mutant draw of the sign-off
  runs put one mutant in the flag logic, which was caught.
* The timing ECO's change lists name the sum of ``6_final.odb``; the DEF
  that the timing run read is written beside it but not summed.
* The spare check reports the reach of the free spares on an ECO layout
  and does not hold it to 25 um.
* The islands number 67 against the plan's estimate of about 40, the setup
  repair is not turned off, and the estimates, the sampled DRC windows,
  ``INDEX_ERRORS``, mutant 18 and the Murphi models' omissions stand as in
  release 1.3.

Release run
-----------

Run R9 was ``make release`` on commit ``3fdf1c3`` in a clean clone with an
empty ``build/``, at 8 threads, in 42 minutes. It built both 1.3 layouts
and found them equal to release 1.3's sums (ten files of ten), then built
both ECO layouts, byte for byte as those of runs S13 and B8, and signed
them off with the release bars. Each ended SIGNOFF FAIL with 31 checks
passed and one failed item, ``frozen``'s ``layer/M1``, the ``tool:`` row of
``signoff/pending``, which the release bars do not let stand open (runs S13
and B8, without them, ended SIGNOFF OPEN). Faults 4 of 4, ``record`` 20 of
20 and every own check passed in both. ``runs/r9_release_1_4.rst`` records
the run, and ``runs/release_1_4.sha256`` keeps the sums that it wrote.

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - ``tern_cfl_credit_err/8_eco.odb``
     - ``1a59db1bf9aea667``
   * - ``tern_cfl_revb_credit_err/8_eco.odb``
     - ``f82727cbd71b15e8``
   * - ``tern_cfl_credit_err/8_eco.def``
     - ``2cbbf3efb6c8f7bf``
   * - ``tern_cfl_revb_credit_err/8_eco.def``
     - ``283f5be75b6571dc``
   * - ``tern_cfl_credit_err/8_eco.gds``
     - ``2add581c7b486a97``
   * - ``tern_cfl_revb_credit_err/8_eco.gds``
     - ``8f341c29e9a8159f``
   * - ``tern_cfl_credit_err/8_eco.v``
     - ``759951a3aca34637``
   * - ``tern_cfl_revb_credit_err/8_eco.v``
     - ``7ccf9634ffbcc5d0``
   * - ``tern_cfl_credit_err/8_eco.spef``
     - ``d39d777d1a0216a2``
   * - ``tern_cfl_revb_credit_err/8_eco.spef``
     - ``b774f03ba712b52d``
