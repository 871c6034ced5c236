P3: logic checks of the 1.3 placement
=====================================

Before any routed run of release 1.3, the sign-off command's ``equiv``,
``rtl`` and ``structure`` checks were run on the base placement, which holds
the 67 spare islands and the bit-slice copies of the pipeline's clock gates:

.. code-block:: text

   signoff run signoff/tern_cfl.toml -D layout=3_place --only equiv,rtl,structure --out build/signoff_place

.. code-block:: text

   PASS  structure    7 of 7 items passed, 22 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 18
   PASS  equiv        6 of 6 items passed, 50 s
           note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed, 60 s
           note: compared only with scan_en = 0

``structure`` reported nothing of the spares: their gates' outputs are left
open and drive no net, and no ``[[allow]]`` entry was needed. Equivalence
holds the spare flops, which load 0 and feed only the next scan input, to
the functional mode, in which nothing reads them. An earlier run on the
placement in which the copies had taken every slice, and the gates of the
RTL had left the netlist, passed the same three checks.

The project's own equivalence step (``make equiv``, in CI) gave no answer on
the same placement (10,063 registers without a partner), because that
prover pairs no register across copies of a clock gate. With the copies
merged back into their gates first (``tools/merge_gate_copies.py``, which
checks that each copy takes its gate's clock, enable and test enable), it
proved the placement equal to the RTL. Without the copies, and with the
spares, it had passed unchanged.

Not run here: the other checks, which the whole sign-off runs on the
routed layouts.
