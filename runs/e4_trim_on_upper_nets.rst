E4: trimming a pin that leaves a net with upper wire
====================================================

Sign-off B9 (Revision B, commit ``a261a16``) failed ``faults`` on the P13
fault alone, beside the two open ``tool:`` rows: the fault's build, which
moves ``read_hold[3]``'s D from its net ``_11642_`` to the flag's read
term, stopped in the spare-cell ECO stage with "no free spare oai22 for
read closes on M2-M4". Every ``OAI22`` tried was left with
"``u_regs.read_hold\[3\]$_DFF_P_/D`` leaves ``_11642_``, whose wire lies
above M2-M4": the stage of run E3 trimmed a pin that leaves a net only
where the router held that net to M2 to M4, which it cannot do for a net
with wire above M4 without routing that wire again. In the base the net
lies on M2 to M4, and S15 caught the fault by ``equiv``.

These trials ran the stage by hand at 4 threads in a copy of the project
with the fault's patch, on Revision B's 1.3 layout, and then on the base's.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - trial
     - what happened
     - verdict
   * - the net left free in a trial of its own, after the branches of the
       nets with upper wire were written, and its wire compared with the
       wire before
     - every ``OAI22`` left with "trimming ``_11642_`` added wire on M2,
       M3, M4, V1, V2, V3": the router took up the written branch and
       routed it again
     - the stage's own refusal, as written; the trial moved
   * - the same trial first, on the start wire, before any branch is
       written; the branches are then found against the trimmed wire
     - every ``OAI22`` left with "trimming ``_11642_`` took wire off M5,
       V4": ``read_hold[3]``'s D meets ``_11642_`` through V4 and M5 in
       Revision B, so the stub back to the branch point lies partly on M5
     - the stage refuses the layout, rightly: the fault cannot be built on
       six masks in Revision B
   * - the same stage, base, with the fault's patch
     - ``value_n`` on ``spare_i58_inv_1``, ``read`` on ``spare_i57_oai22``;
       "the change, routed on M2-M4, no open, short or violation", 24 nets
       touched
     - builds, as in S15
   * - Revision B with the fault's patch for that revision
       (``tests/faults/p13_flag_after_port_reset_revb.patch``), which also
       lets the fault's layout change V4 and M5
     - "the change, routed on M2-M5, no open, short or violation"
     - builds; the fault is for ``equiv``

The stage now trims such a net by the router in a trial of its own: the
net is left free with the pins' new nets held, the router trims the stub,
the trial is taken back, and the net keeps its old wire without what the
router took away (``wire_trim`` in ``flow/lib/wires.tcl``, held by
``tests/test_wires_tcl.py``). The stage refuses the trim if the router
added any wire to the net or took any away outside the change's layers, and
the two refusals above are those checks failing on real inputs. No pin of
the release change leaves a net with upper wire, so the release layouts of
both revisions came out byte for byte as before the change: the sums of
``8_eco.odb``, ``.def``, ``.spef`` and ``.gds`` of each revision, taken
before it, were checked with ``sha256sum -c`` after the stage ran again,
eight files of eight.

The P13 fault of Revision B with its own patch was then run alone by the
sign-off command (``--only faults`` on a copy of the configuration that
holds only that fault, not committed): "caught by equiv", 272 s.

Revision B's configuration plants P13 with its own patch, whose comment
gives the reason; the base keeps the 1.4 patch.
