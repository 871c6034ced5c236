S11 and B6: sign-off of the list_depth ECO layouts
==================================================

Runs S11 (base) and B6 (Revision B) were ``make ECO=list_depth signoff
SIGNOFF_ARGS=--record``, with ``REVISION=revb`` for B6, on commit
``42b2d5e`` with the layouts already built, at 8 threads, in 18 and 19
minutes. Each built the patched copy and its synthesis, ran the ECO stage on
the revision's 1.1 layout, wrote the GDS and views, and ran the whole
sign-off and the own checks.

Both passed 30 checks (N/A: antenna, levels; record was written). Each
failed only ``faults``:

* S11: ``p6_far_clock_leaf``: "the command prints 'insertion' without the
  fault too". The clock check's passing summary reads "clk insertion max",
  so the fault now waits for "insertion delay", which only a failing check
  prints. ``signoff run signoff/tern_cfl_list_depth.toml --only faults`` then
  passed: "faults 2 of 2 items passed".
* B6: ``p6_far_clock_leaf_revb``: "the command exited with 0 and did not
  print 'insertion delay'". In Revision B the ungated flop farthest from the
  counter, ``u_regs.limit[7]``, is 131 um away, and the new flops on the
  leaf of ``u_regs.limit[2]`` reached 339.6 ps, under the 350 ps limit. That
  fault is now planted in the base alone. B6's ``p4_removed_gate_unlisted``
  and ``p8_revb_other_link`` were caught.

Lines of the reports::

   S11 setup/func/SS  0.054367 ns, u_regs.g_counter[3].value[0]$_DFF_P_/QN to u_regs.g_counter[3].value[31]$_DFF_P_/D
   S11 hold/func/SS   0.017612 ns, u_emit.entry_age[2][2]$_DFFE_PP_/QN to u_input.count[1]$_DFF_P_/SI
   S11 port_skew/func/SS/clk  0.014781 ns (at most 0.048485), u_input.ready$_DFF_P_/CLK at 0.2832, mean 0.2684
   S11 frozen placement 0 changes; listed 0 frozen.except names that match no change
   S11 goals cells_added 138 (at most 200), cells_moved 0 (at most 0), nets_rerouted 293 (at most 332)
   B6  setup/func/SS  0.058907 ns, u_regs.g_counter[4].value[0]$_DFF_P_/QN to u_regs.g_counter[4].value[31]$_DFF_P_/D
   B6  hold/func/SS   0.0277 ns, u_port.reg_ack$_DFF_P_/QN to u_port.reg_rdata[0]$_DFF_P_/SI
   B6  equiv registers 8265 of 8265 registers' next states proved equal to the synthesised netlist
   B6  goals nets_rerouted 306 (at most 332)
   B6  faults p8_revb_other_link: the command exited with 1 and printed 'differ from'

.. list-table:: Figures against the 1.1 layouts (S10 and B5)
   :header-rows: 1

   * - figure
     - S10
     - S11
     - B5
     - B6
   * - setup at SS (ps)
     - +55.1
     - +54.4
     - +59.3
     - +58.9
   * - hold at FF (ps)
     - +8.0
     - +7.8
     - +7.0
     - +7.0
   * - hold at SS (ps)
     - +24.5
     - +17.6
     - +27.6
     - +27.7
   * - port skew, sign-off figure (ps)
     - 7.3
     - 22.4
     - 6.0
     - 12.8
   * - ``clk`` insertion, own check (ps)
     - 298.5
     - 313.2
     - 300.6
     - 305.8
   * - placed cells
     - 29,705
     - 29,812
     - 30,534
     - 30,641
   * - hold cells (``make hold-buffers``)
     - 2,307
     - 2,307
     - 2,389
     - 2,389
   * - power at the workload, TT (mW)
     - 137.93
     - 137.97
     - 138.22
     - 138.26

The worst hold at SS fell by 6.9 ps in the base: a scan link into the skid
buffer's ``u_input.count[1]``, whose leaf is among those that the new flops
joined. The own checks passed on both layouts, among them the chain order
("8 chains of 1031 to 1042 elements in the order of the chain file and
build/tern_cfl_list_depth/8_eco.v" in B6) and the hold margin ("0 of 19459
endpoints under 6 ps of hold"). ``make hold-buffers`` on both ECO layouts
found only the flow's hold cells of the 1.1 layouts and none of the ECO
stage's.

Not run on these layouts: flat timing at a chip top, and the Murphi models,
which the ECO does not touch.
