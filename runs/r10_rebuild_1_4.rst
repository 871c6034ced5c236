R10: rebuild of release 1.4
===========================

Release 1.4.1 replaces the spare-cell ECO stage of release 1.4, so release
1.4's layouts were built again at their release commit and compared with
the sums that its release run R9 wrote. Its verdict stands in R9 (SIGNOFF
FAIL with the release bars on ``frozen:layer/M1`` alone, in both
revisions); R10 checks only that its files can still be made.

``scripts/rebuild_release.sh 1.4`` was run from the main checkout at commit
``afa959f``, with the script's 1.4 entry not yet committed (it landed in
``3898c21``). It put a worktree of commit ``3fdf1c3`` in
``build/rebuild_1.4`` and ran that commit's own make targets in it at 8
threads, one after the other:

* ``make THREADS=8 eco gds build/tern_cfl/7_eco.v`` and the same with
  ``REVISION=revb BUILD_DIR=build/tern_cfl_revb``, the 1.3 layouts, which
  were then compared with ``runs/release_1_3.sha256``;
* ``make THREADS=8 ECO=credit_err BUILD_DIR=build/tern_cfl_credit_err
  eco-spares gds build/tern_cfl_credit_err/8_eco.v`` and the same with
  ``REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err``, the 1.4
  layouts, compared with ``runs/release_1_4.sha256``.

Every file was equal to its release's sum::

   build/tern_cfl/7_eco.odb: OK
   ...
   build/tern_cfl_revb/7_eco.spef: OK
   build/tern_cfl_credit_err/8_eco.odb: OK
   ...
   build/tern_cfl_revb_credit_err/8_eco.spef: OK
   rebuild 1.4: 10 of 10 files equal

The 1.3 comparison gave ten of ten as well. The run took 8 minutes, from
09:03 to 09:11. Not run: sign-off at the 1.4 commit,
since its verdict stands in R9.
