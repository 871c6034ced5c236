E3: routing the credit_err ECO on M2 to M4
==========================================

Release 1.4's spare-cell ECO stage took up the wire of all 23 touched nets
and routed them again, so twelve masks changed (review finding I24). These
trials, on the base revision's 1.3 layout at 4 threads, looked for a way to
keep every wire and add the change on M2 to M4 alone. Each was judged by
``scripts/def_wires.py`` against the 1.3 DEF and, for the last ones, by the
GDS comparison (``scripts/mask_diff.py``); no sign-off was run for them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - what the router did
     - verdict
   * - wires kept, ``detailed_route -top_routing_layer M4``
     - the router took up all 7,087 nets with wire above M4 to route them
       again, with 167,131 violations after its first iteration (the
       router's message is quoted in ``tools/README.rst``)
     - stopped after 29 min
   * - wires kept, every touched net held to M2 to M4 by the router's
       layer range for a net (``tools/eco_routing.tcl``)
     - 0 markers in 2.4 s; nets on M2 to M4 alone kept their wire, got short
       branches and lost the stubs of pins that left; the five nets with
       wire on M5 to M7 lost it and were routed again on M2 to M4
     - the router can keep wires and trim, but not hold a net with upper
       wire
   * - as above, the five nets left free
     - their new branches joined the upper wire: ``crd_return``'s on M6,
       the read select's to a spare 35 um off on M5 and M6
     - fails
   * - as above, global routing alone held to M2 to M4 (``set_routing_layers``)
     - no effect on the detailed router: seven nets gained upper wire
     - fails
   * - as above, the five nets dont_touch
     - their upper wire was routed again all the same
     - fails
   * - the five nets' upper wire moved to special wire during the route
     - the router does not join through special wire: it trimmed the M4
       stub beside a ``VIA45`` (a Min Area marker) and would route the
       halves together again
     - fails
   * - the five nets free, the router without timing
     - ``crd_return``'s branch from island i60 dropped one ``VIA45`` onto its
       M5 wire; from the five next AOI22 candidates it still reached M5 and
       M6
     - fails
   * - cut layers V4 and V5 blocked along the five nets' upper wire
     - the router routed those nets again
     - fails
   * - the five nets held one at a time, their branches taken from the
       result and written onto their old wire, the rest routed held
     - later held routes took up the written-back nets again and used the
       tracks of their old wire, which shorted with it once written back
       (1 to 9 violations)
     - fails
   * - as above, each held route in a trial of its own taken back before
       its branches are written, every other net routed held after
     - both revisions close: 0 markers, no open, short or violation, every
       touched net's upper wire unchanged
     - kept, in ``flow/lib/spare_eco.tcl`` and ``flow/lib/wires.tcl``

In the last form a neighbour moved on M4 to M6 in Revision B in one build,
which only the GDS comparison saw (10 layers changed): the held route of a
net with upper wire had moved it, and only the net itself was written back.
Taking that route back in a trial, and a check of every untouched net
against the start layout in each build, cured it; the base then moved one neighbour on
M2 (a patch on ``_08223_``) and Revision B none.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (S13 / B8)
     - 1.4.1 stage, base
     - 1.4.1 stage, Revision B
   * - masks that change
     - 12 (V1 to V6, M2 to M7)
     - 6 (M2, V1, V2, M3, V3, M4)
     - 6 (M2, V1, V2, M3, V3, M4)
   * - nets changed
     - 23
     - 23 and 1 neighbour
     - 23
   * - spares tried
     - 10
     - 12
     - 11
   * - setup SS / hold FF (the stage's own timing)
     - +46.0 / +8.0, +63.6 / +7.8
     - +45.9 / +8.0
     - +63.5 / +7.7

The stage runs in about 4 minutes at 4 threads, most of it in the trial
builds of the spares.

The stage's own checks
----------------------

Two planted faults, run by hand on the base revision from a copy of the
project:

* ``tests/faults/p16_stage_wire_on_m5.patch`` puts an M5 wire on the first
  touched net of every build before its checks. Every flop candidate was
  left ("wire changed outside M2-M4: spare_i60_lo on M5") and the stage
  stopped: "no free spare flop for flag_n closes on M2-M4".
* ``tests/faults/p19_stage_short.patch`` gives that net, a tie-low net, a
  copy of an M2 wire of its island's tie-high net. The check found "1 Short
  on M2" and a dead end, left every flop candidate ("1 opens or dead ends
  and 4 violations") and the stage stopped the same way.

Not run: the stage on a layout other than the two 1.3 layouts, and a
neighbour check at a finer grain than the whole net.
