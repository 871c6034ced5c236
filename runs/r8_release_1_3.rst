R8: release 1.3 run
===================

``make release`` on commit ``48cb186`` in a clean clone with an empty
``build/``, beside a link to the locked limits so that ``lock`` compared
them, at 8 threads. It took 66 minutes:

* ``SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen, antenna,
  levels``, with ``faults`` 16 of 16 (s1 and P12 among them) and ``record``
  20 of 20;
* ``SIGNOFF PASS tern_cfl_revb: 32 passed; not applicable: antenna,
  levels``, with ``faults`` 15 of 15 (P9 among them);
* every own check passed in both revisions, among them ``spares`` (worst
  24.06 and 24.03 um), ``chains`` and ``hold_margin`` (0 of 19,733
  endpoints under 6 ps).

Both layouts came out byte for byte as the working builds of runs S12 and
B7 on commit ``911565d``. The commits between change documents, run records,
faults and own checks, not the flow.
A run started before it on commit ``30ed440`` was stopped when a trial
showed that its P12 fault would not be caught (margins of 2.0 and 2.4 ps
left every endpoint over 6 ps), and the fault was made again.

.. list-table:: Sums of the release (sha256, first 16 digits)
   :header-rows: 1

   * - file
     - base (``tern_cfl``)
     - Revision B (``tern_cfl_revb``)
   * - ``7_eco.odb``
     - ``c89b55fd09edb745``
     - ``213d6222a66ba982``
   * - ``7_eco.def``
     - ``7ed950f8412d65a3``
     - ``1d6da94be8948ae4``
   * - ``7_eco.gds``
     - ``e90752a6c2d8cd3d``
     - ``49b954061a1ba77b``
   * - ``7_eco.v``
     - ``ead07b7d171d0103``
     - ``e73a1af39030aad3``
   * - ``7_eco.spef``
     - ``bb1e7c54aa35d985``
     - ``3015ebb91b274870``

Not run: flat timing at a chip top, and the Murphi models.
