Tern-CFL release 1.0
====================

Release 1.0 delivers both revisions of the Tern-CFL hard block: the base
outline and Revision B, whose north edge is 90 rows lower to give the
neighbour above a full-width strip. Both come from one frozen RTL (commit
``95b25e0``) and one scan netlist, and are signed off with the same limits
but for the outline. The release commit is ``fdb3cc2``, and its release run
is described under `Release run`_. Release 1.1 has notes of its own and
replaces these layouts. Release 1.0 is rebuilt from a clean clone checked
out at ``fdb3cc2``, with an empty ``build/``, by ``make release``, which
gives the sums below.

Deliverables
------------

Each revision is delivered as the layout after the ECO stage (``7_eco``),
with these files.

==========================  ==========================================  ==============================
file                        contents                                    where
==========================  ==========================================  ==============================
``tern_cfl.lef``            abstract: pins, every used layer blocked    ``handoff/NAME`` (committed)
``tern_cfl_slow.lib``,      timing models at SS, TT and FF              ``handoff/NAME`` (committed)
``tern_cfl_typical.lib``,
``tern_cfl_fast.lib``
``tern_cfl_func.sdc``,      constraints of each mode as resolved        ``handoff/NAME`` (committed)
``tern_cfl_shift.sdc``
``7_eco.odb``               routed database                             ``build/NAME`` (built)
``7_eco.def``               routed and filled layout                    ``build/NAME`` (built)
``7_eco.gds``               GDS with the cells' layouts                 ``build/NAME`` (built)
``7_eco.v``                 final netlist                               ``build/NAME`` (built)
``7_eco.spef``              parasitics of the final layout              ``build/NAME`` (built)
``runs/``                   run records and ``signoff.csv``             committed
==========================  ==========================================  ==============================

``NAME`` is ``tern_cfl`` for the base revision and ``tern_cfl_revb`` for
Revision B. ``make views`` also puts copies of the built files, with the
committed ones, into ``build/NAME/views``. The committed views are generated
by ``make views`` and copied by ``make handoff``, and sign-off's ``rebuilt``
check holds them equal to the views that a build makes.

Rebuilding
----------

From a clean checkout with an empty ``build/``, ``make release`` builds both
revisions from the RTL to the ECO layout, their views and GDS, runs the
whole sign-off of each with the release bars and the project's own checks,
and writes the sums of the built deliverables to ``build/release.sha256``.
``make signoff-all`` does the same without the release bars and the sums.
The flow runs at a pinned thread count (8, ``THREADS``), at which it gives
the same files every time.

Sums of the built deliverables from the release run:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - ``tern_cfl/7_eco.odb``
     - ``1e199f41c01efc2b``
   * - ``tern_cfl/7_eco.def``
     - ``e3c764112b1fe786``
   * - ``tern_cfl/7_eco.gds``
     - ``5232ee9f22476e05``
   * - ``tern_cfl/7_eco.v``
     - ``5ee14067d57b99da``
   * - ``tern_cfl/7_eco.spef``
     - ``6b7efeb9042d2088``
   * - ``tern_cfl_revb/7_eco.odb``
     - ``08e227271ed56a90``
   * - ``tern_cfl_revb/7_eco.def``
     - ``3e4f244ecc6b25ec``
   * - ``tern_cfl_revb/7_eco.gds``
     - ``42ca4f1ce6416327``
   * - ``tern_cfl_revb/7_eco.v``
     - ``cad370fff7bf88de``
   * - ``tern_cfl_revb/7_eco.spef``
     - ``0e07c8bd583ffb0f``

A second build from another clean clone, of commit ``b1dbdf4``, which
differs from the release commit only in how the sign-off command and the
planted faults are started,
at the same 8 threads, gave the same ten sums, and its committed views
(LEF, Liberty and SDC of both revisions) were byte for byte those in
``handoff/``. No time stamp is written into any of these files: the GDS is
written without one and the SPEF's date line is left empty.

Targets
-------

Figures are from the whole sign-off runs S9 (base) and B4 (Revision B) on
commit ``266588d``, whose layouts the release commit builds again, and from
the project's own checks on them.

=========================================  ============================  ===========================  ===========================
target                                     limit                         base (S9)                    Revision B (B4)
=========================================  ============================  ===========================  ===========================
setup, ``func``, SS / TT / FF              0 ps, 969.7 ps period         +57.4 / +207.7 / +260.1 ps   +46.4 / +197.2 / +252.0 ps
hold, both modes, FF / SS                  0 ps                          +8.9 / +26.5 ps              +6.6 / +24.9 ps
setup, ``shift``, SS                       0 ps, 10 ns period            +816 ps                      +816 ps
port skew                                  30 ps                         8.1 ps                       6.1 ps
``clk`` insertion delay (own check)        350 ps                        294.1 ps                     292.8 ps
slot-macro clock lead (own check)          50 to 150 ps                  69.6 to 119.9 ps             70.6 to 116.7 ps
clock slew                                 60 ps                         32.3 ps                      30.6 ps
SLVT share (own check)                     28%                           1.40%                        1.03%
die area (goal)                            66,450 / 60,947 um²           66,443 um²                   60,927 um²
utilization (own check)                    44% / 48%                     44.01%                       48.10%
static IR drop, worst rail                 3%                            2.77% (19.4 mV)              2.77% (19.4 mV)
power at the workload (TT)                 none                          139.3 mW                     139.3 mW
throughput                                 0.75 update per cycle         0.796                        0.796
emit latency                               10 cycles                     9                            9
coverage, lines and branches               90%                           100% / 100%                  100% / 100%
mutants, all and control                   85% / 70%                     96.7% / 100%                 96.7% / 100%
DRC and LVS                                no new class of marker        0 / pass                     0 / pass
=========================================  ============================  ===========================  ===========================

