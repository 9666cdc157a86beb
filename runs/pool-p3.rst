pool-p3: candidate plans for a smaller top
==========================================

The top of release 1.3 is 2,426.88 by 2,022.30 um (4.91 mm2), and its own
cells fill under a third of what the macros leave. Two kinds of plan were
judged for a derivative outline of at most 4.3 mm2, both from the release
1.3 netlist and lane, at placement and at a global route with the route
stage's settings (layer adjustment 0.30 on Metal1 to Metal5, no clock tree
yet). pool-r11 on the same probe gives 893 tracks of overflow, against 993
in its own route stage.

Turned banks with a narrower band
---------------------------------

The plan of release 1.3 with the hub band cut from 450 um, the aspect's
lower limit then setting the width. The first trials kept the table lying
across the middle of the band:

===================================  ==========  ===================
trial                                die (mm2)   overflow (tracks)
===================================  ==========  ===================
band 250 um                          3.98        15,425 (route stage)
band 300 um                          4.19        11,384
band 324 um, placement density 0.5   4.30        9,769
band 300 um, density 0.5             4.19        9,453
band 300 um, channels 140 um         4.19        8,906
band 300 um, channels held to 30%    4.19        28,739
band 324 um, width of release 1.3    4.60        4,067
band 450 um, width 2,275 um          4.60        2,119
===================================  ==========  ===================

Every map put the overflow at the pin channels' mouths and at the ends of
the table, which lay in front of all four mouths and left 60 to 90 um above
and below it for every wire between the hub and the banks. The return data
of all eight banks goes to all four lanes' return registers, so about 512
wires leave each side of the hub there. Keeping cells out of the channels
made it worse, since the banks' own registers then stand outside them. The
table was then turned and stood in the column between the north pairs:

===================================  ==========  ===================
trial, table in the column           die (mm2)   overflow (tracks)
===================================  ==========  ===================
band 250 um, centred                 3.98        23,612
band 300 um, centred                 4.19        3,128
band 324 um, centred                 4.30        1,508
band 320 um, channels 120, centred   4.29        1,457
band 320 um, channels 120, west      4.29        1,065
band 320 um, channels 140, west      4.29        709
band 320 um, channels 140, centred   4.29        2,052
===================================  ==========  ===================

What remained ran up Metal2 and Metal4 in the first 200 um of the channels
and beside the table's pin edge. Wider channels take it, and the table
against the west pair leaves its pins the whole rest of the column. The
figures of neighbouring trials differ by a factor of two, which is the
spread of the placer's result more than of the plan, so the chosen plan
was judged again in its own route stage (pool-r12).

Unturned banks in a centre column
---------------------------------

The banks unturned (784.48 um wide), in four face-to-face pairs stacked in a
centre column with 100 um horizontal channels, the table in the middle band
and the lanes at the corners. The banks' supply pins then run upright, so
Metal5 stripes over them join TopMetal1, as the table needed before. Metal5
runs parallel to the pin edges, so no signal can cross a bank upright.
Every wire from the band to the north and south pairs climbs the strips
beside the column, between it and the lanes, and enters a channel at its
ends.

The figures
-----------

====================================  ================  ================  ================
figure                                pool-r11          turned, chosen    column
====================================  ================  ================  ================
die (um)                              2,426.88 x        2,268.00 x        2,272.80 x
                                      2,022.30          1,890.00          1,893.78
area, aspect                          4.91 mm2, 1.200   4.29 mm2, 1.200   4.30 mm2, 1.200
left by the macros                    2,668,073 um2     2,046,714 um2     2,064,376 um2
pool-r11's cells in it                29.8%             38.8%             38.5%
global route overflow                 893               709               45,244
placed setup, slow (ns)               -2.358            -1.347            -5.517
read path (SRAM out), slow (ns)       -0.030            +0.265            -0.867
failing endpoints, TNS (ns)           746, -716         556, -303         743, -1,353
lane corner to farthest mouth (um)    1,705             1,393             1,287
====================================  ================  ================  ================

The column plan was also placed at 3.98 mm2 (band 430 um): 28,911 tracks
of overflow, setup -1.610 ns and the read path at -0.539 ns. In both sizes
its overflow lies in the strips beside the column, horizontal and vertical
alike, between y 400 and 1,400 um, and the read path from the SRAM outputs
misses by 0.5 to 0.9 ns. The placed setup of
every plan misses on the dispatch and ingress paths, which the tree stage's
repair closes. The column plan was not routed.

Chosen: turned banks, a 320 um band, 140 um channels and the table turned
in the north column. The outline is set by the bank length (twice 784.48
um plus the band) and the aspect's lower limit. Below a band of about
300 um the overflow at the channel mouths grows past what the router can
take (3,128 tracks at 300 um, 23,612 at 250 um), so the band and with it
the die are limited by the crossbar's wires into the channels, not by the
top's cell area.

Pictures: ``runs/decoder_pool.png`` (the chosen plan, placed) and
``runs/pool-p3-column.png`` (the column plan at 4.30 mm2, placed).
