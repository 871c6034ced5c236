Tern-CFL release 1.5
====================

Release 1.5 lays out both revisions again from RTL that holds the sticky
status bit ``CREDIT_ERR`` (``STATUS`` bit 3, write 1 to clear), which
releases 1.4 and 1.4.1 carried as a metal-only ECO on the spare cells. The
flag is now synthesized, scanned, timed and tested with the rest of the
logic, and every spare cell is free again for the next metal-only fix. The
clock tree is rebuilt so that the gate copies of each bit slice hang on a
branch of their own, which brings insertion delay and port skew back under
their limits (review findings I21, P20 to P22). Outlines, pins, macro
places, power grid, clocks, constraints, locked limits and every target of
1.3 stay as they are. The layouts are each revision's ECO-stage output,
``7_eco``, in ``build/tern_cfl`` and ``build/tern_cfl_revb``. The release
commit and run are given under `Release run`_.

Changes from 1.3 and 1.4.1
--------------------------

RTL
   ``eco/credit_err.patch`` is applied as it stands to ``cfl_regs``, the
   model and its tests, at commit ``98efcd3``, and the RTL is frozen there.
   The testbench is the 1.4.1 patched copy's, held by the lock. The flag's
   flop ``u_regs.credit_err`` is an ordinary scan flop of chain 7, and the
   eight chains hold 1,041 or 1,042 flops. The interface and the
   specification describe the bit as part of the block.

Clock tree
   Before the tree is built, the copies of each of the 32 slices hang on a
   net of their own, ``clk_slice_<group>_<n>``, driven by a buffer at the
   centre of the copies and sized for their pins and span, and the tree
   builder balances that branch against the rest of the tree (the Tern-CFL
   specification, Clocking). In 1.3 the copies were moved onto a shared
   leaf after the tree was built, and the tree behind a moved copy ended up
   to 40 ps late (run C4). Gates of narrow buses whose registers the
   placement estimate has late drive them themselves as ``ICGx2``, port
   registers on plain leaves move to the leaf nearby nearest the tree's
   mean, and the skid entries' copies and the late record copies take
   ``ICGx2`` (run C5). The own check ``slices`` holds every slice's copies
   to one clock net on every layout, and the own check ``clock`` now holds
   insertion to 320 ps.

Flow library
   Parasitics are read and extracted by two procedures in
   ``flow/lib/extract.tcl`` that every stage uses. Each timing ECO change
   list names the sums of the final DEF, SPEF and database that it was
   taken from, and the stage stops on a mismatch (review finding I22); both
   lists were written again from the 1.5 layouts and are empty. The release
   sums cover the database, DEF, SPEF, GDS and netlist of each signed-off
   layout. The spare-cell ECO stage stays in the flow library with its
   checks and tests; the ``credit_err`` ECO build, its configurations, its
   faults and its two ``tool:`` rows left the make targets and
   ``signoff/``, since the patch can no longer apply to the 1.5 sources.

Releases 1.4 and 1.4.1
   ``scripts/rebuild_release.sh 1.4`` and ``1.4.1`` build those releases
   at their commits and compare them with their sums (runs R13 and R12).
   Their verdicts stand in runs R9 and R11. Their hand-off views stand at
   their release commits and are no longer kept in ``handoff/``.

Clock figures
-------------

From the sign-off runs of each layout (S16 base, B11 Revision B) and the
own checks; port skew is the worst item of every corner and mode that
sign-off's ``clocks`` check reports, and the capture offset is
``scripts/capture_paths.tcl`` at FF. Times in ps.

===================================  ============================  =================================  ===================================================
figure                               target                        base, 1.3 / 1.5                    Revision B, 1.3 / 1.5
===================================  ============================  =================================  ===================================================
``clk`` insertion at SS (own check)  ≤ 320                         348.3 / 315.5                      337.5 / 297.3
port skew                            ≤ 15                          35.6 / 13.1                        31.7 / 13.6
worst port skew item, 1.5                                          ``shift``/SS, ``u_regs.limit[3]``  ``func`` and ``shift``/SS, ``u_emit.rec_data[451]``
capture registers on the mean, FF    −1.3 to +1.7; B −2.5 to +2.0  +2.23 / +0.81                      −0.68 / −0.41
slot-macro lead (own check)          50 to 150                     86.4 to 139.2 / 77.1 to 128.3      80.0 to 125.1 / 67.7 to 111.7
mean ``clk`` arrival at SS                                         not recorded / 274.8               273.6 / 260.3
clock slew at registers, TT          ≤ 60                          25.8 / 35.5                        27.1 / 50.7
===================================  ============================  =================================  ===================================================

Hold cells
----------

``make hold-buffers`` on each signed-off layout, the flow's cells and the
ECO stage's together (the ECO stage adds none in 1.5):

