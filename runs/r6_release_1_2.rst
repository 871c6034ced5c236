R5 and R6: release 1.2 runs
===========================

Both were ``make release`` in a clean clone with an empty ``build/``,
beside a link to the locked limits so that ``lock`` compared them, at 8
threads.

R5, on commit ``002334c``, was stopped when its first ECO sign-off began.
The 1.1 layouts had been built and signed off, but the ECO layout of the
base was built into ``build/tern_cfl`` beside the 1.1 files, since the
Makefile exports the base revision's ``BUILD_DIR`` and ``make signoff-all``
did not name the ECO build folders. Commit ``4f2204f`` names them.

R6, on commit ``4f2204f``, took 90 minutes and ended with exit status 0:

* ``SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen, antenna,
  levels``, with ``faults`` 14 of 14 (R4's among them) and ``record`` 20 of
  20;
* ``SIGNOFF PASS tern_cfl_revb: 32 passed; not applicable: antenna,
  levels``;
* ``SIGNOFF PASS tern_cfl_list_depth: 32 passed; not applicable: antenna,
  levels``, with ``frozen``, ``goals`` (7 of 7), ``faults`` 2 of 2 and
  ``rebuilt`` 6 of 6;
* ``SIGNOFF PASS tern_cfl_revb_list_depth: 32 passed; not applicable:
  antenna, levels``, with ``faults`` 2 of 2;
* every own check passed on all four layouts, the chain order of Revision
  B's ECO layout with "8 chains of 1031 to 1042 elements in the order of
  the chain file and build/tern_cfl_list_depth/8_eco.v" among them.

The 1.1 layouts came out with the sums of the 1.1 release notes, and the
ECO layouts with the same files as the working build that made runs S11
and B6, byte for byte. The later commit ``241ef63`` drops an unused list
from the ECO stage, and the base ECO layout built with it has the same
database, DEF and parasitics.

.. list-table:: Sums of the ECO layouts (sha256, first 16 digits)
   :header-rows: 1

   * - file
     - base (``tern_cfl_list_depth``)
     - Revision B (``tern_cfl_revb_list_depth``)
   * - ``8_eco.odb``
     - ``64dd239b91a420c3``
     - ``4a2ed432ad00f03b``
   * - ``8_eco.def``
     - ``0540a0c15572f520``
     - ``169c9cc9f58258ae``
   * - ``8_eco.gds``
     - ``e43aae881f6f4f24``
     - ``082ed02cd3fbd31e``
   * - ``8_eco.v``
     - ``308145fb5d1a5efa``
     - ``767488539c83aa1a``
   * - ``8_eco.spef``
     - ``74255e6d23c30c16``
     - ``76db249d01f9764d``

Not run: flat timing at a chip top, and the Murphi models.
