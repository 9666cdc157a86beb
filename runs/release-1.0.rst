release-1.0: make signoff and make handoff from a clean checkout
================================================================

Release 1.0 is commit a6672f8 (tag ``release-1.0``). It was cloned into a
new folder with an empty build folder and built and signed off there with
the two commands that the README names, one after the other, on 15 cores
shared with a run of ``make ci`` for the first 10 minutes::

    git clone ... && git checkout a6672f88e662b83370fb0646aa408cec6922e9c7
    make signoff      (started 18:45:01 UTC, exit 0 after 4,604 s, 77 minutes)
    make handoff      (exit 0 after 144 s, ended 20:04:09 UTC)

``make signoff`` synthesized both levels, ran both flows to GDS with the
top's ECO stage, ran the sign-off command whole on the lane and then on the
top, flat timing of both levels, and every project check:

=====================================  ========  ======================
step                                   ended     verdict
=====================================  ========  ======================
lane synthesis to GDS and views        18:45:37  (30 s)
top synthesis to ECO-stage GDS         18:54:50  (9 min)
lane sign-off, whole                   19:00:59  SIGNOFF PASS, 29 checks
top sign-off, whole                    19:25:41  SIGNOFF PASS, 31 checks
flat timing, 4 runs, budget report     19:26:06  pass
read latency, reset, scan, IR sum,     19:26:23  pass
block time, spares
stricter antenna deck                  20:01:24  pass, no marker (35 min)
=====================================  ========  ======================

Both whole runs passed their ``record`` check, since every main figure lay
within 2% of ``runs/signoff.csv``, which the whole runs of record
pool-signoff2 had written. They were in fact equal. The DEF and netlists of both
levels are byte for byte those of record pool-signoff2 (sha256 of the top's
``7_eco.def`` 072d834c9a4b, of the lane's ``6_final.def`` a83221ae8849). The
GDS files differ only in the date fields of the library and structure
headers, which KLayout stamps when it streams.

========================================  ===================================
figure                                    release run
========================================  ===================================
lane: setup, func slow / hold, func fast  +1.387 / +0.086 ns
lane: setup, shift slow                   +18.862 ns
lane: clock skew / port skew              0.093 / 0.047 ns
lane: utilization, cells placed           62.2%, 11,720
lane: die                                 349,524 um2 (goal 349,600)
lane: static IR drop, power               0.116%, 16.92 mW
lane: mutants all / control               100% / 95%
lane: lines / branches                    100% / 100%
lane: sustained run (lane bench)          44,579 cycles, 0 dropped
top: setup, func slow / hold, func fast   +0.422 / +0.065 ns
top: setup, shift slow                    +5.532 ns
top: clock skew / port skew               0.222 / 0.136 ns
top: utilization, cells placed            60.6%, 46,359
top: die                                  4,907,879 um2 (goal 4,908,000)
top: static IR drop, power                0.101%, 116.97 mW
top: mutants all / control                90% / 75%
top: lines / branches                     98.1% / 96.0%
top: sustained run (top bench)            44,598 cycles, 0 dropped
cells at synthesis                        lane 10,058, top 32,414
flat, func: slow setup / fast hold        +0.313 / +0.049 ns
flat, shift: slow setup / fast hold       +5.501 / +0.049 ns
flat, reg_clk: slow setup / fast hold     +18.879 / +0.161 ns
read latency, every lane and bank         6 cycles (27 to 30 with four
                                          lanes on one bank)
block time, worst                         30 cycles (SF12 4/8); block-done
                                          beat 33
IR-drop sum                               0.116% + 0.101% = 0.217%
scan shift                                20 chains intact, 496 x 16,
                                          1,948, 1,949, 1,949, 55
spare cells                               4 + 14 groups, 2,322 + 8,129 um2
stricter antenna deck                     no marker
========================================  ===================================

``make handoff`` then built the 32 views of both levels in
``build/handoff/`` from those layouts, with a manifest that names commit
a6672f88e662 and a clean tree, and every receipt check passed::

    PASS build/flow/decoder_pool/7_eco.gds: top decoder_pool, decoder_lane x4, RM_IHPSG13_1P_256x64_c2_bm_bist x8, RM_IHPSG13_2P_256x32_c2_bm_bist x1
    manifest: 32 files, commit a6672f88e662, clean tree
    PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -1.2 ps (done_state[49] hold); clock ports clk and no other port left out
    PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -6.3 ps (scan_out[4] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
    PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files read alike.

Not part of this run: the top's DRC with the kit's extra rules, which ran
once on the same layout (record pool-drc-extra), and ``make ci``, which
passed from a clean clone of the same commit with an empty HOME in 520 s
(8.7 minutes), while this run used the machine too.