For the chip
------------

The integration notes give the outline, pins, constraints, power feed and
scan. These figures are what the chip's top level needs most.

Clock
   ``clk`` reaches the registers 263.8 to 265.7 ps after its pin on average
   at SS (198.8 to 200.2 ps at TT, 162.5 to 163.6 ps at FF; the first
   figure of each pair is Revision B's) and every sink within 294.1 ps at
   SS. The tree's skew is bounded to 10 ps. ``clk_reg`` reaches its
   registers 212.0 to 217.2 ps after its pin at SS. The chip's tree should
   give the neighbours that exchange single-cycle paths with the block a
   matching arrival.

Ports
   The input and output delays of the specification (390 ps on ``upd_*``,
   440 ps on ``rec_*``, 485 ps on ``crd_*``, 2.0 ns on ``reg_*``) count from
   the mean clock arrival at the registers. The timing models hold the
   block's side of each port at each corner and leave the input drivers to
   the chip.

Hold margin
   Every endpoint of both revisions has at least 6 ps of hold slack at SS
   and FF in both modes (worst +8.9 ps in the base, +6.6 ps in Revision B).
   The 6 ps is the hand-off's allowance for hold lost in the chip's flat
   timing of the block. No run of the project has measured that loss, so
   the chip should time the block flat with its SPEF.

Power
   The grid is fed at the chip's bump sites over the block, every 50 um in
   both directions on M9, as the integration notes give. The static drop
   within the block is 2.77% on VSS in both revisions, with each slot macro
   at 9 mW and each next-pointer macro at 3 mW. The chip's grid and package
   drop add to it.

Scan
   Eight chains from ``scan_in[i]`` to ``scan_out[i]``, of 1,031 to 1,034
   elements. Chain 4 holds the 86 ``clk_reg`` flops first and a lockup latch
   (``DLLx1``) before its ``clk`` flops. Shift mode holds ``scan_en`` and
   ``test_mode`` at 1 and runs both clocks at 10 ns, and ``test_mode`` takes
   each reset pin straight to its domain. The scan flops invert, and each
   chain's length and parity are in ``reports/place.scan_chains.tsv`` of the
   base build, which Revision B shares.

Estimated or open
-----------------

* The SRAM macros have typical-only timing views and no power model, so
  every timing, power and IR figure that touches them is an estimate, with
  10% early and late derates on the macros and the specification's macro
  power.
* The sign-off command's DRC deck ran on 138 of the base die's 690 windows
  and 125 of Revision B's 621. The router's own check covered the whole
  die.
* ``INDEX_ERRORS`` cannot be reached at 1,024 slots, since every index is a
  slot, so no test reaches it.
* Mutant 18 (``rtl/cfl_dirty_list.sv`` line 105, a redundant term in
  ``more``) survives every test. The RTL is frozen.
* The Murphi models leave out several pending emit reads, resets, enables,
  limit changes and masked merge data, as the specification lists.
* R4 has no planted fault: every run passes with the read-ahead taken out,
  because no run bounds the record rate while slots stand in the list. The
  R8 fault is caught by 0.08 points of utilization.
* About 7,400 hold buffers in the base and 8,000 in Revision B, most on scan
  links across clock-gate branches (run H2). Ordering the chains by clock
  gate would recover most of them and is left for a later release.
* The ECO stage's ``setup`` item only resizes a driver, and its ``size``,
  ``buffer`` and multi-round hold items were tried but not signed off.

Release run
-----------

Run R3 was ``make release`` on commit ``fdb3cc2`` in a clean clone with an
empty ``build/``, beside a link to the locked limits so that ``lock``
compared them. It took 52 minutes and ended with exit status 0:

* base revision: ``SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen,
  antenna, levels``, with ``rebuilt`` (6 views), ``faults`` (14 of 14),
  ``goals`` and ``record`` (18 figures within 2%) among the passed checks;
* Revision B: ``SIGNOFF PASS tern_cfl_revb: 32 passed; not applicable:
  antenna, levels``, with ``frozen`` as well;
* every one of the project's own checks passed on both layouts.

Two earlier release runs, R1 and R2, failed only Revision B's planted
faults R8 and R9, which had rebuilt Revision B instead of the base in the
environment of Revision B's sign-off. ``runs/r1_release.rst`` records them
and the fix.
