E1 and E2: the ECO stage
========================

The ECO stage (``flow/lib/eco.tcl``, with the block's settings and the
format of a change list in ``flow/tern_cfl/eco.tcl``) reads the routed and
filled layout ``6_final.odb`` and the revision's change list in ``eco/``.
It checks every line before the first edit and stops on a line that it
cannot read, a pattern, a pin or instance that does not exist, a port or a
wrong master. A ``hold`` item puts a buffer in front of its load pin alone,
tries each allowed hold cell, and keeps the first that gives the margin at
both corners with setup met. Fill is taken out only around the new cells,
every other cell is locked while the legalizer runs, and the wires of the
touched nets are destroyed and routed again by an incremental global route
and the detailed router. The stage then refills, checks placement, supplies,
routing rules and antennas, extracts with the final stage's extraction,
times again, and writes ``7_eco.odb``, ``7_eco.def``, ``7_eco.spef``,
``reports/eco.rpt`` and ``reports/eco.nets``, the nets it touched.
``scripts/def_wires.py`` then compares the DEF with ``6_final.def`` and fails
if any net outside that list differs.

A change list comes from a sign-off run of ``6_final``
(``signoff run ... -D layout=6_final --only timing``): ``scripts/eco_changes.py``
writes a ``hold`` item with a 6 ps margin for every endpoint under 6 ps at FF
or SS, in either mode. 6 ps is the allowance that the integration notes leave
to the chip for hold lost in its flat timing of the block, a loss that no
run of this project has measured.

E1: Revision B's B3 layout
--------------------------

B3 was the layout whose worst hold was +0.2 ps. Its change list, from the
``--only timing`` run on B3::

   hold u_input.g_entry[1].data[7]$_DFF_P_/D 6  # 0.2 ps, func FF
   hold u_input.g_entry[0].data[7]$_DFF_P_/D 6  # 3.3 ps, func FF
   hold u_rst_port_sync.capture$_DFF_P_/D 6  # 5.3 ps, shift FF

The stage ran on a copy of B3 with its SPEF extracted again by the final
stage's new extraction (run X1), at 4 threads, in 75 s and one round. It
added three ``BUFx2_ASAP7_75t_R`` cells, 0.13 to 0.43 um from their load
pins, and took out and put back 67 fill cells.

.. list-table:: Hold slack at the listed endpoints (ps)
   :header-rows: 1

   * - endpoint
     - sign-off FF, before
     - sign-off FF, after
     - sign-off SS, before
     - sign-off SS, after
   * - ``u_input.g_entry[1].data[7]/D``
     - +0.2
     - +13.1
     - +25.1
     - +53.9
   * - ``u_input.g_entry[0].data[7]/D``
     - +3.3
     - +16.5
     - +29.4
     - +58.6
   * - ``u_rst_port_sync.capture/D`` (shift)
     - +5.3
     - +17.3
     - +47.6
     - +73.8

The flow's own figures at these endpoints lay within 0.5 ps of sign-off's at
FF and 0.1 ps at SS. Setup at SS on these endpoints fell by about 30 ps and
stays above 334 ps, and the design's setup WNS stayed +66.2 ps. The worst
hold at FF went from +0.2 to +6.4 ps, at ``u_input.g_entry[1].index[6]``,
which was not on the list.

The DEF comparison against ``6_final.def``: 38,136 nets before and 38,139
after, 2 nets changed (``net4110`` and ``net6091``, pins and wires), 3 added,
0 removed and 38,134 unchanged. No special net changed and no cell moved or
was resized. With ``net6091`` taken off the touched list the comparison
fails. Sign-off ``--only timing``, ``--only routing`` (0 opens, 0 shorts, 0
rule violations on 38,139 nets) and ``--only frozen`` (Revision B's
configuration, logic kept against ``3_scan.v``) passed on the output. The
whole sign-off was not run on E1, and no GDS of it was made.

E2: the final layouts of both revisions
---------------------------------------

E2 is the stage in the flow as released, at 8 threads, in ``make
signoff-all`` on commit ``266588d``. Its lists came from sign-off of each
revision's ``6_final`` (``--only timing``, commit ``b711d5a``). The base list
is empty, since its worst hold was +8.9 ps, so the stage changed nothing:
``def_wires: PASS every change is on the 0 allowed nets, 37580 nets
unchanged``. Revision B's list held the two chain heads whose scan input
comes straight from a ``scan_in`` port buffer::

   hold u_merge.mg_payload[33]$_DFF_P_/SI 6  # -2.7 ps, shift FF
   hold u_input.g_entry[1].data[53]$_DFF_P_/SI 6  # 2.7 ps, shift FF

.. list-table:: Revision B, hold slack in mode ``shift`` (ps)
   :header-rows: 1

   * - endpoint
     - sign-off FF, before
     - sign-off FF, after (B4)
     - sign-off SS, after (B4)
   * - ``u_merge.mg_payload[33]/SI``
     - −2.7
     - +17.1
     - +40.0
   * - ``u_input.g_entry[1].data[53]/SI``
     - +2.7
     - +22.2
     - +58.0

The stage added two ``BUFx2_ASAP7_75t_R`` cells 0.44 and 0.45 um from their
pins, in one round, and replaced 44 fill cells by 47::

   nets: 38817 before, 38819 after
   nets changed: 2 (2 with other wires), added: 2, removed: 0, unchanged: 38815
   special nets changed: 0, added: 0, removed: 0
   components moved: 0 cells, 0 fill
   def_wires: PASS every change is on the 4 allowed nets, 38815 nets unchanged

Both outputs passed the whole sign-off (runs S9 and B4), Revision B with
``frozen`` (ports and logic) among its checks. Revision B's worst hold is
now +6.6 ps at FF, at ``upd_data[271]``, which was over the margin before
the stage and was not on the list.

Not tried or weak: a ``setup`` item only resizes the driver of the endpoint's
net, and the one tried found no better size and stopped the stage as it
should. ``size``, ``buffer`` and a second round of hold cells were each tried
once, with the earlier extraction, and routed clean, but were not signed
off. The 1 ps allowance that a hold item aims above its margin rests on
these three endpoints. The DEF comparison counts a net as changed if its
geometry is written differently, so it can only overstate the change.
