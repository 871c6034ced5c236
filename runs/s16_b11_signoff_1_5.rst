S16, B10 and B11: sign-off of the 1.5 layouts
=============================================

Each run is ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` (with
``REVISION=revb BUILD_DIR=build/tern_cfl_revb`` for Revision B), on layouts
built by the flow at 8 threads: the 1.5 RTL, the slice branches of run C5
(x10 in the base, x8 in Revision B), and the ECO stage with both change
lists empty. The layouts were built again on a new machine for S16 and B11,
and their final DEF, SPEF and database matched the sums that the change
lists name, byte for byte, so B10 and B11 signed off the same Revision B
layout.

B10 ran in an earlier session, after Revision B's change list of commit
``ae7e11a`` and before commit ``d3a2406``; its log was lost with that
machine, and its figures stand in the release notes only where B11 gives
the same. S16 and B11 ran one after the other as ``make signoff-all
SIGNOFF_ARGS=--record`` on commit ``eb26c92`` (S16 from 18:46 to 19:50 on
2026-12-21, B11 from 19:50 to 20:22). A first try of the same command
with ``--release --record`` stopped at once in both revisions: the sign-off
command takes no record in a release run.

Verdicts
--------

.. code-block:: text

   B10: SIGNOFF FAIL tern_cfl_revb (not signed off): 30 passed; failed: faults
     fail i4_eco_cut_net_unlisted: the command exited with 0 and did not print 'def_wires: FAIL'
   S16: SIGNOFF FAIL tern_cfl (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
     error c5_merge_copy_moved: the command fails without the fault: make: *** [Makefile:346: check-slices] Error 1
     fail p12_hold_repair_at_zero: the command exited with 0 and did not print 'hold margin check failed'
   B11: SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: antenna, levels, record

Every other check passed in each run, and every planted fault but those
named was caught (18 of 20 in S16). The three misses were of the faults'
set-up, not of the layouts:

* I4 (B10): its hold item asked for 30 ps at a pin that has more than that
  on the 1.5 layout, so the ECO stage changed nothing. It now asks for
  100 ps (commit ``d3a2406``); S16 caught it (``def_wires: FAIL``).
* C5 (S16): the copy without the fault had no clock tree stage DEF, since
  the sign-off command copies built files of over 1 MB only where a fault
  names them. Its needs now name ``build/tern_cfl/4_cts.def`` (commit
  ``28d7c78``). By hand, in a copy of the 1.5 build with the patch and
  ``make cts THREADS=2``, the check printed ``pipeline slice 3: copies on
  2 nets``; without the patch it passes.
* P12 (S16): with the hold repair aimed at 0 ps the repair still padded
  the endpoints that met hold narrowly, and the fault's layout kept 7.6 ps
  at FF, so the 6 ps check passed (0 of 19,735 endpoints under 6 ps). The
  patch now aims just under 0 ps (−0.01 ps), which leaves that padding
  out. By hand, in a copy of the 1.5 build with the new patch, the fault's
  command (``make final THREADS=2``, then ``make eco-changes`` and ``make
  check-hold-margin`` on its sign-off timing) printed ``hold margin check
  failed: summary: 157 of 19735 endpoints under 6 ps of hold``; the flow's
  own timing of that layout read −1.3 ps of hold at FF.

Own checks
----------

.. code-block:: text

   S16, base
   cells          PASS  7_eco.def        SLVT 1.39% of 29514 cells (limit 28%), mix LVT 32.4%, RVT 66.2%, SLVT 1.4%
   clock          PASS  7_eco.def        clk insertion max 315.5 ps (limit 320), slot macro lead 77.1 to 128.3 ps (limits 50 to 150), 8246 flops
   slices         PASS  7_eco.def        32 slices, 208 copies, each slice on one clock net
   floorplan      PASS  7_eco.def        utilization 43.52% of the core (44.0 +- 1.0); floorplan check: passed
   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 26608 logic cells, worst 24.33 um to a nor2 (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file
   hold_margin    PASS  tern_cfl         0 of 19735 endpoints under 6 ps of hold

.. code-block:: text

   B11, Revision B
   cells          PASS  7_eco.def        SLVT 1.22% of 29829 cells (limit 28%), mix LVT 31.9%, RVT 66.9%, SLVT 1.2%
   clock          PASS  7_eco.def        clk insertion max 297.3 ps (limit 320), slot macro lead 67.7 to 111.7 ps (limits 50 to 150), 8246 flops
   slices         PASS  7_eco.def        32 slices, 208 copies, each slice on one clock net
   floorplan      PASS  7_eco.def        utilization 47.44% of the core (48.0 +- 1.0); floorplan check: passed
   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 27124 logic cells, worst 23.95 um to a nor2 (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file and build/tern_cfl/7_eco.v
   hold_margin    PASS  tern_cfl_revb    0 of 19735 endpoints under 6 ps of hold

``scan_shift``, ``reset_netlist``, ``reset_rtl`` and ``views`` passed as
well in both runs.

Worst paths
-----------

The worst setup path at SS is, as in every release, the increment of a
32-bit counter in ``cfl_regs`` (S16, ``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_regs.g_counter[4].value[1]$_DFF_P_
   Endpoint: u_regs.g_counter[4].value[31]$_DFF_P_
     0.2202 ^ clkbuf_leaf_14_clk_core/Y (BUFx12f_ASAP7_75t_L)
     0.2556 ^ u_regs.g_counter[4].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
     0.2904 ^ u_regs.g_counter[4].value[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ... 22 stages of OR2 and OR3 ...
     1.1309 ^ u_regs.g_counter[4].value[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.0756   slack (MET)

The worst hold at FF, 7.7 ps, is a scan link within the emit window, both
registers behind the gate copies of emit slice 12 (S16,
``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_emit.g_entry[3].data[393]$_DFF_P_
   Endpoint: u_emit.g_entry[2].data[393]$_DFF_P_ (SI)
     0.1203 ^ clkbuf_slice_emit_12/Y (BUFx12f_ASAP7_75t_L)
     0.1354 ^ u_emit.g_entry[3].u_gate.u_cell_s12_0/GCLK (ICGx1_ASAP7_75t_L)
     0.1526 ^ u_emit.g_entry[3].data[393]$_DFF_P_/CLK
     0.1823 v u_emit.g_entry[2].data[393]$_DFF_P_/SI

Port skew, the worst item of sign-off's ``clocks`` check over both modes
and the three corners:

.. code-block:: text

   S16  port_skew/shift/SS/clk  0.013051 ns, u_regs.limit[3]$_DFF_P_/CLK at 0.2618, mean 0.2748; 0 of 3033 port registers over
   S16  port_skew/func/SS/clk   0.012452 ns (at most 0.048485), u_input.g_entry[0].data[114]$_DFF_P_/CLK at 0.2624, mean 0.2748
   B11  port_skew/func/SS/clk   0.013633 ns, u_emit.rec_data[451]$_DFF_P_/CLK at 0.2739, mean 0.2603; 0 of 1586 port registers over
   B11  port_skew/shift/SS/clk  0.013633 ns, the same register
   B11  port_skew/func/FF/clk   0.012816 ns, u_merge.mg_mask[0]$_DFF_P_/CLK at 0.1487, mean 0.1615

Figures
-------

.. list-table:: Main figures (sign-off report), ps unless stated
   :header-rows: 1

   * - figure
     - S16, base
     - B11, Revision B
   * - setup at SS, TT, FF (``func``)
     - +75.6, +210.3, +262.0
     - +58.0, +194.1, +248.2
   * - hold at FF, both modes; hold at SS, ``func`` and ``shift``
     - +7.7; +25.8 and +24.4
     - +8.1; +26.4 and +26.4
   * - scan shift setup at SS
     - +839.2
     - +817.3
   * - port skew (``clk``), worst of both modes and three corners
     - 13.1, ``shift``/SS at ``u_regs.limit[3]``
     - 13.6, ``func`` and ``shift``/SS at ``u_emit.rec_data[451]``
   * - mean ``clk`` arrival at SS
     - 274.8
     - 260.3
   * - clock slew at TT
     - 35.5
     - 50.7
   * - placed cells (own check), cell area (um2)
     - 29,514, 5,306
     - 29,829, 5,295
   * - power at the workload, TT (mW)
     - 139.1
     - 138.7
   * - static IR drop
     - 2.76% (19.3 mV, VSS)
     - 2.77% (19.4 mV, VSS)
   * - hold cells (``make hold-buffers``)
     - 875: a 18, b 118, s 14, c 22, d 703, m 0, e 0
     - 753: a 9, b 140, s 10, c 28, d 552, m 0, e 14

The hold cells were counted by ``make hold-buffers`` on each layout after
the runs, and ``scripts/capture_paths.tcl`` at FF on the same layouts put
the skid buffer's capture registers +0.81 ps (base) and −0.41 ps
(Revision B) from the mean of all registers, inside −1.3 to +1.7 ps and
−2.5 to +2.0 ps (1,045 input paths and 1,570 launched paths each). ``runs/signoff.csv`` was written by S16 and B11 (``--record``);
B10's rows stood in it until B11, and the rows of the removed
``credit_err`` configurations were dropped from it. The layout pictures are ``doc/layout.png`` (base)
and ``runs/b11_revb_1_5.png``.
