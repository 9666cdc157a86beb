release-1.5: both revisions built and signed off from a clean checkout
======================================================================

Release 1.5 is commit aea12b6. It was cloned into a new folder with an
empty build folder and built and signed off there on 15 cores. ``make ci``
ran beside it from a second clean clone of the same commit (through
``.ci/run``, with an empty HOME) and passed in 734 s. The commands, in
order, with ``make eco-layout`` and ``make eco-drc`` started by hand beside
``make signoff`` once the released top was built, so that the two DRC runs
with the kit's extra rules overlapped the sign-off runs::

    git clone ... && git checkout aea12b6ff2d2...
    make -j4 signoff      (started 08:43:56 UTC, exit 0 after 7,558 s, 126 minutes)
    make eco-layout       (08:55 to 09:01:41, beside it)
    make -j2 eco-drc      (09:01:41 to 09:40:58, exit 0, beside it)
    make handoff          (exit 0 after 85 s, ended 09:56:36)
    make eco-handoff      (exit 0 after 84 s, ended 09:59:25)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane and then on the
top, flat timing and every project check, and then ``make eco-signoff``:
the metal-only ECO of ``eco/read_clear`` on that top (already made by the
hand-started ``make eco-layout``, so its stamps left it as it was), the
ECO's own whole sign-off, flat timing and the checks on the ECO layout and
the patched RTL.

=====================================  ========  ==========================================
step                                   ended     verdict
=====================================  ========  ==========================================
lane synthesis to GDS and views        08:45     (about a minute)
top synthesis to ECO-stage GDS         08:54:37  (10 minutes)
ECO layout of revision 1               09:01:41  stage passed: held layers unchanged, base
                                                 layers unchanged, equivalent to the
                                                 patched RTL
lane sign-off, whole                   about     SIGNOFF PASS, 28 checks
                                       09:10
top sign-off, whole                    about     SIGNOFF OPEN, 29 checks passed, control
                                       09:25     mutants open (pending list)
flat timing, budgets, project checks   09:55     pass; the stricter antenna deck last
ECO's DRC with the kit's extra rules   09:40:58  drc passed, eight M3.d markers inside
and inside the assembled lanes                   the lanes' black boxes; 0 of 38 clip
                                                 markers inside a lane's box
ECO sign-off, whole                    10:12     SIGNOFF OPEN, 30 checks passed, control
                                                 mutants open (pending list)
ECO flat timing and project checks     10:49     pass; the stricter antenna deck last
=====================================  ========  ==========================================

The release top's DEF and netlists are byte for byte those of records
lane-r5 and pool-r13 (sha256 of the top's ``7_eco.def`` c9c46b1fd6b9, of its
``7_eco.v`` 4c8c96bd4fcb, of the lane's ``6_final.def`` 81ab646f31ce), and
the ECO's ``eco.def`` and ``eco.v`` those of record eco-read-clear
(ed750d65da72, 8b144d37ecd2). Every figure of release 1.4.1 came out as in
its own record and the README's first table: lane setup +1.440 / hold
+0.082 ns, top +0.426 / +0.127 ns, power 117.09 mW, flat func +0.232 /
+0.106 ns, shift +5.728 / +0.106 ns, ``reg_clk`` +18.965 / +0.168 ns, 44,597
cycles in the sustained run, 33,996 cells at the top's synthesis. The top's
base run passed its ``record`` check against ``runs/signoff.csv``.

The ECO's whole sign-off gave the figures of record eco-read-clear and
passed its ``record`` check against the rows that run wrote: setup +0.239
ns, hold +0.127 ns, 117.1 mW, 32,889 cells at the patched synthesis, frozen
15 of 15 and goals 8 of 8 (no cell added, removed, resized or moved, 60
nets rerouted). Flat timing on the ECO layout gave func +0.042 / +0.106 ns
and shift +5.728 / +0.106 ns, the budget check passed with both sides'
margins as in release 1.4.1, and read latency, reset, block time, scan
through all 20 chains, IR sum 0.199%, the spare check (19 taken, held to the
change list) and the stricter antenna deck passed.

``make handoff`` built the 32 views of both levels in ``build/handoff/``
and ``make eco-handoff`` those of revision 1 in ``build/handoff_rev1/``,
both with manifests that name commit aea12b6ff2d2 and a clean tree, and
every receipt check passed in both::

    PASS build/eco/read_clear/eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit aea12b6ff2d2, clean tree
    PASS decoder_pool_shift_fast.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps
    cmp build/handoff/decoder_pool/decoder_pool.lef build/handoff_rev1/decoder_pool/decoder_pool.lef

The last line is the abstract check: the ECO's abstract equals the
released top's.

Not part of this run: the lock check, which needs the specification's lock
beside the project and was not applicable in the clone; the ECO's whole
sign-off with lock passing ran in the project's folder (record
eco-read-clear). The release top's DRC with the kit's extra rules was not
run again; its DEF is that of pool-r13, where it ran (record
pool-drc-extra).
