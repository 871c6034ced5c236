R9: release 1.4
===============

``make release THREADS=8`` on commit ``3fdf1c3`` in a clean clone with an
empty ``build/``, one whole run, 42 minutes. It built both 1.3 layouts
from the RTL, compared them with release 1.3's sums, built the patched copy
and its synthesis, ran the spare-cell ECO stage on each 1.3 layout, and
signed off both ECO layouts with the release bars, with their own checks.

The 1.3 layouts came out equal to the sums of run R8
(``runs/release_1_3.sha256``), ten files of ten:

.. code-block:: text

   build/tern_cfl/7_eco.odb: OK
   ...
   build/tern_cfl_revb/7_eco.spef: OK

Sign-off of the ECO layouts:

.. code-block:: text

   SIGNOFF FAIL tern_cfl_credit_err (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels
   SIGNOFF FAIL tern_cfl_revb_credit_err (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels
     fail layer/M1: 23 changes: _00255_ (VIA12 new at 112.455 269.811), _11436_ (VIA12 new at 112.563 270.189), ...

The one failed item in each is ``frozen``'s ``layer/M1``, the row of
``signoff/pending`` whose reason starts with ``tool:``: the command counts
each new ``VIA12`` on a spare's or a moved pin as a change of M1, while the
M1 mask is unchanged (run E2). With ``--release`` an open row does not
pass, so the verdict is FAIL where runs S13 and B8, without the release
bars, gave OPEN. The other ten ``frozen`` items passed, and so did every
other check: faults 4 of 4 in each (P13's fault by ``equiv``, the resized
spare by ``frozen:base_layers``, the M8 strap by ``frozen:layer/M8``, clear
over set by ``bench``), ``record`` 20 of 20 against the rows of S13 and B8,
goals 9 of 9 (cells added, removed, resized and moved 0; nets rerouted 23).
Every own check passed in both, ``masks`` among them (12 of 46 layers
changed, all among V1 to V6 and M2 to M7). ``make release`` exits 2
because the ECO sign-offs fail.

Both ECO layouts came out byte for byte as in runs S13 and B8. The sums
that the run wrote are kept in ``runs/release_1_4.sha256``:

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

A first release run on commit ``cf4cf17`` was
stopped at its first mask comparison: called from ``make release``, the
base ECO sign-off took the build folder that the calling make exports
(``build/tern_cfl``). Its 1.3 layouts had already come out equal to R8's
sums, ten of ten. Commit ``3fdf1c3`` names the ECO build folder in
``release`` and ``signoff-eco-all``.

CI from a clean clone with an empty HOME (``.ci/run``) on ``cf4cf17``
printed ``ci: 8 passed, 0 failed`` in 5 minutes, the patched copy's model
tests (33 passed) and ``lock,design,bench`` among the steps.
