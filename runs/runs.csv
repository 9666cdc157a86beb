run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-p1,2026-12-21,decoder_lane,place,1.240,0.000,0.370,0,,206767,"First lane placement at 7.142 ns; 10,045 cells, 54% placed."
lane-r1,2026-12-21,decoder_lane,final,1.479,0.000,0.069,0,0,211252,"First route to GDS. The core was 55.6% full after repair, against the 62% planned."
lane-r2,2026-12-21,decoder_lane,final,1.196,0.000,0.069,0,0,211626,"Outline from the measured growth of 6%, 62% full after repair. Every layout and timing check of the sign-off passes."
pool-p1,2026-12-21,decoder_pool,place,-13.820,-317.000,-0.630,0,,3240000,"Register-port inputs timed into the clk domain; command now captured on reg_clk."
pool-p2,2026-12-21,decoder_pool,place,-1.425,-90.603,-0.596,,,2987422,"Table read data and context lookup too long; both get a register stage."
pool-r1,2026-12-21,decoder_pool,route,0.417,0.000,0.012,1136,0,2948309,"Tree against the lanes' insertion delay, SRAM clocks 0.5 ns early behind own buffers. Ten bank 5 data-out pins over their capacitance limit on the global routes."
pool-r2,2026-12-21,decoder_pool,route,-0.265,-6.884,0.100,1136,0,2961767,"Electrical and hold repair on the global routes mends the SRAM pins but costs setup; setup repair joins that round."
pool-r3,2026-12-21,decoder_pool,final,0.513,0.000,0.110,1136,0,2963514,"First GDS and whole sign-off. Fails structure, crossings (configuration), electrical (port buffers), shift recovery (reset tree) and lvs (lane GDS newer than its sign-off)."
pool-r4,2026-12-21,decoder_pool,final,0.686,0.000,0.047,1134,0,2966511,"Buffer-only tree, SRAM taps within 0.1 ns of the target, port buffers kept, reset tree bounded for shift mode. Superseded by the RTL change before its sign-off."
pool-r5,2026-12-21,decoder_pool,final,0.469,0.000,0.059,835,0,2971613,"Rebuilt on the reset stream register. Partial sign-off passes but levels; shift recovery +0.009 ns; flat fast hold -0.019 ns on two scan inputs."
pool-r6,2026-12-21,decoder_pool,final,0.532,0.000,0.120,248,0,2991851,"Outline rows rounded before the width: aspect 1.200. Placed WNS -2.22 before repair and +0.54 after a setup repair on the placed database."
pool-e1,2026-12-21,decoder_pool,eco,0.330,0.000,0.106,0,0,2991851,"One antenna diode at u_bank6 A_ADDR[3] by ECO on the routed database; whole sign-off PASS (sign-off slacks)."
lane-r3,2026-12-21,decoder_lane,final,1.230,0.000,0.062,2,0,213684,"Spare cells, one group in each quadrant; timing views from the new extraction stage; 62.2% full after repair."
pool-r7,2026-12-21,decoder_pool,eco,0.638,0.000,0.097,1062,0,2972963,"Spare cells in 14 groups, on lane-r3's views; no antenna fault for the ECO stage; the stricter antenna deck and the kit's extra DRC rules find no marker."
pool-r8,2026-12-21,decoder_pool,eco,-0.163,,-0.060,366,0,,"Release 1.0 RTL on the lane's budget views; station regions raised GR overflow to 9,898 and were dropped. Slacks are flat timing on the flow's extraction; the ECO stage's timing repair then gave +0.012 setup, -0.032 hold."
lane-r4,2026-12-21,decoder_lane,final,1.351,0.000,0.087,7,0,215008,"Block schedule of release 1.1 on the frozen outline (a first pass sized from the cells grew the die to 354,040 um2); hub and bin budgets 3.2 ns outside; 62.6% full."
pool-r9,2026-12-21,decoder_pool,eco,0.041,0.000,0.087,649,0,2997064,"Stations of release 1.1 on lane-r4's budget views; ECO stage repaired 2 setup endpoints and added 97 hold buffers; flat timing and the budget check pass."
eco-metal-pool-proof,2026-12-22,decoder_pool,eco-metal,0.144,0.000,0.087,,0,2997064,"Trial metal-only ECO on a copy of pool-r9 (out_crc_ok inverted through a spare): two nets rerouted, no marker, base layers unchanged; equivalence with the lane netlists fails on the unchanged RTL and passes on the patched one. Slacks are the stage's own."
pool-r10,2026-12-22,decoder_pool,eco,0.279,0.000,0.056,1166,0,2998448,"Register file read result without reset; three passes: the ECO stage moves a tie cell off a bank pin marker and one cell by hand, repairs slew on the routed wires, and no chain ends on a reset synchronizer; whole sign-off open on the control mutants only."
lane-r5,2026-12-22,decoder_lane,final,1.259,0.000,0.054,4,0,213627,"Two-fold leaf buffers in the tree and synthesis at max effort: 62.2% full on the frozen outline; whole sign-off with the kit's extra DRC rules passes."
pool-r11,2026-12-22,decoder_pool,eco,0.286,0.000,0.102,993,0,3033633,"On lane-r5's views; ECO stage covers Metal1 gaps and patches of each net inside its metal (12,259 rectangles) and moves no cell by name; 3,686 hold cells; slacks are the sign-off's; open on the control mutants only."
pool-p3-turned,2026-12-22,decoder_pool,place,-1.347,-302.6,,709,,2998006,"Candidate plan: turned banks, 320 um band, 140 um channels, table turned in the north column; 2,268.00 x 1,890.00 um; overflow from a global route with the route stage's settings on the placed design; chosen."
pool-p3-column,2026-12-22,decoder_pool,place,-5.517,-1352.6,,45244,,3015052,"Candidate plan: unturned banks in four face-to-face pairs in a centre column; 2,272.80 x 1,893.78 um; read path -0.867 ns; overflow in the strips beside the column; not routed."
pool-tree-trace,2026-12-22,decoder_pool,eco,,,,,,,"pool-r10 rebuilt and read beside pool-r11: the SRAM clock taps loaded upper tree nets and spread the top's arrivals by 0.46 ns; hold cells by stage and capture group."
pool-r12,2026-12-22,decoder_pool,eco,0.485,0.000,0.130,383,0,2985203,"Smaller outline 2,268.00 x 1,890.00 um, table turned in the column, 140 um channels; SRAM taps on branch buffers; 1,344 hold cells; clock skew 0.244, port skew 0.094 ns; ECO covers Metal2 gaps too; slacks are the sign-off's; open on the control mutants only."
pool-r13,2026-12-23,decoder_pool,eco,0.426,0.000,0.127,817,0,2982155,"Rebuilt from the tree stage on pool-r12's placement: each lane's clk pin gets a delay buffer so that the lane's registers clock with the top's; 1,031 hold cells, output merge 68; clock skew 0.275, port skew 0.088 ns; slacks are the sign-off's; open on the control mutants only."
eco-read-clear,2026-12-23,decoder_pool,eco,0.239,0.000,0.127,,0,2982155,"Metal revision 1 on the routed top of pool-r13 (counters that clear on read, REVISION): 19 spares, 60 nets, only Metal1 to Metal3 and Via1, Via2 change; its own sign-off OPEN on the control mutants only, frozen and goals passing; flat func setup +0.042 ns on the ILLEGAL_TAGS clear path."
release-1.5,2026-12-23,decoder_pool,eco,0.239,0.000,0.127,,0,2982155,"Clean clone of aea12b6: make -j4 signoff exit 0 in 126 min (lane PASS, top and ECO OPEN on control mutants only, every figure as records pool-r13 and eco-read-clear), eco-drc, handoff and eco-handoff passed; make ci 734 s."
trial-160,2026-12-23,decoder_pool,cts,0.246,0.000,0.099,1119,,2976298,"Both levels synthesized at 6.25 ns and taken through release 1.4.1's flow on its floorplans: no endpoint failed at either level after the tree stage's repair; flat timing on the routed layouts failed on four ready queue endpoints (-0.044 ns), closed by a setup repair margin of 0.25 ns; overflow from the route stage; flow's own slacks."
lane-r6,2026-12-23,decoder_lane,final,0.740,0.000,0.085,,0,213811,"The lane at 6.25 ns on its locked outline: 62.3% full, 183 um2 over lane-r5; slacks are the sign-off's; whole sign-off PASS."
pool-r14,2026-12-23,decoder_pool,eco,0.353,0.000,0.106,1487,0,2994676,"The top at 6.25 ns on release 1.4.1's plan with setup repaired to 0.25 ns: flat func +0.192 / +0.096 ns, 883 hold cells, 133.7 mW, clock skew 0.232, port skew 0.100 ns; overflow misses the 817-track gate, no marker after detailed routing; slacks are the sign-off's; open on the control mutants only."
release-2.0,2026-12-23,decoder_pool,eco,0.353,0.000,0.106,1487,0,2994676,"Clean clone of 02aedaf: make -j4 signoff exit 0 in 92 min (lane PASS, top OPEN on control mutants only, DEF and netlists byte for byte those of lane-r6 and pool-r14), pool-drc-extra, check-drc-assembled and handoff passed, abstracts equal release 1.4.1's; make ci 656 s."
lane-r7,2026-12-24,decoder_lane,final,0.733,0.000,0.072,,0,214620,"The lane with the PHY's codeword order and payload CRC: whole sign-off PASS; 62.50% full, 5 um2 above the 62.5% line (clock tree two levels deeper, +780 um2); slacks are the sign-off's."
pool-r15,2026-12-24,decoder_pool,eco,0.316,0.000,0.113,569,0,2992552,"The top with the register port's reset rule, without the reset tree bound: flat func +0.153 / +0.097 ns, 1,420 hold cells (the lanes' deeper tree), 133.95 mW; overflow under the 817-track gate; slacks are the sign-off's; open on the control mutants only."
release-2.1,2026-12-24,decoder_pool,eco,0.316,0.000,0.113,569,0,2992552,"Clean clone of 46cfb0f: make -j4 signoff exit 0 in 37 min (lane PASS, top OPEN on control mutants only, DEF and netlists byte for byte those of lane-r7 and pool-r15), handoff passed, abstracts equal release 2.0's; pool-drc-extra and check-drc-assembled passed; make ci 486 s."
lane-r8,2026-12-24,decoder_lane,final,0.690,0.000,0.074,,0,213916,"lane-r7's placement and tree with area recovery after the tree's repair (0.2 ns setup margin on placement wires): whole sign-off PASS with the utilization goal; 62.30% full; slacks are the sign-off's."
pool-r16,2026-12-24,decoder_pool,eco,0.236,0.000,0.109,537,0,2983538,"The top on lane-r8's views, release 2.1's flow: flat func +0.180 / +0.096 ns, 1,276 hold cells, 133.85 mW; overflow under the 817-track gate; slacks are the sign-off's; open on the control mutants only."
release-2.2,2026-12-24,decoder_pool,eco,0.236,0.000,0.109,537,0,2983538,"Clean clone of 6d9c816: make -j4 signoff exit 0 in 31 min (lane PASS with the utilization goal met, top OPEN on control mutants only, DEF and netlists byte for byte those of lane-r8 and pool-r16), handoff passed, abstracts equal release 2.1's; pool-drc-extra and check-drc-assembled passed in the project folder; make ci 407 s."
