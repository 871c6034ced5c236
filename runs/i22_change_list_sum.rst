I22: change lists tied to their start layout
=============================================

The timing ECO stage applies a revision's change list to that revision's
``6_final.odb``. Both lists in ``eco/`` were empty, but they had been
written from layouts ahead of the last clock change, and nothing tied a list
to the layout that it was timed on (the design review, review of release
1.3, finding I22). A list of pins and margins taken from one layout can pad
or resize the wrong endpoints of another.

Since commit ``4039c9d``, ``scripts/eco_changes.py --layout`` writes one
line with the sum of the final database, and ``make eco-changes`` names
``6_final.odb``, which the ECO stage reads as its start. The sign-off
timing run reads the DEF that the final stage writes beside that database.
The stage checks the line (``flow/lib/layout_sum.tcl``) after reading its
settings and before it reads parasitics or edits anything, and stops when
the line is missing, doubled, or names another sum::

   # start layout build/tern_cfl/6_final.odb sha256 b5e9418d0b4c8f84a21bbe741a644ba16a29f49caa9b6711a3c7e181bcf12ebc

Runs
----

Every run was made in a clone of the repository at ``4039c9d``, with
copies of the working 1.3 builds of runs S12 and B7, whose ``7_eco`` files
carry the sums of release 1.3. Every stage stamp up to the final stage
matched its inputs, so no stage ahead of the ECO stage ran again. Make ran
with ``THREADS=4`` and was held to four cores.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make eco-changes``, base
     - 0 of 19,733 endpoints under 6 ps; hold at FF +8.0 ps, at SS +25.7 ps
     - 13 min 56 s
   * - ``make eco-changes``, Revision B
     - 0 of 19,733 endpoints under 6 ps; hold at FF +7.8 ps, at SS +26.1 ps
     - 13 min 58 s
   * - ``make eco gds`` and the ``7_eco`` netlist, base
     - 0 changes, ``def_wires: PASS``, 31,850 nets unchanged
     - 58 s
   * - the same, Revision B
     - 0 changes, ``def_wires: PASS``, 32,358 nets unchanged
     - 55 s
   * - ``make eco``, base, list with a wrong sum
     - stopped before the first edit
     - 3 s

Both lists came out empty again, as the 6 ps own hold check of runs S12 and
B7 had found, and were committed in ``65b6d38``. With those lists the stage
printed, for the base::

   eco: eco/tern_cfl.changes was written from build/tern_cfl/6_final.odb, sha256 b5e9418d0b4c8f84a21bbe741a644ba16a29f49caa9b6711a3c7e181bcf12ebc
   eco: 0 changes from eco/tern_cfl.changes

All ten rebuilt files are byte for byte equal to release 1.3
(``runs/release_1_3.sha256``, run R8):

.. list-table:: Sums of the rebuilt files (sha256, first 16 digits)
   :header-rows: 1

   * - file
     - base, R8 / this run
     - Revision B, R8 / this run
   * - ``7_eco.odb``
     - ``c89b55fd09edb745`` / equal
     - ``213d6222a66ba982`` / equal
   * - ``7_eco.def``
     - ``7ed950f8412d65a3`` / equal
     - ``1d6da94be8948ae4`` / equal
   * - ``7_eco.gds``
     - ``e90752a6c2d8cd3d`` / equal
     - ``49b954061a1ba77b`` / equal
   * - ``7_eco.v``
     - ``ead07b7d171d0103`` / equal
     - ``e73a1af39030aad3`` / equal
   * - ``7_eco.spef``
     - ``bb1e7c54aa35d985`` / equal
     - ``3015ebb91b274870`` / equal

Failing case
------------

The base list's sum line was changed to name the sum of ``7_eco.odb``, a
layout that the list was not written from, and ``make eco`` was run again.
The stage stopped after reading the database, and ``7_eco.odb`` kept its
sum::

   Error: eco.tcl, 10 eco/tern_cfl.changes was written from build/tern_cfl/6_final.odb with sha256 c89b55fd09edb745622c2aaaf78b5213a8cec8f8c116095abd1da3c7381eda0e, but build/tern_cfl/6_final.odb has sha256 b5e9418d0b4c8f84a21bbe741a644ba16a29f49caa9b6711a3c7e181bcf12ebc
   make: *** [Makefile:141: build/tern_cfl/7_eco.odb] Error 1

``tests/test_layout_sum.py`` runs the check in OpenROAD and shows it fail
on another layout's sum, on a missing, malformed or doubled sum line and on
a missing layout, and pass on a match. With the sum comparison disabled,
the mismatch test failed.

Not checked
-----------

The line holds the sum of the database, not of the DEF that the timing run
read. Both come from one final stage and make writes them together, but
the list cannot show that they were not replaced apart. The whole sign-off,
the views and the own checks were not run again, since every ``7_eco`` file
is the released one.
