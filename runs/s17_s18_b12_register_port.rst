S17, S18 and B12: sign-off after the register-port mend
=======================================================

The register port performed its last access again on every ``clk`` edge
from the start of the port reset until the low request had crossed (review
finding I30). The mend qualifies the access with the port reset and clears
the request synchronizer's first stage (commit ``17e8afc``), after the
bench's three new ``rst_reg_n`` cases had been seen to fail on the 1.5 RTL
(commit ``47cee67``). Both revisions were laid out again from the RTL at 8
threads and signed off.

Trials before the runs
----------------------

The first layout of the mended RTL stopped at global route with setup WNS
−1,523.9 ps. The port reset, which had driven only the handshake's flop
resets, now fed the access term, and synthesis had mapped its test-mode
select as an ``OA222`` with a consensus term. With ``test_mode`` = 0 that
cell still passed an arc from ``rst_reg_n``, so the timer saw paths from the
pin, on ``clk_reg``'s 0.5 ps relation to ``clk``, into every register of
``cfl_regs`` and into ``u_emit.credit_ok``:

.. code-block:: text

   Startpoint: rst_reg_n (input port clocked by clk_reg)
   Endpoint: u_emit.credit_ok$_DFF_P_
     160108.3 v _25880_/Y (OA222x2_ASAP7_75t_SL)
     ...
     160504.4 v u_emit.credit_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -269.7   slack (VIOLATED)

The sign-off command's crossing search on that layout failed in the same
way (``rst_reg_n reaches u_regs.g_counter[0].u_gate.u_cell.ENA, which is no
flip-flop``, and 212 more). Each domain's select became one kept
``AOI22x1`` (``cfl_reset_select``), which ``test_mode`` = 0 blocks. The next
layout then failed in ``shift`` only, by 1,491 ps: the request
synchronizer's bound of one ``clk`` period was set from every ``clk_reg``
start point, and so also took ``rst_reg_n``, which reaches the cleared first
stage and carries the shift budget of 2 ns. The bound now starts at the
request flop (commit ``dcbe87a``). A first try of a clear on both stages of
the synchronizer stopped the scan stitch (``1 flops left after the last
chain``), because the first stage then drove a gate and not the second
stage, so the clear acts on the first stage alone.

With these, a partial sign-off of the base layout at the final stage passed
``crossings``, ``structure``, ``constrained`` and ``exceptions``, and of the
ECO stage's layout ``slack``, ``clocks`` and ``electrical``. Both ECO change
lists were written again from the final layouts and are empty.

Verdicts
--------

S17 and B12 ran as ``make THREADS=8 signoff-all SIGNOFF_ARGS=--record`` on
commit ``71ffa44`` (S17 from 03:45 to 04:15 on 2026-12-22, B12 from 04:15
to 04:27). S18 ran as ``make THREADS=8 signoff`` on the tree of commit
``4016f0e``, which holds the record file of S17 and B12 (from 04:28 to
04:58), and its ``record`` check found 20 of 20 figures within 2% of it.

