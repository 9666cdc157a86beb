release-2.0: the 160 MHz grade built and signed off from a clean checkout
=========================================================================

Release 2.0 is commit 02aedaf. It was cloned into a new folder with an
empty build folder and built and signed off there on 15 cores. The DRC runs
with the kit's extra rules ran beside it, each in a second clone of the same
commit holding a copy of the release run's layouts, once the top was built.
``make ci`` ran from a third clean clone (commit dd81468, whose later
commits changed only records, documents and the hand-off's abstract
comparison), through ``.ci/run`` with an empty HOME, and passed in 656 s.
The commands::

    git clone ... && git checkout 02aedaf
    make -j4 signoff            (started 20:11:39 UTC, exit 0 after 5,508 s, 92 minutes)
    make pool-drc-extra         (second clone, 20:54 to 21:35, exit 0)
    make check-drc-assembled    (third clone, 20:56 to 21:22:16, exit 0)
    make handoff                (exit 0 after 123 s, ended 21:53:16)

=====================================  ========  ==========================================
step                                   ended     verdict
=====================================  ========  ==========================================
lane synthesis to GDS and views        20:12:42  (one minute)
top synthesis to ECO-stage GDS         20:34:20  (22 minutes)
lane sign-off, whole                   20:39:51  SIGNOFF PASS, 28 checks
top sign-off, whole                    20:59:37  SIGNOFF OPEN, 29 checks passed (record
                                                 17 of 17), control mutants open
                                                 (pending list)
flat timing, budgets, project checks   21:43:27  pass; the stricter antenna deck last
DRC with the kit's extra rules, top    21:35     drc passed; nine M3.d markers in the
                                                 marker files, all inside the lanes'
                                                 black boxes
DRC inside the assembled lanes         21:22:16  pass: 29 markers in the clips' margins,
                                                 none inside a lane's box
=====================================  ========  ==========================================

The DEF and netlists of both levels are byte for byte those of records
lane-r6 and pool-r14 (sha256 of the lane's ``6_final.def`` e7596fdaf388 and
``6_final.v`` 40186d78c200, of the top's ``7_eco.def`` 3689bfa93b40 and
``7_eco.v`` bd47445e731c). Every figure came out as in those records and
the README's first table: lane setup +0.740 / hold +0.085 ns, top +0.353 /
+0.106 ns, power 133.7 mW, 44,597 cycles in the sustained run, 32,891 cells
at the top's synthesis, and the top's ``record`` check passed against the
rows that the project folder's run wrote. Flat timing gave func +0.192 /
+0.096 ns and shift +4.418 / +0.096 ns, the budget check passed with both
sides' margins as in pool-r14, and read latency (6 cycles), block time (31),
the four-state reset, scan through all 20 chains, the IR sum (0.271%) and
the stricter antenna deck passed.

The clips of ``make check-drc-assembled`` held 29 markers of the kit's
extra rules (M5.d 8, M2.d 5, M3.c 4, M4.d 4, M3.c1 3, M2.c 2, M3.d 2, M1.d
1), all in the 5 um of the top around each lane, which the top's own DRC
judges, and none inside a lane's box.

The top's DRC with the kit's extra rules (``make pool-drc-extra``, 42
minutes for the deck) passed outside the lanes. Its marker files held nine
M3.d markers, two at the same places of every lane and one at a pin of
``u_lane1``, all inside the lanes' black boxes, which the sign-off draws
from part of each lane's shapes (pending row drc_assembled). The assembled
GDS has none inside a lane's box.

``make handoff`` built the 32 views of both levels in ``build/handoff/``
with a manifest that names commit 02aedaf91dde and a clean tree, and every
receipt check passed::

    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; ...
    manifest: 32 files, commit 02aedaf91dde, clean tree

The abstract comparison of ``scripts/compare_abstracts.py``, which came
after the release commit, was run on these views against release 1.4.1's
hand-off: both outlines and all 399 and 362 pins with their shapes are the
same.

Not part of this run: the lock check, which needs the specification's lock
beside the project and was not applicable in the clone; both whole
sign-offs with lock passing ran in the project folder (records lane-r6 and
pool-r14). The first start of ``make pool-drc-extra`` in its clone stopped
after 352 s because that clone had no lane sign-off report yet, which the
top's configuration names; it was started again with a copy of the release
run's lane report.
