release-1.3: make signoff and make handoff from a clean checkout
================================================================

Release 1.3 is commit e74463d. It was cloned into a new folder with an
empty build folder and built and signed off there with the two commands
that the README names, one after the other, on 15 cores. ``make ci`` ran
beside it from a second clean clone of the same commit (through
``.ci/run``, with an empty HOME) and passed in 773 s::

    git clone ... && git checkout e74463d9b4cc10930bbb7e4b603561b8a18e1996
    make signoff      (started 18:28:29 UTC, exit 0 after 4,603 s, 77 minutes)
    make handoff      (exit 0 after 115 s, ended 19:47:07 UTC)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane, with the kit's
extra DRC rules, and then on the top, flat timing of both levels, and every
project check. The end times are those of each step's last file:

=====================================  ========  ======================================
step                                   ended     verdict
=====================================  ========  ======================================
lane synthesis to GDS and views        18:30:08  (1 min 39 s)
top synthesis to ECO-stage GDS         18:39:47  (10 min)
lane sign-off, whole                   18:44:29  SIGNOFF PASS, 28 checks, 862 DRC rules
top sign-off, whole                    19:03:51  SIGNOFF OPEN, 29 checks passed, control
                                                 mutants open (pending list)
flat timing, 4 runs, budget report     19:04:17  pass
read latency, reset, scan, IR sum,     19:04:32  pass
block time, spares
stricter antenna deck                  19:44:41  pass, no marker (40 min)
partition budget check                 19:45:12  pass
=====================================  ========  ======================================

The top's sign-off ends SIGNOFF OPEN, which is not a sign-off: every check
passed but the control mutants, 12 of 20 caught against the bar of 14,
which stand in ``signoff/pending`` with their reason. Both whole runs passed
their ``record`` check against ``runs/signoff.csv``, which the whole runs of
lane-r5 and pool-r11 had written. The DEF and netlists of both levels are
byte for byte those of records lane-r5 and pool-r11 (sha256 of the top's
``7_eco.def`` 9bfed44fcb18, of its ``7_eco.v`` 29d004bf3e1f, of the lane's
``6_final.def`` 81ab646f31ce). The GDS files have the same length as those
of the records, and 2,154 bytes of the top's and 396 of the lane's differ;
they are streamed from the same DEF, and the stream writes the date into
each cell's record. Every figure below equals the README's.

========================================  ===================================
figure                                    release run
========================================  ===================================
lane: setup, func slow / hold, func fast  +1.440 / +0.082 ns
lane: setup, shift slow                   +14.971 ns
lane: clock skew / port skew              0.101 / 0.037 ns
lane: utilization, cells placed           62.2%, 11,757
lane: die                                 349,524 um2 (goal 349,600)
lane: static IR drop, power               0.129%, 16.41 mW
lane: mutants all / control               100% / 95%
lane: lines / branches                    100% / 100%
lane: sustained run (lane bench)          44,578 cycles, 0 dropped
top: setup, func slow / hold, func fast   +0.286 / +0.102 ns
top: setup, shift slow                    +5.215 ns
top: clock skew / port skew               0.488 / 0.267 ns
top: utilization, cells placed            61.8%, 51,424
top: die                                  4,907,879 um2 (goal 4,908,000)
top: static IR drop, power                0.084%, 116.43 mW
top: mutants all / control                90% / 60% (open)
top: lines / branches                     99.8% / 98.2%
top: sustained run (top bench)            44,597 cycles, 0 dropped
cells at synthesis                        lane 10,021, top 33,996
flat, func: slow setup / fast hold        +0.135 / +0.019 ns
flat, shift: slow setup / fast hold       +5.174 / +0.019 ns
flat, reg_clk: slow setup / fast hold     +18.936 / +0.168 ns
partition budgets, worst margin           top +0.286 setup, +0.166 hold;
                                          lane +1.382, +0.101 ns
read latency, every lane and bank         6 cycles (27 to 30 with four
                                          lanes on one bank)
block time, worst                         block-done beat 31 cycles, last
                                          nibble 29 (SF12 4/8)
IR-drop sum                               0.129% + 0.084% = 0.212%
scan shift                                20 chains intact, 496 x 16,
                                          1,970 x 3, 55
spare cells                               4 + 14 groups, 2,322 + 8,129 um2
stricter antenna deck                     no marker
========================================  ===================================

The run took twice the time of release 1.2's: the lane's DRC now runs the
extra rules, the top's sign-off shared the machine with ``make ci``, and
the antenna deck took 40 minutes against 17.

``make handoff`` then built the 32 views of both levels in
``build/handoff/`` from those layouts, with a manifest that names commit
e74463d9b4cc and a clean tree, and every receipt check passed::

    PASS build/flow/decoder_lane/6_final.gds: top decoder_lane
    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit e74463d9b4cc, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -2.2 ps (done_context[5] setup); clock ports clk and no other port left out
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -7.3 ps (scan_out[15] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
    PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files read alike.

Not part of this run: the top's DRC with the kit's extra rules and ``make
check-drc-assembled``, which ran on a copy of the same layout before it
(DEF sha256 9bfed44fcb18, record pool-drc-extra): the sign-off's drc passed
with no marker outside the lanes' boxes, and no marker lies inside a
lane's box of the assembled GDS. The lane's sign-off in this run ran the
extra rules on the lane's GDS and found no marker.