.. code-block:: text

   S17: SIGNOFF FAIL tern_cfl (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
     fail i4_eco_cut_net_unlisted: the command exited with 2 and did not print 'def_wires: FAIL'
   B12: SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: antenna, levels, record
   S18: SIGNOFF PASS tern_cfl: 31 passed; not applicable: frozen, antenna, levels

The I4 fault plants a hold target of 100 ps at ``u_issue.is_data[294]/SI``.
On the new base layout that pin had 15.6 ps at FF, and the ECO stage's three
rounds of ``BUFx4`` reached 67.2 ps, so the stage stopped on the missed aim
(``short of 101 ps``) before the DEF comparison that the fault is for. The
target is now 25 ps (commit ``c0d154c``): one ``BUFx2`` goes in
(15.6 to 29.8 ps) and ``def_wires: FAIL 1 nets outside the 1 allowed ones
changed``, by hand in a copy of the build. B12's planted faults ran after
that commit and caught I4 with the new target. Every other fault was caught
in all runs.

Own checks
----------

.. code-block:: text

   S17 and S18, base (the same lines in both)
   cells          PASS  7_eco.def        SLVT 1.84% of 28749 cells (limit 28%), mix LVT 33.1%, RVT 65.0%, SLVT 1.8%
   clock          PASS  7_eco.def        clk insertion max 300.8 ps (limit 320), slot macro lead 69.8 to 120.8 ps (limits 50 to 150), 8246 flops
   slices         PASS  7_eco.def        32 slices, 208 copies, each slice on one clock net
   floorplan      PASS  7_eco.def        utilization 43.42% of the core (44.0 +- 1.0); floorplan check: passed
   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 26015 logic cells, worst 24.30 um to a nand2 (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file
   hold_margin    PASS  tern_cfl         0 of 19736 endpoints under 6 ps of hold

.. code-block:: text

   B12, Revision B
   cells          PASS  7_eco.def        SLVT 0.67% of 29444 cells (limit 28%), mix LVT 32.4%, RVT 66.9%, SLVT 0.7%
   clock          PASS  7_eco.def        clk insertion max 305.9 ps (limit 320), slot macro lead 75.9 to 117.7 ps (limits 50 to 150), 8246 flops
   slices         PASS  7_eco.def        32 slices, 208 copies, each slice on one clock net
   floorplan      PASS  7_eco.def        utilization 47.42% of the core (48.0 +- 1.0); floorplan check: passed
   spares         PASS  7_eco.def        PASS 67 islands, 871 spare cells, 26637 logic cells, worst 23.79 um to a nor2 (limit 25 um)
   chains         PASS  7_eco.v          8 chains of 1041 to 1043 elements in the order of the chain file and build/tern_cfl/7_eco.v
   hold_margin    PASS  tern_cfl_revb    0 of 19736 endpoints under 6 ps of hold

``scan_shift``, ``reset_netlist``, ``reset_rtl`` and ``views`` passed as
well in every run.

Worst paths
-----------

The worst setup path at SS is still a 32-bit counter increment in
``cfl_regs``, ``UPD_ACCEPTED`` in the base (S18, ``timing/func/SS/setup.rpt``,
+40.2 ps from ``g_counter[0].value[0]`` to ``value[31]``, the data at
1.1653 ns against the capture clock at 1.2142 ns) and ``INDEX_ERRORS`` in
Revision B (B12, below). The counter registers now take their synchronous
reset from the one net of the kept select, and the base lost 35 ps on this
path against 1.5:

.. code-block:: text

   Startpoint: u_regs.g_counter[4].value[0]$_SDFF_PP0_
   Endpoint: u_regs.g_counter[4].value[31]$_SDFF_PP0_
     0.2399 ^ u_regs.g_counter[4].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
     0.2920 ^ u_regs.g_counter[4].value[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     1.1321 ^ u_regs.g_counter[4].value[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                        0.0723   slack (MET)

The worst hold at FF is a scan link within the emit window in both
layouts: in the base 8.0 ps from ``u_emit.g_entry[0].data[479]`` (slice 14)
to ``data[496]`` (slice 15) (S18), and in Revision B 7.3 ps in ``shift`` and
7.8 ps in ``func``, behind the gate copies of emit slice 4 (B12):

.. code-block:: text

   Startpoint: u_emit.g_entry[0].data[134]$_DFF_P_
   Endpoint: u_emit.g_entry[1].data[134]$_DFF_P_ (SI)
     0.1178 ^ clkbuf_slice_emit_4/Y (BUFx12f_ASAP7_75t_L)
     0.1325 ^ u_emit.g_entry[0].u_gate.u_cell_s4_0/GCLK (ICGx1_ASAP7_75t_L)
     0.1501 ^ u_emit.g_entry[0].data[134]$_DFF_P_/CLK
     0.1792 v u_emit.g_entry[1].data[134]$_DFF_P_/SI

Port skew, the worst item of sign-off's ``clocks`` check over both modes
and the three corners:

.. code-block:: text

   S17  port_skew/func/SS/clk  0.012234 ns (at most 0.048485), u_input.g_entry[0].data[22]$_DFF_P_/CLK at 0.2554, mean 0.2677
   S17  port_skew/shift/SS/clk 0.012234 ns, the same register
   B12  port_skew/func/SS/clk  0.012331 ns (at most 0.048485), u_input.g_entry[0].data[126]$_DFF_P_/CLK at 0.2551, mean 0.2674
   B12  port_skew/shift/SS/clk 0.012331 ns, the same register
   B12  port_skew/func/FF/clk  0.006019 ns, u_emit.rec_data[229]$_SDFF_PP0_/CLK at 0.1597, mean 0.1657

Figures
-------

.. list-table:: Main figures (sign-off report), ps unless stated
   :header-rows: 1

   * - figure
     - S17, base (1.5: S16)
     - B12, Revision B (1.5: B11)
   * - setup at SS, TT, FF (``func``)
     - +40.2, +172.3, +222.0 (+75.6, +210.3, +262.0)
     - +72.3, +192.9, +240.9 (+58.0, +194.1, +248.2)
   * - hold at FF, worst of both modes; at SS
     - +8.0; +25.8 (+7.7; +24.4)
     - +7.3; +24.2 (+8.1; +26.4)
   * - shift setup at SS
     - +775.4 (+839.2)
     - +765.0 (+817.3)
   * - port skew, worst item
     - 12.2 (13.1)
     - 12.3 (13.6)
   * - clock slew at TT
     - 29.2 (35.5)
     - 31.7 (50.7)
   * - ``clk`` insertion at SS, latest sink; mean at the registers
     - 300.8; 267.7 (315.5; 274.8)
     - 305.9; 267.4 (297.3; 260.3)
   * - placed cells; SLVT share
     - 28,749; 1.84% (29,514; 1.39%)
     - 29,444; 0.67% (29,829; 1.22%)
   * - utilization
     - 43.42% (43.52%)
     - 47.42% (47.44%)
   * - IR drop, worst rail
     - 2.77% (2.76%)
     - 2.75% (2.77%)
   * - power at TT, mW
     - 138.8 (139.1)
     - 138.7 (138.7)
   * - hold cells (``make hold-buffers``)
     - 756: a 24, b 104, s 15, c 29, d 584, m 0, e 0 (875)
     - 751: a 12, b 135, s 12, c 28, d 527, m 0, e 37 (753)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - the same

The hold cells were counted by ``make hold-buffers`` on each layout, and
``scripts/capture_paths.tcl`` at FF on the same layouts put the skid
buffer's capture registers +0.20 ps (base) and +0.81 ps (Revision B) from
the mean of all registers, inside −1.3 to +1.7 ps and −2.5 to +2.0 ps
(1,045 input paths and 1,570 launched paths each). The surviving mutant is
the one of 1.5 (``rtl/cfl_dirty_list.sv:105``, ``'!list_empty & !one'``
stuck at 1). ``runs/signoff.csv`` was written by S17 and B12
(``--record``). The layout pictures are ``doc/layout.png`` (base) and
``runs/b12_revb.png``.

Weaknesses of the bench's new cases, found while writing them and not
mended here:

* In the clearing case, offsets of 7 and 8 ``clk`` edges could not expose
  the 1.5 RTL, because the bench's host changes ``reg_addr`` about 7 ns
  after ``reg_req`` falls, so a repeated access was no longer a ``STATUS``
  clear. Offsets 3 to 6 did fail on it; 7 and 8 check the mended RTL only.
* The register server's model of ``CREDIT_ERR`` takes the access edge of an
  aligned access as its sampling edge + 7, which is one ``clk_reg`` cycle
  early for a request sampled at ``F`` after ``rst_reg_n``. No run makes an
  aligned ``STATUS`` access there.
* A cut-off write of any register marks the bench's ``CONTROL`` and
  ``CREDIT_LIMIT`` shadows unsure, and a cut-off ``STATUS`` write with bit 2
  set would break its ``RESET_SEEN`` check. No run makes one.

After the runs, both revisions were built again with ``make THREADS=8 gds
views`` from a clean clone of commit ``b570ea7`` with an empty ``build/``:
the ECO stage's DEF, SPEF, netlist, GDS and database of each revision were
equal, byte for byte, to those that S18 and B12 signed off, and so were the
seven hand-off views of each revision to the committed ones.

Not run: a release run of this state.
