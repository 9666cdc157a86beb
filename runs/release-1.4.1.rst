release-1.4.1: make signoff and make handoff from a clean checkout
==================================================================

Release 1.4.1 is commit 0e5291e. It was cloned into a new folder with an
empty build folder and built and signed off there with the two commands
that the README names, one after the other, on 15 cores. ``make ci`` ran
beside it from a second clean clone of the same commit (through
``.ci/run``, with an empty HOME) and passed in 623 s::

    git clone ... && git checkout 0e5291ee96c9...
    make signoff      (started 03:21:29 UTC, exit 0 after 4,389 s, 73 minutes)
    make handoff      (exit 0 after 117 s, ended 04:36:35 UTC)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane, with the kit's
extra DRC rules, and then on the top, flat timing of both levels, and every
project check. The end times are those of each step's last file:

=====================================  ========  ======================================
step                                   ended     verdict
=====================================  ========  ======================================
lane synthesis to GDS and views        03:22:40  (1 min 11 s)
top synthesis to ECO-stage GDS         03:31:28  (9 min)
lane sign-off, whole                   03:35:33  SIGNOFF PASS, 28 checks, 862 DRC rules
top sign-off, whole                    03:54:31  SIGNOFF OPEN, 29 checks passed, control
                                                 mutants open (pending list)
flat timing, 4 runs, budget report     03:55:05  pass
read latency, reset, scan, IR sum,     03:55:25  pass
block time, spares
stricter antenna deck                  04:33:54  pass, no marker (38 min)
partition budget check                 04:34:37  pass
=====================================  ========  ======================================

The top's sign-off ends SIGNOFF OPEN, which is not a sign-off: every check
passed but the control mutants, 12 of 20 caught against the bar of 14,
which stand in ``signoff/pending`` with their reason. Both whole runs passed
their ``record`` check against ``runs/signoff.csv``, which the whole runs of
lane-r5 and pool-r13 had written. The DEF and netlists of both levels are
byte for byte those of records lane-r5 and pool-r13 (sha256 of the top's
``7_eco.def`` c9c46b1fd6b9, of its ``7_eco.v`` 4c8c96bd4fcb, of the lane's
``6_final.def`` 81ab646f31ce). The GDS files have the same length as those
of the records, and 2,166 bytes of the top's and 528 of the lane's differ;
they are streamed from the same DEF, and the stream writes the date into
each cell's record. The flat path and budget reports equal
``runs/pool-flat-paths.rst`` and ``runs/pool-flat-budgets.rst``. Every
figure below equals the README's.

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
top: setup, func slow / hold, func fast   +0.426 / +0.127 ns
top: setup, shift slow                    +5.753 ns
top: clock skew / port skew               0.275 / 0.088 ns
top: utilization, cells placed            69.6%, 47,941
top: die                                  4,286,520 um2 (goal 4,908,000;
                                          release 1.4 at most 4,300,000)
top: static IR drop, power                0.070%, 117.09 mW
top: mutants all / control                90% / 60% (open)
top: lines / branches                     99.8% / 98.2%
top: sustained run (top bench)            44,597 cycles, 0 dropped
cells at synthesis                        lane 10,021, top 33,996
flat, func: slow setup / fast hold        +0.232 / +0.106 ns
flat, shift: slow setup / fast hold       +5.728 / +0.106 ns
flat, reg_clk: slow setup / fast hold     +18.965 / +0.168 ns
partition budgets, worst margin           top +0.586 setup, +0.045 hold;
                                          lane +1.373, +0.088 ns
read latency, every lane and bank         6 cycles
block time, worst                         block-done beat 31 cycles, last
                                          nibble 29 (SF12 4/8)
IR-drop sum                               0.129% + 0.070% = 0.199%
scan shift                                20 chains intact, 496 x 16,
                                          1,970 x 3, 55
stricter antenna deck                     no marker
========================================  ===================================

``make handoff`` then built the 32 views of both levels in
``build/handoff/`` from those layouts, with a manifest that names commit
0e5291ee96c9 and a clean tree, and every receipt check passed. The top's
abstract is 2,268 by 1,890 um::

    PASS build/flow/decoder_lane/6_final.gds: top decoder_lane
    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit 0e5291ee96c9, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -2.2 ps (done_context[5] setup); clock ports clk and no other port left out
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -2.3 ps (scan_out[7] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
    PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files read alike.

Not part of this run: the top's DRC with the kit's extra rules and ``make
check-drc-assembled``, which ran on the layout of pool-r13 before it (GDS
sha256 f7934f58c3e3, DEF the same as this run's, record pool-drc-extra):
the sign-off's drc passed with eight M3.d markers, all inside the lanes'
black boxes (``signoff/pending``, drc_assembled), and no marker lies inside
a lane's box of the assembled GDS. The lane's sign-off in this run ran the
extra rules on the lane's GDS and found no marker. The hold cells were
counted on pool-r13 (``make hold-cells``), not on this run's layout, which
has the same DEF. The whole sign-off of pool-r13 ran from a scratch
checkout with no specification lock beside it, and ``signoff run --only
lock`` in the project's folder passed; the release clone had none either,
so ``lock`` was not applicable in this run.
