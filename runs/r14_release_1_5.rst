R14: release 1.5
================

``make release THREADS=8`` on commit ``869125b`` in a clean clone with an
empty ``build/``, one whole run, 105 minutes (20:22 to 22:07 on 2026-12-21), beside the CI run of
the same commit for its first 7 minutes. It built the base revision from
the RTL to the ECO stage's layout and its GDS, signed it off with the
release bars and its own checks, did the same for Revision B from the
base's scan netlist, and wrote the sums of both layouts.

Both ECO stages found their change lists' sums equal to the final layouts
they had been written from, and both lists are empty, so ``7_eco`` is the
final layout in each revision.

Sign-off with the release bars:

.. code-block:: text

   SIGNOFF PASS tern_cfl: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS tern_cfl_revb: 31 passed; not applicable: lock, antenna, levels

``lock`` is not applicable in the clean clone, which holds no lock folder
beside it; ``signoff lock`` passed in the working checkout. ``record``
passed 20 of 20 in each revision against the rows of runs S16 and B11 in
``runs/signoff.csv``. ``faults`` passed 20 of 20 in the base, the C5 and
P12 faults among them, and 18 of 18 in Revision B.

Own checks:

.. code-block:: text

   tern_cfl       every own check PASS: clock insertion 315.5 ps, slices 32 of 32 on one net, spares 24.33 um, hold_margin 0 of 19735 under 6 ps
   tern_cfl_revb  every own check PASS: clock insertion 297.3 ps, slices 32 of 32 on one net, spares 23.95 um, hold_margin 0 of 19735 under 6 ps

The figures equal those of S16 and B11, and so do the layouts: the
working checkout's builds of commit ``eb26c92``, which S16 and B11 signed
off, match these sums file for file. The sums of the layouts are in
``runs/release_1_5.sha256``:

.. code-block:: text

   06b03cf71e98f8288274ef62ade37e0ba1902ebbc08a5f195b23ef823be5b792  build/tern_cfl/7_eco.odb
   23f07a027a735cf2ecc1eac708e219f65496e9f7aa4127cfe680f450a05811be  build/tern_cfl/7_eco.def
   a2d93d0f173f103b76183b59f05dba030aae54763cb4378e3c8d71ae42dcd30f  build/tern_cfl/7_eco.gds
   fe1c4ad33b23e877045872e86d61d55c1d3ba02fc6f3862796a8dad41fc12e13  build/tern_cfl/7_eco.v
   6fb77dbd53b4c644f3bb3c10cdb2971e08dfb9cd73abb02ff4a1489aa7642244  build/tern_cfl/7_eco.spef
   d875138b336df18f17ec4fcaea8f42ea9a7b25c205938406469ad7014ef701ee  build/tern_cfl_revb/7_eco.odb
   5f3a1252573d7faf9b0af65411e67ee8ee0986a5614219fcebbe43f9792e5200  build/tern_cfl_revb/7_eco.def
   b2715f37310cc390ce81c6376bfedc7f638f4fb1f43a97919d6f946809e59209  build/tern_cfl_revb/7_eco.gds
   bce17611c020eeca64855ce7d54cc0216d69e2f2abc458d846f0af68a40b9c63  build/tern_cfl_revb/7_eco.v
   7650d2a807571e5c5c29e90827f65e5ef62043a84be6c9f1f8b353c434889047  build/tern_cfl_revb/7_eco.spef

``scripts/rebuild_release.sh 1.5`` builds these layouts again at commit
``869125b`` and compares them with these sums.
