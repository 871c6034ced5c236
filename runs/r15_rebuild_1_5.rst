R15: rebuild of release 1.5
===========================

``scripts/rebuild_release.sh 1.5`` was run from the main checkout at commit
``388b6a3``, the first that names release 1.5 in the script, to see that
the release's layouts can be made again at their commit. It put a worktree
of commit ``869125b`` in ``build/rebuild_1.5`` and ran that commit's own
make targets in it at 8 threads, one after the other:

* ``make THREADS=8 eco gds build/tern_cfl/7_eco.v``;
* the same with ``REVISION=revb BUILD_DIR=build/tern_cfl_revb``;

and compared the files with ``runs/release_1_5.sha256``, which run R14
wrote::

   build/tern_cfl/7_eco.odb: OK
   ...
   build/tern_cfl_revb/7_eco.spef: OK
   rebuild 1.5: 10 of 10 files equal

The run took 10 minutes, from 22:10 to 22:20 on 2026-12-21, beside a CI
run. Not run: sign-off at the 1.5 commit, since its verdict stands in R14.
