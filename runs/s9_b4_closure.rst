S9 and B4: both outlines at their locked outlines
=================================================

S9 and B4 are the whole sign-off runs of the base revision and Revision B
after the closure work: Revision B's 90-row strip (its die now a goal of the
limits), the next-pointer macros placed by their pin access (run F3), the
clock tree's skew bound (run K1), the final extraction as sign-off does it
(run X1) and the ECO stage, whose output both runs judged (run E2). They ran
one after the other in ``make signoff-all SIGNOFF_ARGS=--record`` on commit
``266588d``, with the hand-off views committed in ``handoff/`` and the
``rebuilt`` check comparing them. The base configuration planted the eleven
faults of the plan reviews at the time. Both runs wrote ``signoff.csv``.

::

   S9  PASS  rebuilt      6 of 6 items passed, 5 s
       PASS  goals        3 of 3 items passed, 0 s
       PASS  faults       11 of 11 items passed, 361 s
       SIGNOFF PASS tern_cfl: 30 passed; not applicable: frozen, antenna, levels, record
   B4  PASS  frozen       2 of 2 items passed, 62 s
       PASS  goals        3 of 3 items passed, 0 s
       SIGNOFF PASS tern_cfl_revb: 30 passed; not applicable: antenna, levels, faults, record

   goals  die_area_um2 66443 (at most 66450)                    base
          die_area_um2 60927 (at most 60947)                    Revision B
   slack  setup/func/SS 0.05736 ns, u_regs.g_counter[1].value[0]$_DFF_P_/QN to u_regs.g_counter[1].value[31]$_DFF_P_/D
          hold/func/FF 0.008915 ns, u_list.g_flags[3].flags[25]$_DFF_P_/QN to u_list.g_flags[27].flags[25]$_DFF_P_/SI
          setup/func/SS 0.046382 ns, u_regs.g_counter[2].value[1]$_DFF_P_/QN to u_regs.g_counter[2].value[31]$_DFF_P_/D
          hold/func/FF 0.006594 ns, upd_data[271] to u_input.g_entry[1].data[271]$_DFF_P_/D
   clocks port_skew/func/FF/clk 0.0081033 ns, u_emit.outstanding[7]$_DFFE_PP_/CLK at 0.1717, mean 0.1636
          port_skew/shift/SS/clk 0.0061099 ns, u_list.g_flags[25].flags[11]$_DFF_P_/CLK at 0.2699, mean 0.2638
   ir     drop/VSS 2.7666 % (at most 3), 19.4 mV at u_bank[2].u_low.u_macro (17.705, 43.176)
          drop/VSS 2.7687 % (at most 3), 19.4 mV at u_bank[2].u_low.u_macro (17.705, 43.176)

The own checks passed on both layouts (``7_eco``). Scan shift: 8 chains of
1,031 to 1,033 flops. Four-state reset on the netlist and the RTL. SLVT
1.40% of 34,789 cells and 1.03% of 36,027. Insertion delay at most 294.1 and
292.8 ps, slot-macro lead 69.6 to 119.9 and 70.6 to 116.7 ps. Utilization
44.01% and 48.10%. The view check passed on both.

.. list-table:: Before (S8 and B3, commit ``5b338f5``) and after (S9 and B4, commit ``266588d``)
   :header-rows: 1

   * - figure
     - S8
     - S9
     - B3
     - B4
   * - die (um)
     - 227.016 × 292.68
     - the same
     - 227.016 × 268.92
     - 227.016 × 268.38
   * - setup, func SS / TT / FF (ps)
     - +62.7 / +216.4 / +267.1
     - +57.4 / +207.7 / +260.1
     - +66.2 / +202.8 / +256.0
     - +46.4 / +197.2 / +252.0
   * - hold, FF / SS (ps)
     - +8.0 / +27.5
     - +8.9 / +26.5
     - +0.2 / +20.9
     - +6.6 / +24.9
   * - shift setup, SS (ps)
     - +846
     - +816
     - +837
     - +816
   * - clock skew / port skew / clock slew (ps)
     - 16.4 / 8.0 / 30.9
     - 12.9 / 8.1 / 32.3
     - 18.8 / 10.6 / 37.0
     - 11.6 / 6.1 / 30.6
   * - insertion, own check (ps)
     - 292.4
     - 294.1
     - 284.0
     - 292.8
   * - placed cells
     - 34,963
     - 34,789
     - 35,344
     - 36,027
   * - utilization
     - 44.00%
     - 44.01%
     - 47.92%
     - 48.10%
   * - IR drop, worst rail
     - 2.76%
     - 2.77%
     - 2.78%
     - 2.77%
   * - power (mW)
     - 139.1
     - 139.3
     - 139.0
     - 139.3

The worst setup path of both is still a 32-bit counter of ``cfl_regs``. It
lost 5 ps in the base and 20 ps in Revision B, where the tree's skew bound
took away the skew that had helped it. Revision B's worst hold is +6.6 ps at
an input of the skid buffer, and every endpoint of both revisions has at
least 6 ps of hold at FF and SS in both modes. The DRC deck ran on 138 of
the base die's 690 windows and 125 of Revision B's 621, and found nothing
outside the 14 rules that stock blocks break (73,101 and 70,801 markers
there). Faults were not planted in Revision B's run, whose configuration
did not then include them. Paths and supplies that touch the SRAM macros
rest on their typical-only views, so those figures are estimates.
