R12: rebuild of release 1.4.1
=============================

Release 1.5 takes the ``credit_err`` ECO build out of the flow, so release
1.4.1's layouts were built again at their release commit and compared with
the sums that its release run R11 wrote. Its verdict stands in R11 (SIGNOFF
FAIL with the release bars on the two strap faults of its ``tool:`` rows,
in both revisions, and the held-layer runs catching both straps); R12
checks only that its files can still be made.

``scripts/rebuild_release.sh 1.4.1`` was run from the main checkout at
commit ``f4e13bb``. It put a worktree of commit ``4885f15`` in
``build/rebuild_1.4.1`` and ran that commit's own make targets in it at 8
threads, one after the other:

* ``make THREADS=8 eco gds build/tern_cfl/7_eco.v`` and the same with
  ``REVISION=revb BUILD_DIR=build/tern_cfl_revb``, the 1.3 layouts, which
  were then compared with ``runs/release_1_3.sha256``;
* ``make THREADS=8 ECO=credit_err BUILD_DIR=build/tern_cfl_credit_err
  eco-spares gds build/tern_cfl_credit_err/8_eco.v`` and the same with
  ``REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err``, the 1.4.1
  layouts, compared with ``runs/release_1_4_1.sha256``.

Every file was equal to its release's sum::

   build/tern_cfl/7_eco.odb: OK
   ...
   build/tern_cfl_revb/7_eco.spef: OK
   build/tern_cfl_credit_err/8_eco.odb: OK
   ...
   build/tern_cfl_revb_credit_err/8_eco.spef: OK
   rebuild 1.4.1: 10 of 10 files equal

The 1.3 comparison gave ten of ten as well. The run took 18 minutes, from
17:47 to 18:05, beside other runs. Not run: sign-off at the 1.4.1 commit,
since its verdict stands in R11.
