Tern-CFL release 1.2
====================

Release 1.2 delivers both revisions of the Tern-CFL hard block with one
functional change: the read-only field ``LIST_DEPTH`` in ``STATUS`` bits
26:16, the number of records owed. It is built as an ECO on each revision's
signed-off 1.1 layout, so the 1.1 RTL, constraints, flow scripts and block
settings are unchanged and ``make`` still builds the 1.1 layouts with the
sums of the 1.1 release notes. The change is ``eco/list_depth.patch``, and
the layouts of this release are the ECO stage's output, ``8_eco``, in
``build/tern_cfl_list_depth`` and ``build/tern_cfl_revb_list_depth``. The
release commit is ``4f2204f``, and its release run is described under
`Release run`_. Releases 1.0 and 1.1 have
notes of their own.

Changes from release 1.1
------------------------

Register map
   ``STATUS`` bits 26:16 read ``LIST_DEPTH``: it rises at each WR-stage
   write that finds its slot clean and falls at each edge with
   ``rec_valid`` high, a ``clk`` reset clears it, and it is at most 1,029.
   The Tern-CFL interface, Registers, gives the whole rule. In release 1.1
   these bits read 0. Nothing else at the ports or registers changes.

Logic
   An 11-bit counter of ungated scan flops, ``u_regs.depth``, and a new read
   select for bits 26:16 of the read data hold: 138 cells added (11 flops,
   62 counter gates, 64 select gates and a scan enable buffer) and 31 gates
   of the old select removed, in both revisions. No start cell moved or
   changed size.

Scan
   The eleven new flops lie in chain 7, in front of
   ``u_merge.select_write``, which now has 1,042 flops. The other chains
   are unchanged. The tester reads ``reports/eco_logic.scan_chains.tsv`` of
   the base ECO build, and both revisions have the same chains.

Testbench
   A twelfth run, ``test=backlog``, bounds the record rate under full
   credit with the list standing (review finding I9, run W1), and R4's
   fault is planted. The patch adds ``LIST_DEPTH`` checks to the existing
   runs and to the reference model.

Flow and checks
   The ECO stage ``flow/lib/eco_logic.tcl`` with its settings in
   ``flow/tern_cfl/list_depth.tcl``, the cone script
   ``scripts/eco_cones.py``, two sign-off configurations with a
   ``[frozen]`` table and goals of their own, and two own checks of the
   ECO layouts: the chain order (``scripts/scan_order.py``) and 6 ps of hold
   at every endpoint. ``make signoff-all`` and ``make release`` take in the
   ECO layouts.

Deliverables
------------

For each revision (``NAME`` is ``tern_cfl_list_depth`` or
``tern_cfl_revb_list_depth``) the committed LEF abstract, timing models at
SS, TT and FF and resolved constraints of both modes are in
``handoff/NAME``, and the built ``8_eco`` database, DEF, GDS, netlist and
SPEF in ``build/NAME``. ``make release`` in a clean checkout with an empty
``build/`` builds both 1.1 layouts, then both ECO layouts, signs all four
off with the release bars, and writes the sums of the built files to
``build/release.sha256``.

Targets
-------

Figures are from the whole sign-off runs S11 (base) and B6 (Revision B) on
commit ``42b2d5e``, whose layouts the release run R6 rebuilt byte for byte,
with the own checks of the same runs and ``make hold-buffers``. The 1.1 figures are from
runs S10 and B5.

=========================================  ==================  ==================  ==================
figure                                     specification       base, 1.1 / 1.2     Revision B, 1.1 / 1.2
=========================================  ==================  ==================  ==================
setup at SS, ``func``                      ≥ 0 ps              +55.1 / +54.4       +59.3 / +58.9
hold at FF, both modes                     ≥ 0 ps              +8.0 / +7.8         +7.0 / +7.0
hold at SS, both modes                     ≥ 0 ps              +24.5 / +17.6       +27.6 / +27.7
hold left for the chip                     6 ps everywhere     met / met           met / met
port skew at sign-off                      ≤ 48.5 ps           7.3 / 22.4          6.0 / 12.8
``clk`` insertion (own check)              ≤ 350 ps            298.5 / 313.2       300.6 / 305.8
slot-macro lead (own check)                50 to 150 ps        71.7–122.2 /        76.7–119.5 /
                                                               71.6–122.3          76.5–119.6
SLVT share (own check)                     ≤ 28%               1.44% / 1.45%       1.80% / 1.80%
utilization (own check)                    44%, 48%            43.44% / 43.46%     47.47% / 47.49%
static IR drop                             ≤ 3%                2.75% / 2.75%       2.76% / 2.76%
hold cells, flow and ECO                   ≤ 2,500             2,307 / 2,307       2,389 / 2,389
placed cells                               about 48,000        29,705 / 29,812     30,534 / 30,641
standard-cell area, um2                                        5,254 / 5,267       5,310 / 5,322
power at the workload, TT                                      137.9 / 138.0 mW    138.2 / 138.3 mW
die area (goal)                            66,450 / 60,947     66,443 / 66,443     60,927 / 60,927
=========================================  ==================  ==================  ==================

