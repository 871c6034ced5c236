C5: slice branches and the 1.5 tree (review findings I21, P20 to P22)
=====================================================================

Run C4 found the late sinks of the 1.3 tree behind single gate copies that
the clock script had moved onto shared leaves after the tree was built. In
1.5 each slice's copies hang on a branch of their own before the tree is
built (``clk_slice_<group>_<n>``), so that the tree builder balances the
branch with the gates and their trees behind it. These trials took the
1.5 placement of each revision (commit ``98efcd3`` RTL, 8 threads) through
the clock tree, routing and the final stage, and read the final DEF and SPEF
with ``scripts/slice_nets.tcl`` at SS and FF and ``scripts/capture_paths.tcl``
at FF. Offsets are against the mean of all ``clk`` registers, and port
skew is the trace's farthest port register (run C4 found the trace about
2 to 3 ps above sign-off's figure on the 1.3 layouts).

Trials
------

===== ===================================================== ======== ========= ============= =========
trial change                                                setup SS insertion port skew SS  capture
                                                            (ps)     SS (ps)   / FF (ps)     FF (ps)
===== ===================================================== ======== ========= ============= =========
1.3   copies moved after the tree onto a shared leaf (C4)   +46.0    348.3     37.9 / 17.8   +2.23
x1    slice branches; narrow gates on the builder's leaves  +63.8    314.5     20.3 / 13.1   --
x2    x1, late narrow gates tapped one buffer up            +91.5    316.0     12.9 / 10.4   +0.38
x2 B  the same, Revision B                                  +79.8    302.3     25.0 / 10.6   −0.73
x3    narrow gates on a BUFx4f branch each                  +101.3   323.3     10.8 / 11.3   --
x3 B  the same, Revision B                                  +37.4    308.8     17.3 / 12.7   --
x4    narrow gates on their group's first slice branch      +84.1    317.2     16.4 / 11.2   +1.81
x4 B  the same, Revision B                                  +32.4    314.4     14.0 / 9.5    −0.21
x6    late narrow gates drive their registers as ICGx2      +68.4    315.1     14.8 / 9.2    +2.70
x6 B  the same, Revision B                                  +31.1    298.6     19.0 / 10.4   +1.72
x7    x6, port registers on plain leaves re-hung            +82.2    315.8     14.2 / 9.1    +2.77
x7 B  the same, Revision B                                  +80.4    298.8     18.8 / 10.5   +1.62
x8    x7, capture copies ICGx2                              +82.3    314.3     15.6 / 8.1    +0.11
x8 B  the same, Revision B (kept)                           +57.9    297.4     17.8 / 10.1   −0.41
x9    x8, record register copies ICGx2 too                  +51.0    313.5     17.0 / 9.0    +0.65
x9 B  the same, Revision B                                  +65.6    291.5     17.6 / 9.9    −0.14
x10   x8, late record copies ICGx2 (kept, base)             +75.5    315.5     13.8 / 7.6    +0.81
===== ===================================================== ======== ========= ============= =========

The 1.3 row is the 1.3 layout of run C4; its capture figure is its own
capture-path reading. Insertion of x3 is the final stage's own clock report.
The capture windows are −1.3 to +1.7 ps (base) and −2.5 to +2.0 ps
(Revision B).

Findings
--------

The slice branches brought every slice's registers within about 15 ps of
the mean at SS and 10 ps at FF, and insertion from 348.3 to about 315 ps.
What was left late were the gates of narrow buses (the index buses of 10
registers), which the tree builder left on ordinary leaves, driving their
registers through one buffer, 10 to 25 ps after the mean. Three ways of
placing them were tried. A tap one buffer up (x2) overshot in Revision B,
where a moved gate ended 25 ps early and one left in place 25 ps late. A
branch buffer of their own (x3) made them the deepest branches, and the
builder delayed the whole tree by 10 ps, to 323 ps. The first slice's
branch (x4) left them 20 ps early in Revision B, since their trees are one
buffer shallower than the slice copies'. Letting a late gate drive its
registers itself, as ICGx2 (x6), took about half a buffer off and left
every narrow gate within −12 to +5 ps in both revisions.

The chain-end flops are port registers (``scan_out``) on plain leaves, and
the tree builder left some of them 10 to 19 ps from the mean. Those that the
placement estimate shows 4 ps or more from the mean now move to the leaf
within 30 um whose arrival is nearest the mean (x7). In Revision B the chain
end ``u_merge.mg_mask[0]`` stays 17.8 ps early at SS, because the placement
estimate put its leaf within 4 ps of the mean.

The capture registers ended 1.6 to 2.8 ps after the mean at FF in x4, x6
and x7, against the base window's +1.7 ps. The skid entries' copies take
ICGx2 (x8), which moved them 2.7 ps earlier in the base. The same for the
record register's copies (x9) moved an early copy to −17 ps in the base and
cost 31 ps of setup, and was taken back. Sign-off's timing of the x8 base
(``make eco-changes``) read port skew 15.2 ps at ``rec_data[348]``, behind
one of three record copies that the placement estimate has 8 ps or more
late; those three alone take ICGx2 in the kept script (x10, the base's make
build), and its sign-off timing read 13.1 ps. In Revision B no record copy
is that late, and x10 is x8 there: sign-off timing read 13.6 ps.

Merge stages
------------

``scripts/merge_arrivals.tcl`` gives the least hold slack of every pair of
stages (functional mode, derates and CRPR as the timer takes them) on the
1.3 layouts and on the final stage of the kept 1.5 script, each revision's
make build. Values in ps; no pair has an endpoint under 8.4 ps at FF.

========================== ======= ======= ======= ======= ======= ======= ======= =======
launch to capture          1.3     1.5     1.3 B   1.5 B   1.3     1.5     1.3 B   1.5 B
                           FF      FF      FF      FF      SS      SS      SS      SS
========================== ======= ======= ======= ======= ======= ======= ======= =======
skid to IS                 16.4    15.6    17.3    14.7    47.3    42.0    46.4    40.7
IS to RD                   12.4    16.3    14.5    13.8    37.8    43.5    40.4    40.2
RD to MG                   13.6    16.3    13.5    11.9    41.0    42.8    40.0    39.2
MG payload to WR           27.8    33.4    30.6    29.6    75.8    81.6    77.0    76.8
MG stored to WR            28.6    30.5    31.1    29.3    71.8    72.0    73.3    71.6
WR to WR                   47.7    47.4    48.6    47.7    106.7   105.8   106.1   105.0
WB to WR                   33.3    35.6    35.3    34.2    80.1    82.6    81.2    80.7
WR to WB                   18.6    18.8    20.0    20.7    48.5    51.1    49.5    52.1
window to ``rec_data``     25.5    26.4    22.6    22.8    64.0    63.5    56.2    65.7
========================== ======= ======= ======= ======= ======= ======= ======= =======

Beside run C3's table, where the slice leaves of 1.3 gave 11 (base) and 1
(Revision B) hold cells on the merge stages, ``make hold-buffers`` on the
ECO stage's layout of the kept script (x10 in the base, x8 in Revision B;
the ECO stage adds none) counts none:

=======================  ==========  ==========  ==========  ==========
hold cells by class      1.3 base    1.5 base    1.3 B       1.5 B
=======================  ==========  ==========  ==========  ==========
merge stages (m)         11          0           1           0
input ports (d)          688         703         539         552
all                      950         875         726         753
=======================  ==========  ==========  ==========  ==========

Not done: sign-off's own port skew of x8 was not read in these trials; the
layouts signed off are the make builds of the kept script (runs S16 and
B11).
