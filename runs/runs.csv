run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane-r1,2026-12-21,decoder_lane,final,1.479,0.000,0.069,0,0,211252,"First route to GDS. The core was 55.6% full after repair, against the 62% planned."
lane-r2,2026-12-21,decoder_lane,final,1.196,0.000,0.069,0,0,211626,"Outline from the measured growth of 6%, 62% full after repair. Every layout and timing check of the sign-off passes."
