lane-r6: the lane at 6.25 ns on its locked outline
==================================================

The lane of the 160 MHz grade: the lane's RTL of release 1.4.1 (metal
revision 1 changed only the top), synthesized at 6.25 ns with the lane's own
settings and taken through the lane's flow unchanged, on the outline, pins
and grid of lane-r5. The lane's sign-off ran whole in the project folder
with the lock passing and ended SIGNOFF PASS (28 checks, the kit's extra DRC
rules in the run, goal ``period_ns`` at most 6.25 met).

=========================================  ==================  ==================
figure                                     lane-r5 (7.142 ns)  lane-r6 (6.25 ns)
=========================================  ==================  ==================
cells at synthesis                         10,021              9,959
synthesis estimate against the period      +0.18               +0.06
setup, slow corner, sign-off               +1.440              +0.740
hold, fast corner, sign-off                +0.082              +0.085
clock skew / port skew                     0.101 / 0.037       0.109 / 0.033
cell area (um2)                            213,627             213,811
utilization of the 343,384 um2 core        62.2%               62.3%
power, typical, sustained run (mW)         16.41               18.81
of it clock (mW)                           2.39                2.76
static IR drop                             0.129%              0.173%
mutants caught, all / control              100% / 95%          100% / 95%
=========================================  ==================  ==================

Synthesis met 6.25 ns with fewer cells than lane-r5 at 7.142 ns, so the
lane did not upsize across the board. ``make cell-area`` gives 183 um2 more
than lane-r5, nearly all in repair buffers (9,380 against 9,259 um2) and in
fewer cells taken out by the repair (-3,600 against -4,189 um2), against
597 um2 less at synthesis::

    =========================================  ==================  ==================
    class (cells, um2)                         lane-r5             lane-r6
    =========================================  ==================  ==================
    synthesis netlist after the scan swap      10,021   200,159     9,959   199,562
    resizing by the repair                         95       245       101       265
    synthesis cells that the repair took out     -530    -4,189      -459    -3,600
    port buffers                                  390     2,834       390     2,836
    repair buffers                              1,378     9,259     1,427     9,380
    clock tree                                    293     2,963       295     3,010
    spare cells and their tie cells               200     2,322       200     2,322
    scan output buffers                             4        29         4        29
    antenna diodes                                  1         5         1         5
    final cell area                            11,757   213,627    11,817   213,811
    =========================================  ==================  ==================

The lane's routed setup of +0.740 ns is above the plan's estimate of about
+0.55 ns. Power rises by 14.6%, the ratio of the clock rates, since the
sustained run does the same work in each cycle.

Not done: the lane's trial ECO list was written again for this netlist
(the CRC flag's port buffer is now ``output1812``) and passed the ECO stage,
but the lane's flow was not run at other settings.
