pool-r11: the top on lane-r5, without a cell moved by name
==========================================================

The top was rebuilt from the floorplan on the views of lane-r5 (record
lane-r5). Its RTL and synthesis did not change: the netlist is byte for
byte that of pool-r10 (sha256 26e76ef7f04e). The ECO stage no longer moves
a cell by its instance name.

The notch at the pin
--------------------

With the hand move taken out of pool-r10's ECO stage, the sign-off's
routing check failed again with the same marker::

    FAIL  routing      5 of 6 items passed, 432 s
            fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt:
            net3434 at 1845.705 1014.595 um, net3434 at 1845.742 1014.595 um

The pin is A1 of an ``sg13g2_a22oi_1`` in orientation FN. Its access wire
runs on the Metal1 track at y 1014.51 um, 0.16 um wide, so its top edge lies
10 nm below the pin's upper rectangle (1845.44 to 1845.91, y 1014.60 to
1015.11). The pin's other rectangle, two patches of the router (35 by 10 nm
and 35 by 25 nm) and the Metal1 pad of the wire's via fill both gaps.
Merged, the net's Metal1 there is one polygon without hole or slot, legal
by the technology LEF, which has no notch, minimum step or same-net spacing
rule. Every a22oi_1 A1 reached on that track has the same 10 nm gap, about
1,445 accesses in the top.

The check cuts the die into tiles of seven routing cells and reads, for
each tile, every shape that reaches into a box 4.0 um larger. When that
box's edge falls between x 1845.695 and 1845.910, the tile keeps the wire,
the via and the upper pin rectangle but drops the patches and the other
rectangle, and so sees a slot of 0.010 um against the spacing of 0.18 um.
The check was run on a copy with OpenROAD's checker: with the tile edge
moved to x 1849.70 to 1849.90 it gives exactly the two markers, and at
1849.65 or 1849.95 none. Of the three tilings that the sign-off uses, only
this pin falls in such a band in all three, which is why only it showed.
The hand move worked only because the new place fell outside the bands.
The extraction before the ECO's reroute and the DEF round trip were ruled
out: net3434's shapes are the same in every DEF of the flow and in the
sign-off's own.

The ECO stage now covers, on the pin layer, every gap under the spacing
between shapes of one net with one rectangle over the gap and both its
sides, and every patch with one rectangle of at least the minimum width,
each only where the net's metal already covers it. The metal is unchanged,
and no window can split it. On pool-r10 it added 12,013 rectangles in
7,914 nets, the router left no marker, and the routing check passed
(``--only routing``, 334 s, no line in ``violations.txt``). The check's
fault stands in ``signoff/pending`` (``routing_windows``).

The new lane at the top
-----------------------

The lane's tree with two-fold leaf buffers is later: its insertion delay in
the budget views rose from 0.753 to 0.806 ns at the slow corner and from
0.330 to 0.340 ns at the fast one. The top balances its registers to the
slow figure, so at the fast corner its registers that capture lane outputs
now clock a little later against them. The tree stage found 924 hold
misses instead of 335 and added 805 hold buffers instead of 330, 3,686
hold cells in all against 1,605. Their delay at the slow corner took setup
to -0.680 ns after routing, and the ECO stage's setup repair on the
extracted wires resized 201 cells and closed it.

=============================  ===========  ===========
figure                         pool-r10     pool-r11
=============================  ===========  ===========
cells at synthesis             33,996       33,996
GR overflow (tracks)           1,166        993
router markers, route stage    0            0
setup WNS after routing        +0.441       -0.680
hold cells in the ECO netlist  1,605        3,686
ECO stage                      122 cells    257 cells added or
                               added or     resized, 12,259
                               resized,     rectangles over gaps,
                               1 cell       no cell moved
                               moved by
                               hand
=============================  ===========  ===========

Sign-off
--------

The whole sign-off of the top (``--record``, 12 cores) ended SIGNOFF OPEN:
29 checks passed, and only the control mutants are open, 12 of 20 as in
release 1.2. The RTL did not change, so the draw is the same. The routing
check passed with no cell moved by hand::

    PASS  routing      6 of 6 items passed, 698 s
    PASS  drc          3 of 3 items passed, 1267 s
    OPEN  mutants      1 of 2 items passed, 1030 s
    figures: synth_cells=33996 power_mw=116.43 setup_slack_ns=0.28579 hold_slack_ns=0.10199
    SIGNOFF OPEN decoder_pool (not signed off): 29 passed; open: mutants

===========================  ===========  ===========
figure (sign-off)            pool-r10     pool-r11
===========================  ===========  ===========
setup, func slow             +0.354       +0.286
hold, func fast              +0.108       +0.102
power                        118.8 mW     116.4 mW
static IR drop               0.078%       0.084%
utilization, cells placed    61.0%,       61.8%,
                             49,265       51,424
clock skew / port skew       0.269 /      0.488 /
                             0.068 ns     0.267 ns
flat func setup / hold       +0.199 /     +0.135 /
                             +0.095       +0.019
===========================  ===========  ===========

Flat timing in both modes at both corners, the partition budget check and
every project check pass on this layout (check notes and integration notes
give the figures). The worst flat hold, +0.019 ns, is on the top's own
output ports at the fast corner (``scan_out[16]``), not at a lane port.

The top's tree spreads its arrivals further than in pool-r10: the sign-off's
clock skew rose from 0.269 to 0.488 ns and its port skew, the spread of the
port registers about the mean arrival, from 0.068 to 0.267 ns. The clock
check passes; the cause was not traced.