The ECO's own goals, from sign-off's ``frozen`` check:

===================  =======  ========  ===========
figure               goal     base      Revision B
===================  =======  ========  ===========
``cells_added``      ≤ 200    138       138
``cells_moved``      0        0         0
``nets_rerouted``    ≤ 332    293       306
``cells_removed``             31        31
``cells_resized``             0         0
===================  =======  ========  ===========

Throughput is 0.796 update and 0.796 record per cycle, the backlog run gives
0.734 record per cycle with the list standing (bound 0.70), and the emit
latency is 9 cycles, on the patched copy. Coverage is 100% of lines and
branches, and 29 of 30 mutants and 20 of 20 in control logic are caught.
No endpoint of either ECO layout needed a repair in the ECO stage.

For the chip
------------

Register port
   ``STATUS`` bits 26:16 are ``LIST_DEPTH``. Software that masked them as 0
   must take them as the backlog now. One ``STATUS`` read gives the backlog
   at one edge while traffic runs, which the three counters read one by one
   cannot.

Clock
   ``clk`` reaches its 8,178 flops at most 313.2 ps after its pin in the base
   and 305.8 ps in Revision B, at SS (own clock check). The new flops join
   four leaves of the tree in each revision, three a leaf at most. The 1.1
   flops of those leaves arrive up to 15.5 ps later than in 1.1 in the base
   (``u_input.captured`` and the rest of the leaf of
   ``u_input.write_slot``, which lies farthest from the counter) and up to
   7.9 ps later in Revision B, which moved the port skew at ``upd_ready``
   (see the table). Every endpoint still has at least 6 ps of hold, the
   hand-off's allowance for hold lost in the chip's flat timing, which no
   run has measured.

Scan
   Chain 7 has 1,042 flops. The chain file of the ECO build gives each
   chain's length and order, and the own scan shift simulation passes on
   both ECO layouts.

Outlines, pins, ports, power and the macro places are those of release 1.1.

Estimated or open
-----------------

* Review findings I12, I13 and I14 need the flow changed and wait for the
  next re-layout, and I15 waits for the next change of its script.
* P5 and P7 have no planted fault (the design review says why), and P6's
  fault is planted in the base alone.
* Holding untouched nets as special wires during the ECO's routing was not
  tried. The router moved 47 neighbours in the base and 60 in Revision B
  beyond the 246 nets that the stage changed.
* The new flops on existing clock leaves raised the largest insertion delay
  by 14.7 ps in the base and 5.2 ps in Revision B, and made some 1.1 flops
  up to 15.5 ps later. A leaf of the new flops' own, driven from the tree
  net above the nearest leaf, would leave the 1.1 flops where they were,
  and was not tried. The clock slew at ``u_regs.depth[6]`` in the base is
  55.8 ps at TT against a limit of 60.
* The backlog run reads about 0.03 record per cycle under the cycle model,
  and the cause was not traced. With R4's fault and the ``LIST_DEPTH``
  checks together, Verilator skipped one falling clock edge in three of 30
  random seeds (run W1).
* The estimates, the sampled DRC windows, ``INDEX_ERRORS``, mutant 18, the
  Murphi models' omissions and the ECO stage's untried items stand as in
  release 1.1.

Release run
-----------

Run R6 was ``make release`` on commit ``4f2204f`` in a clean clone with an
empty ``build/``. It took 90 minutes and ended with exit status 0, with
SIGNOFF PASS and the release bars for all four layouts (31 or 32 checks
passed each, ``faults`` 14 of 14 in the 1.1 base and 2 of 2 in each ECO
layout) and every own check passed. The 1.1 layouts came out with the sums
of the 1.1 release notes, and the ECO layouts with those of runs S11 and B6.
``runs/r6_release_1_2.rst`` records the run and the stopped run R5 before
it.

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - ``tern_cfl_list_depth/8_eco.odb``
     - ``64dd239b91a420c3``
   * - ``tern_cfl_list_depth/8_eco.def``
     - ``0540a0c15572f520``
   * - ``tern_cfl_list_depth/8_eco.gds``
     - ``e43aae881f6f4f24``
   * - ``tern_cfl_list_depth/8_eco.v``
     - ``308145fb5d1a5efa``
   * - ``tern_cfl_list_depth/8_eco.spef``
     - ``74255e6d23c30c16``
   * - ``tern_cfl_revb_list_depth/8_eco.odb``
     - ``4a2ed432ad00f03b``
   * - ``tern_cfl_revb_list_depth/8_eco.def``
     - ``169c9cc9f58258ae``
   * - ``tern_cfl_revb_list_depth/8_eco.gds``
     - ``082ed02cd3fbd31e``
   * - ``tern_cfl_revb_list_depth/8_eco.v``
     - ``767488539c83aa1a``
   * - ``tern_cfl_revb_list_depth/8_eco.spef``
     - ``76db249d01f9764d``
