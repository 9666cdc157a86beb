release-1.2: make signoff and make handoff from a clean checkout
================================================================

Release 1.2 is commit 0693897. It was cloned into a new folder on a newly
set-up machine with an empty build folder, and built and signed off there
with the two commands that the README names, one after the other, on 15
cores. A first try of the top's DRC with the kit's extra rules shared the
machine for three minutes while the top's ECO stage and the lane's sign-off
ran; it stopped at its start, since the main checkout had no lane report
yet::

    git clone ... && git checkout 069389791da1e69b3bd6b3be6910cc7472f2e929
    make signoff      (started 09:34:12 UTC, exit 0 after 2,345 s, 39 minutes)
    make handoff      (exit 0 after 49 s, ended 10:14:06 UTC)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane and then on the
top, flat timing of both levels, and every project check. The end times are
those of each step's last file:

=====================================  ========  ======================================
step                                   ended     verdict
=====================================  ========  ======================================
lane synthesis to GDS and views        09:34:29  (17 s)
top synthesis to ECO-stage GDS         09:42:25  (8 min)
lane sign-off, whole                   09:44:59  SIGNOFF PASS, 28 checks
top sign-off, whole                    09:55:10  SIGNOFF OPEN, 29 checks passed, control
                                                 mutants open (pending list)
flat timing, 4 runs, budget report     09:55:24  pass
read latency, reset, scan, IR sum,     09:55:33  pass
block time, spares
stricter antenna deck                  10:13:03  pass, no marker (17 min)
partition budget check                 10:13:17  pass
=====================================  ========  ======================================

The run took half the time of release 1.1's, which shared its machine with
a run of ``make ci`` and whose antenna deck took 33 minutes.

The top's sign-off ends SIGNOFF OPEN, which is not a sign-off: every check
passed but the control mutants, 12 of 20 caught against the bar of 14,
which stand in ``signoff/pending`` with their reason (bench notes). Both
whole runs passed their ``record`` check against ``runs/signoff.csv``,
which the whole runs of lane-r4 and pool-r10 had written. The DEF and
netlists of both levels are byte for byte those of records lane-r4 and
pool-r10 (sha256 of the top's ``7_eco.def`` 8be963a9f15e, of its
``7_eco.v`` 2e88cafded8c, of the lane's ``6_final.def`` 81be870abf73), and
every figure below equals the README's.

========================================  ===================================
figure                                    release run
========================================  ===================================
lane: setup, func slow / hold, func fast  +1.547 / +0.088 ns
lane: setup, shift slow                   +14.928 ns
lane: clock skew / port skew              0.075 / 0.032 ns
lane: utilization, cells placed           62.6%, 11,898
lane: die                                 349,524 um2 (goal 349,600)
lane: static IR drop, power               0.121%, 17.05 mW
lane: mutants all / control               100% / 95%
lane: lines / branches                    100% / 100%
lane: sustained run (lane bench)          44,578 cycles, 0 dropped
top: setup, func slow / hold, func fast   +0.354 / +0.108 ns
top: setup, shift slow                    +5.322 ns
top: clock skew / port skew               0.269 / 0.068 ns
top: utilization, cells placed            61.0%, 49,265
top: die                                  4,907,879 um2 (goal 4,908,000)
top: static IR drop, power                0.078%, 118.80 mW
top: mutants all / control                90% / 60% (open)
top: lines / branches                     99.8% / 98.2%
top: sustained run (top bench)            44,597 cycles, 0 dropped
cells at synthesis                        lane 10,226, top 33,996
flat, func: slow setup / fast hold        +0.199 / +0.095 ns
flat, shift: slow setup / fast hold       +5.280 / +0.095 ns
flat, reg_clk: slow setup / fast hold     +18.840 / +0.169 ns
partition budgets, worst margin           top +0.634 setup, +0.092 hold;
                                          lane +1.443, +0.090 ns
read latency, every lane and bank         6 cycles (27 to 30 with four
                                          lanes on one bank)
block time, worst                         block-done beat 31 cycles, last
                                          nibble 29 (SF12 4/8)
IR-drop sum                               0.121% + 0.078% = 0.200%
scan shift                                20 chains intact, 496 x 16,
                                          1,970 x 3, 55
spare cells                               4 + 14 groups, 2,322 + 8,129 um2
stricter antenna deck                     no marker
========================================  ===================================

``make handoff`` then built the 32 views of both levels in
``build/handoff/`` from those layouts, with a manifest that names commit
069389791da1 and a clean tree, and every receipt check passed::

    PASS build/flow/decoder_lane/6_final.gds: top decoder_lane
    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit 069389791da1, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -1.9 ps (done_state[19] setup); clock ports clk and no other port left out
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -2.5 ps (scan_out[0] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
    PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files read alike.

Not part of this run: the top's DRC with the kit's extra rules, which ran
beside it on a copy of the same layout (record pool-drc-extra), and ``make
ci`` (README, "Building and testing").
