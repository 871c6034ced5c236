Final timing of the B3 layouts against sign-off
===============================================

On Revision B's B3 layout, sign-off reads the worst hold at FF as +0.2 ps,
from ``upd_data[7]`` to ``u_input.g_entry[1].data[7]``. The final stage's
own report read +5.7 ps on the same path. Setup at SS was off in the other
direction: +60.7 ps in the final stage against +66.2 ps at sign-off. The
base layout of B3 showed the same pattern (hold 9.3 against 8.0, setup 56.3
against 62.7). Both sign-off runs were ``signoff run ... --only timing`` on
the B3 DEFs (``build/signoff_b3_revb`` and ``build/signoff_b3_base``).

Cause
-----

Most of the gap is in the parasitics. The final stage extracted with the
router's own extractor, and sign-off extracts with OpenROAD's. Both read the
kit's one rules file, and sign-off uses the one SPEF at SS, TT and FF, as
the flow does. The rules give each layer a single wire width. OpenROAD's
extractor prices every wire at that width, the router's at the width that is
drawn. The clock trunk (``clk_trunk_south`` and ``clk_trunk_north``) runs on
M6 and M7 under the ``clock_trunk`` rule at 0.16 um, five times the M7
width in the rules, so the two SPEFs disagree most there::

   clk_trunk_south   router 509.9 ohm, 18.18 fF   sign-off 1402.6 ohm, 11.01 fF
   clk_trunk_north   router 286.1 ohm, 10.49 fF   sign-off  769.4 ohm,  5.86 fF

   sign-off:  4 *25550:27 *25550:29 1075.62                (86.4 um of M7)
   router:    5 *30066:4 *30066:5 42.9451 ... (5 pieces)   (the same run, 215 ohm)

On the other nets the router reads 6.5% more capacitance in total (135.9 pF
against 127.7 pF, 9.6% more on the median net) and 1.2% less resistance.
Both take the platform's via resistance (17.2 ohms for a V1 cut appears in
both SPEFs), and giving the cut layers their resistance before the router's
extraction leaves its SPEF unchanged, which is why that attempt did nothing.

On the worst hold path, sign-off's SPEF makes the capturing clock 9.5 ps
later (11.7 ps in the two trunk stages, 2.0 ps less at ``clk_root``), the
reference register's early arrival 6.7 ps later and the data 1.0 ps faster,
for 3.8 ps less slack. With sign-off's own session and the flow's SPEF the
path reads +3.7 ps, so the parasitics account for 3.5 ps of the 5.5 ps.

The other 2.0 ps are a setting. The port delays count from the register
that ``at_mean_arrival`` finds nearest the mean clock arrival when the SDC is
read. The final stage read the SDC before any parasitics, picked
``u_input.g_entry[1].data[32]/CLK`` on unwired arrivals, and that register's
wired early arrival at FF is 1.7 to 2.0 ps after the one sign-off picks,
``u_list.g_flags[4].flags[20]/CLK``.

The rest of the settings agree: derates (5% on cells and nets, 10% on the
memories), clock uncertainty, propagated clocks, CRPR, drivers and loads,
and the Liberty files. Sign-off's copies of the SEQ libraries only drop the
clock gate's ``when`` conditions, which changes no delay in ``func``. Setting
the analysis type to on-chip variation, enabling recovery and gated-clock
checks, leaving out the shift mode and timing one corner alone each changed
none of the 50 worst slacks by more than 0.1 ps.

Fix
---

The final stage now extracts with OpenROAD on the DEF (``flow/lib/extract.tcl``:
the same LEFs, rules, process corner and cut resistances as sign-off), and
reads the SDC after the SPEF and the SPEF once more after the SDC. Without
that second read, shift-mode hold read 37 ps (Revision B) and 64 ps (base)
low, with up to 89 endpoints failing, because nets that the ``func`` SDC
has timed keep their reduced models through the loads of the next mode. The
SPEF that the stage writes is byte for byte sign-off's, but for the date, in
both revisions. ``6_final.odb`` and ``6_final.def`` are
unchanged. Extraction takes 27 s on one thread, and the finish stage 40 s in
all.

