release-2.2: the lane within its utilization line, built from a clean checkout
==============================================================================

Release 2.2 is commit 6d9c816. It was cloned into a new folder with an
empty build folder and built and signed off there on 15 cores. ``make ci``
ran from a second clean clone of the same commit, through ``.ci/run`` with
an empty HOME, beside it, and passed in 407 s. The DRC runs with the kit's
extra rules ran in the project folder on its layouts of records lane-r8
and pool-r16, which the release run repeated byte for byte. The
commands::

    git clone ... && git checkout 6d9c816
    make -j4 signoff            (started 07:52:10 UTC, exit 0 after 1,850 s, 31 minutes)
    make handoff                (exit 0 after 45 s)
    make check-abstracts ABSTRACT_REFERENCE=(release 2.1's hand-off views)
    make pool-drc-extra         (project folder, 18 minutes beside other runs, exit 0)
    make check-drc-assembled    (project folder, 10 minutes, exit 0)

=====================================  ========  ==========================================
step                                   ended     verdict
=====================================  ========  ==========================================
lane synthesis to GDS and views        07:52:49  (under a minute)
top synthesis to ECO-stage GDS         07:57:23  (five minutes)
lane sign-off, whole                   08:00:01  SIGNOFF PASS, 28 checks (record 16 of
                                                 16, goal ``utilisation_pct`` met)
top sign-off, whole                    08:09:13  SIGNOFF OPEN, 29 checks passed (record
                                                 17 of 17), control mutants open
                                                 (pending list)
flat timing, budgets, project checks   08:23:01  pass; the stricter antenna deck last
=====================================  ========  ==========================================

The lock check is not applicable in a clone outside the project folder, so
each level passed one check fewer there than in the project folder.

The DEF and netlists of both levels are byte for byte those of records
lane-r8 and pool-r16 (sha256 of the lane's ``6_final.def`` 355055d8fe5a and
``6_final.v`` 25a3594c3f4c, of the top's ``7_eco.def`` 7781d0e3842f and
``7_eco.v`` 22c673d19abb). Every figure came out as in those records and
the README's first table: lane setup +0.690 / hold +0.074 ns at 62.30%
utilization, top +0.236 / +0.109 ns, flat func +0.180 / +0.096 ns, both
sides' budget margins as in pool-r16, read latency (6 cycles), block time
(31), reset, scan through all 20 chains, spares, the IR sum (0.233%) and
the stricter antenna deck (no marker). The lane's sign-off in the clone::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=2.1392e+05 ... power_mw=18.927 period_ns=6.25 setup_slack_ns=0.69045 hold_slack_ns=0.074421 ...
    SIGNOFF PASS decoder_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The top's DRC with the kit's extra rules (``make pool-drc-extra``) passed.
Its marker files held one M2.d marker (0.133 um2 of Metal2 at 1681.290
583.590) inside the black box of ``u_lane3``, which the sign-off does not
count (pending row ``drc_assembled``). ``make check-drc-assembled`` found no
marker inside a lane's box of the assembled GDS, and 42 in the 5 um of the
top around the lanes (M3.c 10, M3.d 8, M2.d 6, M5.d 6, M3.c1 4, M2.c 2,
M4.d 2, M1.d 1, M4.c 1, M5.c 1, M5.c1 1), which the top's own DRC judges
and passed.

``make handoff`` built the 32 views of both levels in ``build/handoff/``
with a manifest that names commit 6d9c816 and a clean tree, and every receipt
check passed::

    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit 6d9c81667bbb, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; ...
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -4.9 ps (bin3_sf[0] setup); ...

``make check-abstracts`` against release 2.1's hand-off views (built in the
release run of 46cfb0f) passed at both levels: the same outlines, and none
of the 399 and 362 pins missing, added or given other shapes.
