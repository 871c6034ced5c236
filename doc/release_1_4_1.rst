Tern-CFL release 1.4.1
======================

Release 1.4.1 delivers both revisions of release 1.3 with the metal-only
ECO ``credit_err`` of release 1.4, made again so that only six masks change:
M2, M3, M4 and the vias V1, V2 and V3. The function (``CREDIT_ERR``,
``STATUS`` bit 3, write 1 to clear), the patch, the nets found by query,
the mapping and the proof are 1.4's. Every cell of 1.3 keeps its master and
place, and every wire of 1.3 that the change does not need stays, so the
base layers, M1 and every layer from V4 to M9 are those of 1.3. Outlines,
pins, ports, port budgets, power grid, clock tree, macro places, scan
chains, constraints and limits are those of release 1.3. The layouts are the
spare-cell ECO stage's output, ``8_eco``, in ``build/tern_cfl_credit_err``
and ``build/tern_cfl_revb_credit_err``. The release commit and run are given
under `Release run`_.

Changes from 1.4
----------------

Routing
   The stage keeps every touched net's wire and adds the change on M2 to M4
   alone. Nets whose wire lies on M2 to M4 are held to those layers, and the
   router joins each new pin to the nearest part of the net and trims the
   stub of each pin that leaves it. Five nets in each revision reach M5 to
   M7 (``crd_return``, ``init_done``, the ``clk`` reset, the ``STATUS`` read
   select and ``access_wdata[3]``'s QN); the router could not hold them
   without routing their upper wire again, so each is routed held in a
   trial of its own only to find the paths from its new pins to its old
   wire, and the stage writes those paths onto the unchanged wire (the
   Tern-CFL specification, Release 1.4.1; run E3). A pin that leaves a net
   with upper wire is trimmed by the router in a trial of its own, and the
   net keeps its old wire without what the router took away (run E4); no
   pin of the release change does so. The stage stops on any wire of a
   touched net added or trimmed outside M2 to M4, on a neighbour moved off
   those layers, on an open and on a short.

Spares
   Islands within 5 um of a port pin are left out, i61 and i62 under the
   ``reg_*`` pins among them, and each spare is kept only if a trial build
   with its connections closes. The read term's ``OAI22`` comes from i57 in
   the base and i58 in Revision B; i58 and i59 in the base, and i59 in
   Revision B, were left because the read select's branch shorted to a
   neighbour there. The stage's report ``reports/credit_err.choices.tsv``
   gives each spare tried with its verdict and reason.

Masks
   M2, V1, V2, M3, V3 and M4 change in both revisions, against twelve in
   1.4; the other 40 layers of the GDS are those of 1.3.

Sign-off
   ``[frozen]`` holds M1 and V4 to M9. The 22 nets of each revision that
   gain or lose a ``VIA12`` on a cell pin are listed under ``except``,
   generated from the stage's connections, and ``frozen:layer/M1`` passes.
   ``except`` names nets and lifts every layer of them, so an M5 or M8
   strap on an excepted net passes the main configuration's ``frozen``;
   those two planted faults stay open there as ``tool:`` rows in
   ``signoff/pending``. A second configuration per revision,
   ``signoff/*_credit_err_held.toml`` (``make ECO=credit_err
   signoff-held``), holds V4 to M9 on every net with no exception and
   catches both straps by ``frozen:layer/M5`` and ``frozen:layer/M8``; the
   own check ``masks`` catches the M5 strap as well.

Bench
   The patch's bench sets and clears the flag in its random runs, judges
   every ``STATUS`` read there, catches clear-over-set and read-after-edge
   in three runs each, and has no ``tick(0)`` left (run W2).

Spares used
-----------

Places are the cells' lower-left corners in um.

==========  =====================  ================  ========================  =====================
function    base spare             base place        Revision B spare          Revision B place
==========  =====================  ================  ========================  =====================
flag        ``spare_i60_flop``     113.67, 269.73    ``spare_i60_flop``        113.67, 245.43
write_n     ``spare_i60_nand2_1``  112.32, 270.00    ``spare_i60_nand2_1``     112.32, 245.70
clear       ``spare_i60_nor2_1``   112.32, 269.73    ``spare_i60_nor2_1``      112.32, 245.43
hold        ``spare_i60_nor2_0``   112.00, 269.73    ``spare_i60_nor2_0``      112.00, 245.43
quiet_n     ``spare_i60_nand2_0``  112.00, 270.00    ``spare_i60_nand2_0``     112.00, 245.70
quiet       ``spare_i60_inv_0``    112.64, 269.73    ``spare_i60_inv_1``       112.81, 245.43
keep_n      ``spare_i60_aoi22``    112.97, 269.73    ``spare_i60_aoi22``       112.97, 245.43
next        ``spare_i60_oai22``    112.64, 270.00    ``spare_i60_oai22``       112.64, 245.70
read_n      ``spare_i57_oai22``    112.64, 227.07    ``spare_i58_oai22``       98.93, 224.10
read        ``spare_i60_inv_1``    112.81, 269.73    ``spare_i60_inv_0``       112.64, 245.43
==========  =====================  ================  ========================  =====================

Wire added and removed
----------------------

Summed over the touched nets, from the stage's ``reports/credit_err.wires.tsv``
(length in um, vias in count). No wire of another layer changed.

===================  ========================  ========================
layer                base, added / removed     Revision B, added / removed
===================  ========================  ========================
M2                   10.9 / 6.0                56.1 / 4.6
M3                   209.3 / 4.9               148.4 / 1.3
M4                   21.6 / 3.1                56.3 / 0.1
V1 (vias on pins)    34 / 25                   36 / 27
V2                   43 / 10                   45 / 9
V3                   19 / 3                    15 / 1
===================  ========================  ========================

23 nets are touched in each revision, and the router moved one neighbour in
the base (an M2 patch on ``_08223_``) and none in Revision B. The longest
new net is ``credit_err_read_n``, 42.9 um (base) and 34.7 um (Revision B)
half-perimeter, under the 100 um at which a spare ``BUFx2`` would drive it.
The pictures ``runs/s15_credit_err.png`` and ``runs/b9_credit_err.png``
show the added wire by layer.

Faults
------

Each ECO configuration plants these, in both revisions:

========================  ======================================  ===============================
fault                     planted                                 caught by
========================  ======================================  ===============================
P13                       the flag merged after the port reset    ``equiv`` (*)
f14_resized_spare         a spare resized                         ``frozen:base_layers``
f14_net_on_held_layer     an M8 strap on an excepted net          open, ``tool:`` row (+)
f14_clear_over_set        clear wins over set in the RTL          ``bench``
f141_strap_on_m5          an M5 strap on an excepted net          open, ``tool:`` row (+)
f141_strap_on_m5_masks    the same strap                          own check ``masks``
f141_m1_on_untouched_net  an M1 wire on an untouched net          ``frozen:layer/M1``
f141_m1_on_excepted_net   an M1 wire on an excepted net           own check ``masks``
f141_stale_outstanding    the set term on a stale count (RTL)     ``bench``
f141_clear_by_zero        a write of 0 clears the flag (RTL)      ``bench``
========================  ======================================  ===============================

(*) In Revision B, ``read_hold[3]``'s D meets its net through V4 and M5,
and the stage refuses to trim it off M2 to M4, so that revision plants P13
with a patch that lets the fault's layout change V4 and M5
(``tests/faults/p13_flag_after_port_reset_revb.patch``, run E4); the fault
is for ``equiv``.

(+) Caught by ``frozen:layer/M8`` and ``frozen:layer/M5`` of the held-layer
configuration, in both revisions (run R11).

The stage's own layer check and its open and short check each stopped the
stage on a planted fault (run E3), and its trim check refused two trims in
Revision B, one with added wire and one off M2 to M4 (run E4).

Targets
-------

Figures of 1.4.1 are from the whole sign-off runs S15 (base) and B9
(Revision B), with their own checks, and equal those of the release run
R11 on the release commit ``4885f15``; those of 1.4 from S13 and B8, and of 1.3
from S12 and B7. Times in ps.

=======================================  ===============  ==========================  ==========================
figure                                   specification    base, 1.3 / 1.4 / 1.4.1     Revision B, 1.3 / 1.4 / 1.4.1
=======================================  ===============  ==========================  ==========================
setup at SS, ``func``                    ≥ 0              +46.0 / +46.0 / +46.0       +63.6 / +63.6 / +63.6
setup at TT, ``func``                    ≥ 0              +208.9 / +206.8 / +205.5    +209.0 / +203.1 / +202.0
setup at FF, ``func``                    ≥ 0              +258.6 / +255.4 / +255.3    +257.7 / +252.3 / +252.0
hold at FF, both modes                   ≥ 0              +8.0 / +8.0 / +8.0          +7.8 / +7.8 / +7.8
hold at SS, both modes                   ≥ 0              +25.7 / +25.7 / +25.7       +26.1 / +26.1 / +26.1
hold left for the chip (own check)       6 everywhere     met / met / met             met / met / met
flag D, setup at SS                      ≥ 0              none / +238.7 / +238.6      none / +229.6 / +225.9
flag D, hold at FF                       ≥ 0              none / +30.2 / +30.3        none / +37.4 / +38.6
port skew at sign-off                    ≤ 48.5           35.6 / 35.6 / 35.6          31.7 / 31.7 / 31.7
``clk`` insertion (own check)            ≤ 350            348.3 / 348.3 / 348.3       337.5 / 337.5 / 337.5
static IR drop                           ≤ 3%             2.76% / 2.76% / 2.76%       2.77% / 2.77% / 2.77%
power at the workload, TT                                 139.3 / 139.3 / 139.3 mW    139.1 / 139.1 / 139.1 mW
cells added, removed, resized, moved     0 (goal)         none / 0 / 0                none / 0 / 0
nets routed again                        ≤ 30 (goal)      none / 23 / 24              none / 23 / 23
masks that change                        six              none / 12 / 6               none / 12 / 6
=======================================  ===============  ==========================  ==========================

The slot-macro lead, SLVT share, utilization, die, scan chains, hold cells
(950 and 726, 11 and 1 on the merge stages) and slew at SS are those of 1.3,
since no cell, place or tree changed; the own checks and ``slack`` and
``electrical`` passed in R11 as in 1.3. Throughput on the patched bench is
0.796 update and 0.796 record per cycle, the backlog run gives 0.734 record
per cycle with the list standing (bound 0.70), and the emit latency is 9
cycles. Coverage is 100% of lines and branches, and 29 of 30 mutants and 20
of 20 in control logic are caught (run W2 and the sign-off runs). The
change's wire moved TT and FF setup by at most 1.3 ps against 1.4, and the
flag's D by 3.7 ps in Revision B, all with margin.

For the chip
------------

Masks
   A chip team that holds the 1.3 masks remakes M2, M3, M4, V1, V2 and V3.
   One that made 1.4's twelve takes V4 to V6 and M5 to M7 of 1.3 again.

Spares
   727 of the 737 spare gates and flops stay free in each revision. Island
   i60 keeps only its ``XOR2`` and ``BUFx2``.

Register map, clock, scan, views
   As 1.4: ``STATUS`` bit 3 reads ``CREDIT_ERR``, and the tree, chains and
   timing arcs are 1.3's. The views are in ``handoff/tern_cfl_credit_err``
   and ``handoff/tern_cfl_revb_credit_err``.

Open
----

* The strap faults on an excepted net (M5 and M8) pass the main
  configuration's ``frozen``, because its ``except`` lifts every layer of
  the nets that it names; they stay as ``tool:`` rows in
  ``signoff/pending``, so neither ECO configuration can give SIGNOFF PASS
  with the release bars. The held-layer configuration, run with ``--only``
  and so PARTIAL by design, and the own check ``masks`` stand for the held
  layers on those 22 nets.
* Revision B's P13 fault is built with V4 and M5 free, since its layout
  cannot be made on M2 to M4; the fault shows ``equiv`` at work, not the
  stage.
* I21, from 1.3: insertion 348.3 ps in the base (limit 350) and port skew
  35.6 and 31.7 ps, from the gate copies' slice leaves. A metal-only ECO
  keeps the tree; the fix waits for the next re-layout.
* The bench's weaknesses left after run W2: credit errors in the random
  runs only with the emit stopped and drained; the drain bound of 32 edges
  is the bench's own; some ``STATUS`` reads near a reset or a return in
  doubt are judged by explicit checks alone; a lost reset of the flag fails
  one run.
* A neighbour that the router moves is checked by whole net against the
  start layout, and the spare reach on an ECO layout is reported (35.59 um
  in the base, to an ``OAI22``, and 35.05 um in Revision B, to an
  ``AOI22``; runs S15 and B9), not held to 25 um.
* A new net longer than 100 um, which an x1 spare could not drive within
  the slew limit, stops the stage with a call for a spare ``BUFx2``; the
  stage does not put the buffer in itself. No new net of either revision
  comes near (42.9 and 34.7 um), so the path is untried.
* From 1.3 and 1.4: the islands number 67 against the plan's 40, the setup
  repair is not turned off, and the estimates on typical-only macro views.

Release run
-----------

``make release THREADS=8`` ran on commit ``4885f15`` in a clean clone with
an empty ``build/`` (run R11, 70 minutes). It built both 1.3 layouts,
equal to release 1.3's sums ten files of ten, made both ECO layouts and
signed them off with the release bars:

.. code-block:: text

   SIGNOFF FAIL tern_cfl_credit_err (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   SIGNOFF FAIL tern_cfl_revb_credit_err (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   SIGNOFF PARTIAL tern_cfl_credit_err_held (not signed off): 2 passed; not run: ...
   SIGNOFF PARTIAL tern_cfl_revb_credit_err_held (not signed off): 2 passed; not run: ...

The failed items are the two strap faults of ``signoff/pending``'s
``tool:`` rows alone, in each revision; the held-layer runs caught both
straps in both revisions. Release 1.4.1 is therefore not signed off with
the release bars: SIGNOFF PASS waits for an ``except`` that can be held to
one layer. The sums of the layouts are in ``runs/release_1_4_1.sha256``:

.. code-block:: text

   b2666baad746ff44110c92a58a322d66e4825693712125fdc8e8b8e7e6cacdf0  build/tern_cfl_credit_err/8_eco.odb
   86c2e3ec7af0c177cfd2dd89586f92559e0b62a1b590dd2a2658422b711db2e5  build/tern_cfl_credit_err/8_eco.def
   b8af9fcf8badad835d206d12b97fe25015b0df50ad210d94bf309152a3b9ca3a  build/tern_cfl_credit_err/8_eco.gds
   089c942cfac3d5a63856c626d278b88ac2ac19d8f74b0f0a36c6ece41875665d  build/tern_cfl_revb_credit_err/8_eco.odb
   ae3886dde15f9b84443b6c5762091049809ad2a6453c78640e59f5e42ce95efc  build/tern_cfl_revb_credit_err/8_eco.gds

(with the netlists and parasitics, ten files in all). The layouts are
rebuilt by ``make release`` on this commit, or by ``make ECO=credit_err
BUILD_DIR=build/tern_cfl_credit_err eco-spares gds`` and the same with
``REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err``.
