pool-r12: the top on the smaller outline
========================================

The top was rebuilt from its floorplan on the chosen plan of pool-p3: a die
of 2,268.00 by 1,890.00 um (4.29 mm2, aspect 1.200) with a 320 um hub band,
140 um pin channels and the context table turned in the column between the
north pairs. The RTL, the netlist (sha256 26e76ef7f04e) and the lane
(lane-r5) did not change. The tree stage hangs each SRAM tap on a branch
buffer at the tree net's driver (record pool-tree-trace), and the ECO stage
now covers same-net gaps on Metal2 as well as on Metal1.

The first build of this layout stopped at the sign-off's netlist checks: the
branch buffer and its net had one name, which the netlist reader refuses::

    ERROR rtl  ... final.v:189509: ERROR: Cannot add cell `\u_bank0_u_sram_A_CLK_branch'

The net is now named with a ``_net`` suffix. The rebuild from the tree
stage gave the same global route and the same figures up to the ECO stage.

Clock tree
----------

The tree stage took the SRAM clock pins to 1.13 to 1.21 ns against a
target of 1.212 ns, with the registers at 1.712 ns on average at the slow
corner (placement estimates). The climb used nets of levels 2 to 4, as in
pool-r11, but the tree nets now see a buffer input each. On the final
layout with its extracted parasitics:

==================================  =================  =================  =================
clock arrivals (ns)                 pool-r10           pool-r11           pool-r12
==================================  =================  =================  =================
``clk`` registers, slow             1.750 to 2.046     2.054 to 2.601     1.740 to 2.011
lane registers, slow (mean)         1.704              1.902              1.765
``clk`` registers, fast             0.743 to 0.916     0.903 to 1.256     0.736 to 0.871
lane registers, fast (mean)         0.766              0.796              0.789
top after lanes, fast (mean)        +0.04              +0.29              +0.01
port registers, slow                1.778 to 1.921     2.064 to 2.548     1.743 to 1.830
==================================  =================  =================  =================

Hold cells
----------

The tree stage found 442 hold misses under its 0.1 ns margin and added 393
hold cells (pool-r10 335 and 330, pool-r11 924 and 805). ``make hold-cells``
counts the cells of every stage and the pins each serves:

==============================  ========  ========  ========
hold cells                      pool-r10  pool-r11  pool-r12
==============================  ========  ========  ========
tree stage                      332       815       395
route stage                     1,177     2,828     719
ECO stage                       96        43        230
in the final layout             1,605     3,686     1,344
done stages                     493       1,138     427
crossbar ingress                649       1,495     497
output merge                    131       520       201
block manager                   90        213       39
other top registers             61        140       31
bank SRAM inputs                37        107       38
context table inputs            73        48        47
lane input pins                 61        0         56
output ports                    10        25        8
==============================  ========  ========  ========

The four groups that the taps' spread explained hold 1,164 cells, against
1,363 in pool-r10 and 3,366 in pool-r11. Three of them are under pool-r10's
counts. The output merge is not: 201 cells against 131, of which the ECO
stage added 56 with its 0.05 ns margin on the extracted wires. Its
registers clock 0.034 ns after the lanes' at the fast corner, as in
pool-r10 (0.035 ns), so the spread does not explain the difference. The
merge's 201 cells all sit on paths launched by the east lanes (91 from
``u_lane2``, 110 from ``u_lane3``), against 116 of pool-r10's 131, and the
flat timing gives the same offset between those lanes' registers and the
merge's at the fast corner in both releases (about 0.09 ns). The path
delays from the east lanes' ``pkt_`` outputs are a likely cause that was not
traced.

Layout
------

===============================  ===========  ===========
figure                           pool-r11     pool-r12
===============================  ===========  ===========
die (mm2)                        4.91         4.29
GR overflow (tracks)             993          383
router markers, route stage      0            0
setup WNS after routing (ns)     -0.680       +0.421
hold WNS after routing (ns)                   +0.058
Metal1 rectangles over gaps      12,259       12,173
Metal2 rectangles over gaps                   21,701
===============================  ===========  ===========

The Metal2 query found 21,701 same-net gaps and patches under the spacing
in 12,745 nets. Each is covered by one rectangle inside the net's own metal, as on
Metal1, so the metal does not change.

Sign-off
--------

The whole sign-off of the top (``--record``, 10 cores, 21 minutes) ended
SIGNOFF OPEN: 29 checks passed, and only the control mutants are open, 12
of 20 as in release 1.3, since the RTL and the bench did not change::

    PASS  clocks       16 of 16 items passed, 481 s
    PASS  routing      6 of 6 items passed, 637 s
    PASS  drc          3 of 3 items passed, 1073 s
    OPEN  mutants      1 of 2 items passed, 1236 s
    SIGNOFF OPEN decoder_pool (not signed off): 29 passed; open: mutants

=============================  ================  ================  ================
figure (sign-off)              pool-r10          pool-r11          pool-r12
=============================  ================  ================  ================
die (um2)                      4,907,879         4,907,879         4,286,520
setup, func slow               +0.354            +0.286            +0.485
hold, func fast                +0.108            +0.102            +0.130
clock skew / port skew (ns)    0.269 / 0.068     0.488 / 0.267     0.244 / 0.094
power (mW)                     118.8             116.43            117.09
of it the top's clock tree                       13.07             13.63
of it the hold cells                             0.02              0.01
static IR drop                 0.078%            0.084%            0.070%
utilization, cells placed      61.0%, 49,265     61.8%, 51,424     69.6%, 48,189
flat func setup / hold         +0.199 / +0.095   +0.135 / +0.019   +0.295 / +0.108
=============================  ================  ================  ================

Power is taken at the typical corner on the sustained run. The lanes give
65.64 mW of it in every release. The tree's share is the tree buffers and
the SRAM taps: 1,006 tree buffers against 901, and 0.50 mW in the taps and
their branch buffers against 0.15. The hold cells sit on paths that switch
little, so their share is tiny. The top's power is 0.67 mW over pool-r11's.

Utilization counts the macros. The top's own cells, 745,395 um2, fill
36.4% of what the macros leave. Flat timing of both levels passes in both
modes at both corners. The worst flat hold, +0.108 ns at the fast corner, is
now inside the lanes (deinterleaver to block buffer), and the top's own
ports keep more. The partition budget check passes: the top's side keeps
+0.487 ns for setup and +0.093 ns for hold, the lane's side +1.376 and
+0.090 ns. Read latency, block time, four-state reset, scan shift, spare
cells, the IR-drop sum (0.199%) and the stricter antenna deck (no marker,
37 minutes) pass. The top's DRC with the kit's extra rules passed with no
marker outside the lanes, and no marker lies inside a lane's box of the
assembled GDS (record pool-drc-extra). ``make handoff`` built the views of
the new outline (abstract 2,268 by 1,890 um) and every receipt check passed.