=======================================  ========  ========  ========  ========
class                                    1.3 base  1.5 base  1.3 B     1.5 B
=======================================  ========  ========  ========  ========
a, scan link within one branch           13        18        5         9
b, scan link across branches             144       118       110       140
s, scan link into a spare flop           19        14        14        10
c, macro input                           30        22        23        28
d, input port                            688       703       539       552
m, merge stages                          11        0         1         0
e, other functional                      45        0         34        14
all                                      950       875       726       753
=======================================  ========  ========  ========  ========

Limits: at most 200 on the merge stages and 1,500 in each revision.

Faults
------

Every planted fault of the 1.3 configurations stays. Three were made
again for the 1.5 layouts (run record S16, B10 and B11):

* I4's patch names the new change list's header and asks for 100 ps of
  hold at its pin, above the pin's 1.5 slack; at 30 ps the ECO stage found
  the pin met and changed nothing (run B10).
* P12's patch aims the hold repair just under 0 ps (−0.01 ps), since at
  0 ps exactly the repair still pads the endpoints that meet hold narrowly,
  and the fault's 1.5 layout kept 7.6 ps at FF, which the 6 ps check
  passed (run S16).
* C5's needs name the clock tree stage's DEF, which the check reads in the
  copy without the fault (run S16).

Three faults of the flag join the configurations and fail ``bench``, and
the slice rule has one of its own:

========================  ===========================================  ===========================
fault                     planted                                      caught by
========================  ===========================================  ===========================
f15_clear_over_set        clear wins over set                          ``bench:run/test=regport``
f15_stale_outstanding     the set term on a stale outstanding count    ``bench:run/test=credit``
f15_clear_by_zero         a write of 0 clears the flag                 ``bench:run/test=regport``
c5_merge_copy_moved       one merge copy moved to another slice's net  own check ``slices``
========================  ===========================================  ===========================

Targets
-------

From the whole sign-off runs S16 (base) and B11 (Revision B) with their own
checks; 1.3 from S12 and B7, 1.4.1 from S15 and B9. Times in ps.

=======================================  =============  ==============================  ==============================
figure                                   specification  base, 1.3 / 1.4.1 / 1.5         Revision B, 1.3 / 1.4.1 / 1.5
=======================================  =============  ==============================  ==============================
setup at SS, ``func``                    ≥ 0            +46.0 / +46.0 / +75.6           +63.6 / +63.6 / +58.0
setup at TT, ``func``                    ≥ 0            +208.9 / +205.5 / +210.3        +209.0 / +202.0 / +194.1
setup at FF, ``func``                    ≥ 0            +258.6 / +255.3 / +262.0        +257.7 / +252.0 / +248.2
hold at FF, both modes                   ≥ 0            +8.0 / +8.0 / +7.7              +7.8 / +7.8 / +8.1
hold at SS, both modes                   ≥ 0            +25.7 / +25.7 / +24.4           +26.1 / +26.1 / +26.4
hold left for the chip (own check)       6 everywhere   met / met / met                 met / met / met
shift setup at SS                        ≥ 0            not recorded / +839.8 / +839.2  not recorded / +832.4 / +817.3
SLVT share (own check)                   ≤ 28%          1.03% / 1.03% / 1.39%           1.53% / 1.53% / 1.22%
utilization (own check)                  44%; B 48%     43.56% / 43.56% / 43.52%        47.48% / 47.48% / 47.44%
placed cells                                            29,725 / 29,725 / 29,514        30,233 / 30,233 / 29,829
cell area (um2)                                         5,331 / 5,331 / 5,306           5,315 / 5,315 / 5,295
static IR drop                           ≤ 3%           2.76% / 2.76% / 2.76%           2.77% / 2.77% / 2.77%
power at the workload, TT (mW)                          139.3 / 139.3 / 139.1           139.1 / 139.1 / 138.7
spares, farthest logic cell (own check)  ≤ 25 um        24.06 / 35.59 / 24.33 um        24.03 / 35.05 / 23.95 um
spares free                              all            all / 10 used / all             all / 10 used / all
throughput, update per cycle             ≥ 0.75         0.796 (bench)                   the same bench
record rate with the list standing       ≥ 0.70         0.734 (bench)                   the same bench
emit latency                             ≤ 10 cycles    9                               the same bench
coverage, lines and branches             ≥ 90%          100% / 100%                     the same
mutants, all and control                 ≥ 85% / 70%    96.7% / 100%                    the same
=======================================  =============  ==============================  ==============================

For the chip
------------

Register map
   ``STATUS`` bit 3 reads ``CREDIT_ERR`` in both revisions, as in 1.4 and
   1.4.1 (interface, Register port).

Clock
   The views' clock latency follows the new tree: the mean ``clk`` arrival
   at SS is 274.8 ps (base) and 260.3 ps (Revision B) in sign-off, against
   273.6 ps in 1.3's Revision B.

Spares
   All 871 spare cells of the 67 islands are free in each revision, as in
   1.3. The spare maps are in ``handoff/tern_cfl/tern_cfl.spares.tsv`` and
   ``handoff/tern_cfl_revb/tern_cfl.spares.tsv``.

