release-1.1: make signoff and make handoff from a clean checkout
================================================================

Release 1.1 is commit bcd0368. It was cloned into a new folder with an
empty build folder and built and signed off there with the two commands
that the README names, one after the other, on 15 cores, shared from its
4th to its 14th minute with a run of ``make ci``::

    git clone ... && git checkout bcd0368784cf22ccc52a4c0e5ae60ef11b3e18ff
    make signoff      (started 00:37:30 UTC, exit 0 after 4,619 s, 77 minutes)
    make handoff      (exit 0 after 146 s, ended 01:56:55 UTC)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane and then on the
top, flat timing of both levels, and every project check:

=====================================  ========  ======================================
step                                   ended     verdict
=====================================  ========  ======================================
lane synthesis to GDS and views        00:38:14  (45 s)
top synthesis to ECO-stage GDS         00:49:28  (11 min)
lane sign-off, whole                   00:55:35  SIGNOFF PASS, 28 checks
top sign-off, whole                    01:20:05  SIGNOFF OPEN, 29 checks passed, control
                                                 mutants open (pending list)
flat timing, 4 runs, budget report     01:20:31  pass
read latency, reset, scan, IR sum,     01:20:52  pass
block time, spares
stricter antenna deck                  01:54:05   pass, no marker (33 min)
partition budget check                 01:54:30   pass
=====================================  ========  ======================================

The top's sign-off ends SIGNOFF OPEN, which is not a sign-off: every check
passed but the control mutants, 12 of 20 caught against the bar of 14,
which stand in ``signoff/pending`` with their reason (bench notes). Both
whole runs passed their ``record`` check, since every main figure lay
within 2% of ``runs/signoff.csv``, which the whole runs of record pool-r9
had written; they were in fact equal. The DEF and netlists of both levels
are byte for byte those of records lane-r4 and pool-r9 (sha256 of the top's
``7_eco.def`` 2361e129aaf5, of the lane's ``6_final.def`` 81be870abf73).

========================================  ===================================
figure                                    release run
========================================  ===================================
lane: setup, func slow / hold, func fast  +1.547 / +0.088 ns
lane: setup, shift slow                   +14.928 ns
lane: clock skew / port skew              0.075 / 0.032 ns
lane: utilization, cells placed           62.6%, 11,898
lane: die                                 349,524 um2 (goal 349,600)
lane: static IR drop, power               0.122%, 17.05 mW
lane: mutants all / control               100% / 95%
lane: lines / branches                    100% / 100%
lane: sustained run (lane bench)          44,578 cycles, 0 dropped
top: setup, func slow / hold, func fast   +0.452 / +0.121 ns
top: setup, shift slow                    +5.589 ns
top: clock skew / port skew               0.333 / 0.142 ns
top: utilization, cells placed            61.1%, 48,895
top: die                                  4,907,879 um2 (goal 4,908,000)
top: static IR drop, power                0.107%, 118.98 mW
top: mutants all / control                90% / 60% (open)
top: lines / branches                     99.8% / 98.2%
top: sustained run (top bench)            44,597 cycles, 0 dropped
cells at synthesis                        lane 10,226, top 33,076
flat, func: slow setup / fast hold        +0.315 / +0.101 ns
flat, shift: slow setup / fast hold       +5.561 / +0.101 ns
flat, reg_clk: slow setup / fast hold     +18.847 / +0.170 ns
partition budgets, worst margin           top +0.453 setup, +0.076 hold;
                                          lane +1.476, +0.098 ns
read latency, every lane and bank         6 cycles (27 to 30 with four
                                          lanes on one bank)
block time, worst                         block-done beat 31 cycles, last
                                          nibble 29 (SF12 4/8)
IR-drop sum                               0.122% + 0.107% = 0.229%
scan shift                                20 chains intact, 496 x 16,
                                          1,970 x 3, 55
spare cells                               4 + 14 groups, 2,322 + 8,129 um2
stricter antenna deck                     no marker
========================================  ===================================

``make handoff`` then built the 32 views of both levels in
``build/handoff/`` from those layouts, with a manifest that names commit
bcd0368784cf and a clean tree, and every receipt check passed::

    PASS build/flow/decoder_lane/6_final.gds: top decoder_lane
    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit bcd0368784cf, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -1.9 ps (done_state[19] setup); clock ports clk and no other port left out
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -7.1 ps (scan_out[4] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
    PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files read alike.

Not part of this run: the top's DRC with the kit's extra rules, which ran
once beside it on a copy of the same layout and found no marker (record
pool-drc-extra), and ``make ci``,
which passed from a clean clone of b06a0bc (this commit with documents and
comments added) with an empty HOME in 607 s.
