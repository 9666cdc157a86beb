lane-r7: the lane with the PHY's codeword order and payload CRC
===============================================================

The lane of release 2.1: lane-r6's flow and settings on the RTL of record
function-2.1 (soft decoder pair sums in the PHY's bit order, the expected
CRC formed from the plain CRC as the state enters ``wait_crc``), on the
outline, pins and grid of lane-r6. The lane's sign-off ran whole in the
project folder with the lock passing and ended SIGNOFF PASS (28 checks,
the kit's extra DRC rules in the run), and was run again with ``--record``.

=========================================  ==================  ==================
figure                                     lane-r6             lane-r7
=========================================  ==================  ==================
cells at synthesis                         9,959               9,969
synthesis estimate against the period      +0.06               +0.04
setup, slow corner, sign-off               +0.740              +0.733
hold, fast corner, sign-off                +0.085              +0.072
clock skew / port skew                     0.109 / 0.033       0.095 / 0.045
cell area (um2)                            213,811             214,620
utilization of the 343,384 um2 core        62.3%               62.50% (62.501)
power, typical, sustained run (mW)         18.81               18.93
of it clock (mW)                           2.76                2.98
static IR drop                             0.173%              0.140%
mutants caught, all / control              100% / 95%          100% / 95%
lines / branches covered                   100% / 100%         100% / 100%
=========================================  ==================  ==================

The utilization is 214,620 um2 of the 343,384 um2 core, 5 um2 above the
62.5% at which the design review (R22) counts a miss, so the target is
missed by that much. The change to the RTL costs nothing at synthesis
(199,562 um2 after the scan swap in both runs). The growth is in the clock
tree, which ``make cell-area`` gives at 780 um2 more than lane-r6, and is
partly taken back by the repair::

    =========================================  ==================  ==================
    class (cells, um2)                         lane-r6             lane-r7
    =========================================  ==================  ==================
    synthesis netlist after the scan swap       9,959   199,562     9,969   199,562
    resizing by the repair                        101       265       117       292
    synthesis cells that the repair took out     -459    -3,600      -457    -3,549
    logic rebuilt by the repair                     0         0        28       247
    port buffers                                  390     2,836       390     2,836
    repair buffers                              1,427     9,380     1,322     9,085
    clock tree                                    295     3,010       356     3,790
    spare cells and their tie cells               200     2,322       200     2,322
    scan output buffers                             4        29         4        29
    antenna diodes                                  1         5         1         5
    final cell area                            11,817   213,811    11,813   214,620
    =========================================  ==================  ==================

The tree builder filled fewer leaves to the fanout limit of eight. Its log
gives, for the same 1,996 sinks and the same settings::

    lane-r6  Created 295 clock buffers.  Fanout distribution = 6:2, 7:8, 8:241  Path depth 4 - 5
    lane-r7  Created 356 clock buffers.  Fanout distribution = 4:2, 5:14, 6:46, 7:118, 8:102  Path depth 6 - 7

lane-r6's flow rebuilt from commit 079eaba on this machine gave lane-r6's
figures exactly (213,811 um2, 295 clock buffers), so the difference comes
from the new netlist's placement and not from the machine. One trial with
the leaves aimed at a slew of 140 ps in place of the kit's 92.5 ps gave a
larger tree (409 buffers, 324 leaves, 215,395 um2), so the slew aim is not
what splits the leaves. A second trial with the skew bound at 0.15 ns in
place of 0.10 ns gave the same tree, buffer for buffer, and a repair that
came out 6 um2 smaller (214,614 um2), which is the repair's noise and not
a fix. Both were dropped, and no other tree setting was tried. The leaves
of both trees are equally compact (a median span of 27 to 28 um of the
sinks of a leaf at every fanout), so the builder did not split them for
distance. The lane's timing has room (+0.733 ns), and the outline is locked,
so the miss costs no die area.

The deeper tree also made the lane's registers later: the mean insertion
delay in the lane's timing views rose from 0.810 to 0.967 ns at the slow
corner and from 0.343 to 0.413 ns at the fast one, which raised the top's
hold cells (record pool-r15).

The lane's trial ECO list was written again for this netlist (the CRC
flag's port buffer is now ``output1750``) and passed the ECO stage.
