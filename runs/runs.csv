run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-p1,2026-12-21,decoder_lane,place,1.240,0.000,0.370,0,,206767,"First lane placement at 7.142 ns; 10,045 cells, 54% placed."
lane-r1,2026-12-21,decoder_lane,final,1.479,0.000,0.069,0,0,211252,"First route to GDS. The core was 55.6% full after repair, against the 62% planned."
lane-r2,2026-12-21,decoder_lane,final,1.196,0.000,0.069,0,0,211626,"Outline from the measured growth of 6%, 62% full after repair. Every layout and timing check of the sign-off passes."
pool-p1,2026-12-21,decoder_pool,place,-13.820,-317.000,-0.630,0,,3240000,"Register-port inputs timed into the clk domain; command now captured on reg_clk."
pool-p2,2026-12-21,decoder_pool,place,-1.425,-90.603,-0.596,,,2987422,"Table read data and context lookup too long; both get a register stage."
