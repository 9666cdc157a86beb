lane-r8: the lane with area recovery after the tree's repair
============================================================

The lane of release 2.2: lane-r7's RTL (record function-2.1), outline,
pins, grid, placement and clock tree, with one step added to the tree
stage. Once setup and hold are repaired, the repair recovers area: it sizes
cells down and takes buffers out on paths with slack to spare while every
path keeps 0.2 ns of setup slack on the placement's wires, and hold is
repaired again after it. The lane's sign-off ran whole in the project
folder with the lock passing, the kit's extra DRC rules in the run and the
new goal ``utilisation_pct`` at most 62.5, and ended SIGNOFF PASS (29
checks). It was run again with ``--record``.

=========================================  ==================  ==================
figure                                     lane-r7             lane-r8
=========================================  ==================  ==================
cells at synthesis                         9,969               9,969
setup, slow corner, sign-off               +0.733              +0.690
hold, fast corner, sign-off                +0.072              +0.074
clock skew / port skew                     0.095 / 0.045       0.087 / 0.038
cell area (um2)                            214,620             213,916
utilization of the 343,384 um2 core        62.50% (62.501)     62.30% (62.296)
goal ``utilisation_pct`` at most 62.5      not in the limits   met
clock tree buffers / area (um2)            356 / 3,790         356 / 3,790
mean clock arrival in the views, slow /    0.967 / 0.413       0.969 / 0.414
fast (ns)
power, typical, sustained run (mW)         18.93               18.93
of it clock (mW)                           2.98                2.99
static IR drop                             0.140%              0.138%
mutants caught, all / control              100% / 95%          100% / 95%
lines / branches covered                   100% / 100%         100% / 100%
=========================================  ==================  ==================

``make cell-area`` splits the area by what put each cell there::

    =========================================  ==================  ==================
    class (cells, um2)                         lane-r7             lane-r8
    =========================================  ==================  ==================
    synthesis netlist after the scan swap       9,969   199,562     9,969   199,562
    resizing by the repair                        117       292        36        76
    synthesis cells that the repair took out     -457    -3,549      -624    -5,160
    logic rebuilt by the repair                    28       247       185     1,588
    port buffers                                  390     2,836       390     2,836
    repair buffers                              1,322     9,085     1,305     8,872
    clock tree                                    356     3,790       356     3,790
    spare cells and their tie cells               200     2,322       200     2,322
    scan output buffers                             4        29         4        29
    antenna diodes                                  1         5         0         0
    final cell area                            11,813   214,620    11,785   213,916
    =========================================  ==================  ==================

The recovery takes 698 um2 out of the tree stage's result (214,614 to
213,916 um2), most of it by replacing synthesis cells with smaller logic.
The routed lane's setup slack falls by 0.043 ns; hold, skew and power stay
where they were. The lane's views give the same clock arrival, so the top
sees the same lane clock as on lane-r7.

Trials on the tree stage
------------------------

All trials ran in one session of the layout tool on lane-r7's placement
(``3_place``), each setting built and repaired as the tree stage does and
then taken back, so that the area after repair and the setup slack on the
placement's wires (WNS) are comparable. The first row repeats lane-r7's
stage exactly.

==============================================  =======  =====  =============  =========  ======
tree setting (the stage's own, plus)            buffers  depth  latency (ps)   area um2   WNS ns
==============================================  =======  =====  =============  =========  ======
as lane-r7                                      356      6-7    1,061-1,119    214,614    +0.342
largest leaf span 50 um                         476      5-6    1,117-1,187    216,184    +0.511
largest leaf span 80 um                         357      6-7    1,230-1,280    215,473    +0.500
largest leaf span 120 um                        353      6-7    1,225-1,264    215,678    +0.542
buffer distance 100 um                          432      10-11  1,346-1,381    216,692    +0.191
buffer distance 200 um                          416      8-10   1,367-1,427    216,224    +0.532
no inverters                                    361      6-7    1,036-1,096    214,823    +0.547
buffers 2, 4 and 8 only                         404      5-6    1,134-1,215    215,462    +0.463
tree buffer 4-fold                              398      6-8    1,480-1,514    215,219    +0.286
tree buffer 8-fold                              423      6-7    1,121-1,165    216,703    +0.487
slew aim 105 ps                                 485      5-6    1,027-1,097    216,048    +0.488
slew aim 120 ps                                 411      6-8    1,000-1,050    215,046    +0.350
slew aim scaled 0.5 / 0.7 / 0.8 / 0.9           412 /    5-9    1,077-1,344    214,676    +0.393
                                                419 /                          to         to
                                                361 /                          216,193    +0.525
                                                381
no non-default rule, skew bound 0.20 ns, no     356      6-7    1,061-1,119    214,614    +0.342
wait between trees, leaf load derate 0.5 or                                               to
0.8 (each alone)                                                                          +0.423
==============================================  =======  =====  =============  =========  ======

No tree setting gave a smaller lane after repair. Every other tree was
larger or deeper, or both. The leaves' fill (fanout 8 on 102 of 284 leaves)
follows from the tree builder's balancing on this placement, not from a
setting that the flow passes, so the tree was left as it is.

The recovery was tried after the stage's repair on lane-r7's tree:

==============================================  =========  ======
area recovery after setup and hold repair       area um2   WNS ns
==============================================  =========  ======
none (lane-r7)                                  214,614    +0.342
no setup margin (10, 30 or 100% of paths)       214,018    +0.187
setup margin 0.15 ns                            214,172    +0.289
setup margin 0.20 ns                            213,916    +0.346
setup margin 0.20 ns, logic not rebuilt         214,175    +0.335
setup margin 0.25 ns                            214,473    +0.341
setup margin 0.30 ns                            214,614    +0.342
==============================================  =========  ======

The margin of 0.20 ns gave the smallest lane and kept the stage's setup
slack, so the flow takes it. The areas do not fall steadily with the
margin, since each recovery rebuilds different cones of logic. Hold
repair after the recovery found no endpoint to mend in any trial.

Not done: the lane's tree still has two levels more than lane-r6's, and
its later clock still sets the top's tree (record pool-r16).