The worst paths now agree within 0.4 ps. Of the rest, most comes from the
router's timer. It times the inputs of a gate that one net drives as
switching together, which read setup into ``u_list`` up to 9.2 ps below
sign-off (base, ``u_list.flag``). OpenSTA carries the slew of nets held by
case analysis, such as the ``test_mode`` fan-out (212 ps at
``_25028_/A1``, against 101 ps in the router), into gate outputs, so the
router reads up to 2.5 ps better there. A hook under ``tools/`` that has
the router time such inputs one by one removes the first and leaves the
second. With two
corners in one session the reference register is one for both
(``u_merge.wr_data[226]/CLK``), while sign-off picks one at each corner,
which costs 0.35 ps at Revision B's worst hold. The final report therefore
shows that path failing by 0.2 ps where sign-off passes it by 0.2 ps.

Results
-------

Slack in ps. The correlation rows compare the 50 worst hold endpoints at FF
and the 50 worst setup endpoints at SS in mode ``func``, by sign-off's
ranking. Gap is flow minus sign-off. "After, hook" adds the hook that times
the inputs of a gate one by one.

=====================================  =========  ========  =======  ===========
Revision B                             sign-off   before    after    after, hook
=====================================  =========  ========  =======  ===========
setup, func SS                         +66.2      +60.7     +66.1    +66.1
hold, func SS                          +20.9      +21.7     +20.9    +20.9
setup, func FF                         +256.0     +253.9    +255.4   +255.7
hold, func FF                          +0.2       +5.7      -0.2     -0.2
setup, shift SS                        +836.8     +834.5    +836.8   +836.8
hold, shift SS                         +20.9      +21.7     +20.9    +20.9
hold, shift FF                         +0.2       +5.7      -0.3     -0.3
hold FF, 50 worst, mean of gap                    +1.67     -0.06    -0.06
hold FF, 50 worst, mean of abs. gap               1.69      0.08     0.08
hold FF, 50 worst, largest abs. gap               7.55      0.35     0.35
setup SS, 50 worst, mean of gap                   -5.51     -0.40    +1.00
setup SS, 50 worst, mean of abs. gap              5.83      1.28     1.06
setup SS, 50 worst, largest abs. gap              20.46     5.26     2.54
=====================================  =========  ========  =======  ===========

=====================================  =========  ========  =======  ===========
Base                                   sign-off   before    after    after, hook
=====================================  =========  ========  =======  ===========
setup, func SS                         +62.7      +56.3     +62.6    +62.6
hold, func SS                          +27.5      +27.5     +27.5    +27.5
setup, func FF                         +267.1     +267.1    +266.6   +266.8
hold, func FF                          +8.0       +9.3      +7.9     +7.9
setup, shift SS                        +846.0     +845.0    +845.9   +845.9
hold, shift SS                         +27.5      +27.5     +27.1    +27.1
hold, shift FF                         +8.0       +9.3      +7.9     +7.9
hold FF, 50 worst, mean of gap                    +1.62     -0.04    -0.04
hold FF, 50 worst, mean of abs. gap               1.62      0.06     0.06
hold FF, 50 worst, largest abs. gap               5.52      0.19     0.19
setup SS, 50 worst, mean of gap                   -6.74     -0.16    +0.25
setup SS, 50 worst, mean of abs. gap              6.74      0.50     0.33
setup SS, 50 worst, largest abs. gap              20.52     9.16     0.79
=====================================  =========  ========  =======  ===========

The worst hold path of Revision B at FF, before, after and at sign-off::

   before    138.88  input external delay (u_input.g_entry[1].data[32]/CLK)
             168.88  u_input.g_entry[1].data[7]$_DFF_P_/CLK
               5.68  slack (MET)
   after     143.61  input external delay (u_merge.wr_data[226]/CLK)
             178.39  u_input.g_entry[1].data[7]$_DFF_P_/CLK
              -0.16  slack (VIOLATED)
   sign-off  0.1439  input external delay (u_list.g_flags[4].flags[20]/CLK)
             0.1783  u_input.g_entry[1].data[7]$_DFF_P_/CLK
             0.0002  slack (MET)

Not checked
-----------

The TT corner, shift-mode slack endpoint by endpoint (only the worst values
above) and the other sign-off timing items (slews, clock checks) were not
compared. The finish stage was run on copies of the B3 builds from the
commit of B3, not on the current Revision B outline. Of the views, only the
base revision's fast corner was written again with the new SPEF, and only
to see that it runs. Routing and its repairs still time with the router's
extraction, and were not looked at; on the worst hold path that extraction
alone read 3.5 to 3.8 ps more slack than sign-off's. No sign-off run was
made on the changed flow, whose layouts are unchanged.
