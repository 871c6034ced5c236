R7: rebuild of releases 1.1 and 1.2
===================================

The layouts of releases 1.1 and 1.2 were built again at their release
commits and compared with the sums that their release runs wrote. The
lock of the sign-off command now holds the 1.3 testbench, so ``make
release`` at either commit would end with ``lock`` failing. The verdicts of
both releases therefore stand in runs R4 and R6, and R7 checks only that
their files can still be made.

``scripts/rebuild_release.sh 1.1`` and then ``scripts/rebuild_release.sh
1.2`` were run from the main checkout at commit ``6ee92e0``, with files not
yet committed. Each call puts a worktree of the release commit in
``build/rebuild_1.1`` or ``build/rebuild_1.2``, runs that commit's own make
targets in it at 8 threads, one after the other, and compares the built
files with ``runs/release_1_1.sha256`` or ``runs/release_1_2.sha256``. These
hold ``build/release.sha256`` of R4 and R6, and their first 16 digits agree
with the tables of the 1.1 release notes and of run R6 on all 30 lines. The
tools were those listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - make calls in the worktree
   * - 1.1
     - ``ce283b3``
     - ``make THREADS=8 eco gds build/tern_cfl/7_eco.v``,
       ``make THREADS=8 REVISION=revb BUILD_DIR=build/tern_cfl_revb eco gds
       build/tern_cfl_revb/7_eco.v``
   * - 1.2
     - ``4f2204f``
     - the two calls of 1.1, then ``make THREADS=8 ECO=list_depth
       BUILD_DIR=build/tern_cfl_list_depth eco-logic gds
       build/tern_cfl_list_depth/8_eco.v`` and the same with
       ``REVISION=revb`` and ``BUILD_DIR=build/tern_cfl_revb_list_depth``

Both calls ended with exit status 0::

   rebuild 1.1: 10 of 10 files equal
   rebuild 1.2: 20 of 20 files equal

The 1.1 rebuild took 8 min 1 s (16 min 14 s of CPU time) and the 1.2
rebuild 10 min 15 s (19 min 40 s), against 48 and 90 minutes for R4 and R6,
which also ran the sign-off. The DEF files of the floorplan, placement,
clock tree and routing stages of both revisions were written with the same
sums as in the logs of R4 and R6.

.. list-table:: Built files against the release runs' sums
   :header-rows: 1

   * - release
     - layout
     - ``odb``
     - ``def``
     - ``gds``
     - ``v``
     - ``spef``
   * - 1.1
     - ``tern_cfl/7_eco``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - 1.1
     - ``tern_cfl_revb/7_eco``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - 1.2
     - ``tern_cfl/7_eco``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - 1.2
     - ``tern_cfl_revb/7_eco``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - 1.2
     - ``tern_cfl_list_depth/8_eco``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - 1.2
     - ``tern_cfl_revb_list_depth/8_eco``
     - equal
     - equal
     - equal
     - equal
     - equal

To see the comparison fail, the 1.1 rebuild was run once more with the
first digit of the base database's sum changed in
``runs/release_1_1.sha256``, and the file was then restored. That run took
6 min 18 s and ended with exit status 1::

   build/tern_cfl/7_eco.odb: FAILED
   rebuild 1.1: 1 of 10 files differ from /work/main/runs/release_1_1.sha256

The database that it built has the R4 sum, so a second rebuild of 1.1 also
gave the same ten files.

The only check that ran is the comparison of the final and ECO DEF files
that the ``eco`` target makes, which passed in both revisions of both
rebuilds (``def_wires: PASS every change is on the 0 allowed nets``).

Not run: the sign-off command and ``make release``, ``make signoff`` or
``make signoff-all`` at either commit, the own checks, the hand-off views
and the pictures. No other thread count and no other machine were tried.
