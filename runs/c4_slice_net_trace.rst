C4: the slice nets of the 1.3 tree (review findings I21 and P20)
================================================================

Release 1.3 left 1.7 ps of the 350 ps insertion limit in the base (348.3 ps)
and raised port skew to 35.6 ps (base) and 31.7 ps (Revision B). This run
traces the clock nets that carry the gate copies of each bit slice on the
signed-off 1.3 layouts, before the clock script is changed.

``scripts/slice_nets.tcl`` read the 7_eco DEF and SPEF of each revision
(the layouts of release 1.3, rebuilt equal to its sums) with the functional
constraints, at SS (late arrivals) and at FF (early arrivals). For each
group and slice it gives the net that carries the copies, its driver, its
load count, wire capacitance and span, the arrival at the driver's input
and at the copies' clock pins, and the mean arrival of the registers behind
each copy against the mean of all 8,255 ``clk`` registers. It then lists the
latest sinks and the port registers farthest from the mean.

Slice nets
----------

The 32 slices (16 of the pipeline, 16 of the emit window) hang on 31 leaf
nets of the tree, each driven by a BUFx16f or BUFx12f, five or six buffers
below the ``clk`` pin. Several leaves carry more than one slice:
``clknet_leaf_10`` carries emit slice 1 and pipeline slices 2 and 3 (21
loads, 15.1 fF of wire, 61.6 um of span), ``clknet_leaf_26`` pipeline slices
0, 1 and 4, ``clknet_leaf_13`` emit slices 5 and 8. Lines of the base at SS:

.. code-block:: text

   slice        net                     loads copies wire_fF span_um drv_in copy_min copy_max regs-mean
   emit/1       clknet_leaf_10_clk_core    21      5   15.06    61.6  206.7    256.8    261.5    18.8
   emit/6       clknet_leaf_11_clk_core     8      5   10.50    70.8  207.5    246.6    249.2     7.6
   pipeline/2   clknet_leaf_10_clk_core    21      8   15.06    61.6  206.7    254.3    263.3    13.7
   pipeline/3   clknet_leaf_10_clk_core    21      8   15.06    61.6  206.7    255.9    262.8    16.0
   pipeline/14  clknet_leaf_16_clk_core     8      8    7.13    48.9  206.9    240.1    247.1    -3.4

Averaged over all copies, the registers behind the copies arrive with the
tree's mean (−0.9 ps base, −0.2 ps Revision B, at SS), but single copies
spread from −15 to +38 ps:

=================================  ===============  ====================
copy, base, SS                     registers        against the mean
=================================  ===============  ====================
``u_rec_gate`` slice 6             ``rec_data``     +37.2 ps
``u_wb_gate`` slice 3              ``wb_data``      +35.9 ps
``u_rec_gate`` slice 9             ``rec_data``     +30.4 ps
``u_mg_gate`` slice 4              ``mg_stored``    +29.3 ps
``u_rec_gate`` slice 10            ``rec_data``     −14.4 ps
=================================  ===============  ====================

Sinks that set insertion and port skew
--------------------------------------

.. code-block:: text

   base SS    u_emit.rec_data[219]   348.3 ps (mean +37.9)  leaf_4 < clkbuf_0 < u_rec_gate.u_cell_s6_0 < clkbuf_leaf_11
   base FF    u_emit.rec_data[214]   179.4 ps (mean +17.8)  (port register)
   revB SS    u_merge.wb_data[127]   337.5 ps (mean +40.0)  leaf_1 < clkbuf_0 < u_wb_gate.u_cell_s3_0
   revB SS    u_emit.rec_data[145]   332.4 ps (mean +34.9)  (port register)

The latest sink of each revision, and the latest port register, are
registers behind one gate copy whose own tree ends late. The copy was moved
after the tree was built onto a leaf that the tree builder had balanced for
other sinks, so the tree behind the copy, built for its first place, no
longer matches its arrival. The trace agrees with release 1.3's sign-off
on the insertion delay (348.3 and 337.5 ps). Its port skew (37.9 ps in the
base) is 2.3 ps above sign-off's, whose mean is taken over the port
registers' clock differently.

Fix
---

The copies of each slice are moved onto a net of their own before the tree
is built, driven by a buffer at the centre of the copies and sized for
their pins and span, and the net is kept whole while the tree is built. The
tree builder then balances the branch behind that buffer, the gates and
their trees included, against the rest of the tree. Run C5 holds the
trials.

Not done: the trace reads the flow's own extraction (one SPEF for both
corners), not the sign-off command's parasitics of each corner.
