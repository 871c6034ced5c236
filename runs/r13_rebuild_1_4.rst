R13: rebuild of release 1.4 with the 1.5 script
===============================================

Release 1.5 takes the ``credit_err`` ECO build out of the flow, so release
1.4's layouts were built again at their release commit with the script as
it stands at 1.5, on a machine that had built nothing before, and compared
with the sums that its release run R9 wrote. Its verdict stands in R9
(SIGNOFF FAIL with the release bars on ``frozen:layer/M1`` alone, in both
revisions); R13 checks only that its files can still be made. Run R10 made
the same comparison with the script's first version.

``scripts/rebuild_release.sh 1.4`` was run from the main checkout at commit
``ebe15f4``, with ``build/`` empty. It put a worktree of commit ``3fdf1c3``
in ``build/rebuild_1.4`` and ran that commit's own make targets in it at 8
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

The 1.3 comparison gave ten of ten as well. The run took 13 minutes, from
18:34 to 18:47 on 2026-12-21, beside the builds of both 1.5 layouts. Not
run: sign-off at the 1.4 commit, since its verdict stands in R9.

The 1.3 layouts of this run, equal to release 1.3's sums, also gave the
1.3 capture-path readings of the release notes: ``scripts/capture_paths.tcl``
at FF on ``build/rebuild_1.4/build/tern_cfl{,_revb}/7_eco.{def,spef}``
put the skid buffer's capture registers +2.23 ps (base) and −0.68 ps
(Revision B) from the mean of all registers, 1,045 input paths and 1,570
launched paths each.