Views
   LEF, Liberty of three corners, constraints of both modes and the spare
   map are in ``handoff/tern_cfl`` and ``handoff/tern_cfl_revb``; the
   netlist, SPEF, DEF and GDS are built by ``make views`` and covered by
   the release sums.

Open
----

* Port skew keeps 1.9 ps (base) and 1.4 ps (Revision B) of its 15 ps
  target. The steps that brought it there, late narrow-bus gates driving
  their registers as ``ICGx2``, port registers re-hung to a nearby leaf,
  and the capture and late record copies as ``ICGx2``, pick their cells by
  the placement's estimate of arrival, which the routed layout does not
  always follow: in Revision B ``u_merge.mg_mask[0]`` ends 12.8 ps before
  the mean at FF in sign-off (run B11), and the trace of run C5 read it
  17.8 ps early at SS.
* Clock slew at TT rose to 35.5 ps (base) and 50.7 ps (Revision B), from
  25.8 and 27.1 ps in 1.3, under the 60 ps limit. The worst pins are
  registers that an ``ICGx2`` gate drives straight, without a buffer
  (``u_emit.rec_index[3]`` and ``u_input.g_entry[1].mask[9]``).
* One mutant survives, ``cfl_dirty_list.sv`` line 105 (``head_next``
  while the list holds one entry or none, written again before use), as in
  runs W1, W2 and V1; the bench that would take a better test is locked.
  The draw holds no mutant of the flag's flop or its read bit, which rest
  on the three planted faults and run W2's hand-made mutants.
* The spare-cell ECO stage stays in the flow library with its checks and
  tests, but no spare-cell ECO was built on a 1.5 layout, so its paths on
  these layouts are untried (review finding I29).
* The trace scripts of runs C4 and C5 (``scripts/slice_nets.tcl`` and
  ``scripts/capture_paths.tcl``) read the flow's own SPEF, one for every
  corner, not the sign-off command's parasitics; the capture offset is
  theirs, and sign-off does not check it.
* Run B10's log was lost with its machine; its figures equal B11's on the
  same layout, and only B11's are quoted.
* The 1.3 shift setup and the 1.3 base's mean ``clk`` arrival were not
  recorded by their runs.
* From 1.3: the islands number 67 against the plan's 40, the setup repair
  is not turned off, the 6 ps hold allowance is not a bound on what the
  chip's flat timing loses, and the figures of paths and supplies that
  touch the SRAM macros rest on their typical-only views.

Release run
-----------

``make release THREADS=8`` ran on commit ``869125b`` in a clean clone with
an empty ``build/`` (run R14, 105 minutes). It built both revisions from
the RTL to the ECO stage's layout and its GDS, and signed each off with the
release bars and its own checks:

.. code-block:: text

   SIGNOFF PASS tern_cfl: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: lock, antenna, levels

Every own check passed in both revisions, ``faults`` caught 20 of 20
planted faults in the base and 18 of 18 in Revision B, and ``record``
matched the rows of runs S16 and B11. The sums of the layouts are in
``runs/release_1_5.sha256``:

.. code-block:: text

   06b03cf71e98f8288274ef62ade37e0ba1902ebbc08a5f195b23ef823be5b792  build/tern_cfl/7_eco.odb
   23f07a027a735cf2ecc1eac708e219f65496e9f7aa4127cfe680f450a05811be  build/tern_cfl/7_eco.def
   a2d93d0f173f103b76183b59f05dba030aae54763cb4378e3c8d71ae42dcd30f  build/tern_cfl/7_eco.gds
   fe1c4ad33b23e877045872e86d61d55c1d3ba02fc6f3862796a8dad41fc12e13  build/tern_cfl/7_eco.v
   6fb77dbd53b4c644f3bb3c10cdb2971e08dfb9cd73abb02ff4a1489aa7642244  build/tern_cfl/7_eco.spef
   d875138b336df18f17ec4fcaea8f42ea9a7b25c205938406469ad7014ef701ee  build/tern_cfl_revb/7_eco.odb
   5f3a1252573d7faf9b0af65411e67ee8ee0986a5614219fcebbe43f9792e5200  build/tern_cfl_revb/7_eco.def
   b2715f37310cc390ce81c6376bfedc7f638f4fb1f43a97919d6f946809e59209  build/tern_cfl_revb/7_eco.gds
   bce17611c020eeca64855ce7d54cc0216d69e2f2abc458d846f0af68a40b9c63  build/tern_cfl_revb/7_eco.v
   7650d2a807571e5c5c29e90827f65e5ef62043a84be6c9f1f8b353c434889047  build/tern_cfl_revb/7_eco.spef

The layouts are rebuilt by ``make release`` on this commit, or by
``scripts/rebuild_release.sh 1.5``, which builds them at commit
``869125b`` in a worktree and compares them with these sums.
