R1 to R3: the release runs
==========================

A release run is ``make release`` in a clean clone with an empty ``build/``:
both revisions built from committed files, each signed off with
``--release``, the project's own checks, and the sums of the built
deliverables. Both runs here were made at 8 threads, beside a link to the
locked limits so that ``lock`` compared them.

R1, commit ``b1dbdf4``
----------------------

The base revision passed with every bar, the faults and the record
included::

   PASS  faults       14 of 14 items passed, 300 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen, antenna, levels

Revision B failed two planted faults, its first run with them::

   FAIL  faults       12 of 14 items passed, 366 s
           fail r8_core_from_placement: the command exited with 2 and did not print '1 failed (utilization)'
           fail r9_macro_tap_at_pin: the command exited with 1 and did not print 'leads the flops by'
   SIGNOFF FAIL tern_cfl_revb (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

``make REVISION=revb signoff`` exports ``REVISION``, ``BUILD_DIR`` and
``START_NETLIST`` for the flow's scripts, and the sign-off command runs a
fault's commands in that environment. R8's and R9's plain ``make final``
therefore rebuilt Revision B in its own folder, where the patches to the
base core and the base clock tree do not act the same way, and their checks
read other files. Two more faults (I4 and I5) were caught there only because
Revision B's own layout also showed the planted fault. The layout faults now
name the base revision's build in their commands, with those three variables
taken out of the environment (commit ``169ddb0``). A faults run of Revision
B's configuration with those variables set caught all 14.

Every layout check of R1 passed in both revisions, and its sums equal those
of a second clean build of the same commit, file for file.

R2, commit ``169ddb0``
----------------------

The base passed again (``SIGNOFF PASS tern_cfl: 31 passed``, faults 14 of
14). Revision B failed R8 and R9 the same way. The fault's build log showed
``build/tern_cfl_revb`` being rebuilt, with the check reading Revision B's
outline::

   floorplan      FAIL  6_final.def      utilization 48.05% of the core (48.0 +- 1.0); floorplan check: 1 failed (outline)

The revision reaches a make call in a fault not only through the exported
variables but also through ``MAKEFLAGS``, since ``make signoff-all`` names
it on the command line of the sub-make, and the earlier test had set only
the variables. ``make signoff`` now starts the sign-off command with
``MAKEFLAGS``, ``MAKELEVEL``, ``REVISION``, ``BUILD_DIR`` and
``START_NETLIST`` taken out of its environment (commit ``fdb3cc2``).

R3, commit ``fdb3cc2``
----------------------

``make release`` in a clean clone, started at 11:47 and ended at 12:39
(52 minutes), exit status 0. Both revisions passed with the release bars,
nothing open and the record compared::

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  faults       14 of 14 items passed, 332 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  frozen       2 of 2 items passed, 66 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 331 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tern_cfl_revb: 32 passed; not applicable: antenna, levels

The project's seven own checks passed on both layouts, with the figures of
S9 and B4. The ten sums in ``build/release.sha256`` equal R1's and those of
the second clean build, file for file, so R1, R2, R3 and that build made the
same layouts. The release notes give the sums.
