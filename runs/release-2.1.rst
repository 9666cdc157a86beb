release-2.1: the PHY's coding and the register port's reset rule, built from a clean checkout
=============================================================================================

Release 2.1 is commit 46cfb0f. It was cloned into a new folder with an
empty build folder and built and signed off there on 15 cores. ``make ci``
ran from a second clean clone of the same commit, through ``.ci/run`` with
an empty HOME, beside it, and passed in 486 s. The DRC runs with the kit's
extra rules ran in the project folder on its layouts of records lane-r7
and pool-r15, which the release run repeated byte for byte. The
commands::

    git clone ... && git checkout 46cfb0f
    make -j4 signoff            (started 05:38:35 UTC, exit 0 after 2,227 s, 37 minutes)
    make handoff                (exit 0 after 47 s, ended 06:21:13)
    make check-abstracts ABSTRACT_REFERENCE=(release 2.0's hand-off views)
    make pool-drc-extra         (project folder, 21 minutes, exit 0)
    make check-drc-assembled    (project folder, 11 minutes, exit 0)

=====================================  ========  ==========================================
step                                   ended     verdict
=====================================  ========  ==========================================
lane synthesis to GDS and views        05:39:06  (half a minute)
top synthesis to ECO-stage GDS         05:44:40  (six minutes)
lane sign-off, whole                   05:47:51  SIGNOFF PASS, 28 checks (record 16 of
                                                 16)
top sign-off, whole                    05:58:11  SIGNOFF OPEN, 29 checks passed (record
                                                 17 of 17), control mutants open
                                                 (pending list)
flat timing, budgets, project checks   06:15:42  pass; the stricter antenna deck last
                                                 (17 minutes)
=====================================  ========  ==========================================

The DEF and netlists of both levels are byte for byte those of records
lane-r7 and pool-r15 (sha256 of the lane's ``6_final.def`` 7ead457b7bd4 and
``6_final.v`` 91ca85007428, of the top's ``7_eco.def`` 1b680c0e9dc1 and
``7_eco.v`` 986f0158b8cd). Every figure came out as in those records and
the README's first table: lane setup +0.733 / hold +0.072 ns, top +0.316 /
+0.113 ns, flat func +0.153 / +0.097 ns, both sides' budget margins as in
pool-r15, read latency (6 cycles), block time (31), reset, scan through
all 20 chains, spares, the IR sum (0.221%) and the stricter antenna deck
(no marker).

The top's DRC with the kit's extra rules (``make pool-drc-extra``, 21
minutes for the deck) passed, and its marker files held no marker, inside
or outside the lanes' black boxes. ``make check-drc-assembled`` found no
marker inside a lane's box of the assembled GDS, and 47 in the 5 um of the
top around the lanes (M5.d 9, M2.c 7, M3.d 6, M3.c 11, M3.c1 4, M2.d 3, M1.d
2, M4.d 2, M4.c 1, M5.c 1, M5.c1 1), which the top's own DRC judges and
passed.

``make handoff`` built the 32 views of both levels in ``build/handoff/``
with a manifest that names commit 46cfb0f21c40 and a clean tree, and every
receipt check passed::

    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; ...
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -7.2 ps (scan_out[8] setup); ...
    manifest: 32 files, commit 46cfb0f21c40, clean tree

``make check-abstracts`` against release 2.0's hand-off views (built from
commit 079eaba, whose layouts are those of lane-r6 and pool-r14) passed:
both outlines (588.96 by 593.46 and 2,268 by 1,890 um) and all 399 and 362
pins with their shapes are the same, so the chip's floorplan does not
change.

Not part of this run: the lock check, which needs the specification's lock
beside the project and was not applicable in the clones; both whole
sign-offs with lock passing ran in the project folder (records lane-r7 and
pool-r15).
