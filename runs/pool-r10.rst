pool-r10: the top with the register file's read result kept through a reset
===========================================================================

The register file no longer resets its read result (record
test-mode-reset-probe, design review C21), so the top was rebuilt from
synthesis on the lane views of lane-r4, which did not change. Synthesis
gave 33,996 cells by the sign-off's count, against 33,076 for pool-r9. The
change itself is 32 flip-flops without a reset; where the other 900 cells
came from was not traced.

The first pass showed three faults of the flow, none of the RTL.

The route stage left one Metal2 spacing marker at bank 2's pin edge,
between the address net of ``A_ADDR[2]`` and the tie net of
``A_BIST_ADDR[3]``, whose tie cell sat 10 um from the pins and ran its wire
in on Metal1 between two address pins. The ECO stage's incremental route
kept it, and the stage did not fail on it, so the layout went on to
sign-off with the marker::

    violation type: Metal Spacing
        srcs: net:net4526 net:net17366
        bbox = (1599.5000, 1633.7350) - (1599.7000, 1633.9100) on Layer Metal2

On scratch copies of the routed top, rerouting both nets, or those two and
the four other nets with pins within 2 um, or the address and tie nets one
after the other in either order, always left a marker between the tie net
and one of its neighbours. Moving the tie cell by 10 to 15 um, north, south
or east, let each try route clean. The ECO stage now reroutes every net that
the route stage's report names, moves a tie cell on such a net 10 um further
from its load, and fails when the router leaves any marker.

The whole sign-off then failed two checks::

    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n to u_reset_sync.release_stages[0]: stage 1 of 2 (u_reset_sync.release_stages[0])
            must feed one flip-flop of its own clock and nothing else, and feeds scan_out[17], u_reset_sync.release_stages[1]
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst remap22534/B1 2.696 ns (at most 2.507), _44004_/B 2.689 ns (at most 2.507)

The scan plan keeps a synchronizer's first stage off the end of a chain,
but its pattern named only the two-flop synchronizers' ``first_stage``, and
this placement put the reset synchronizer's first stage last on chain 17
(design review C22). The pattern now names ``release_stages[0]`` too. The
slew misses were on long routed nets that the global-route estimates had
kept under the limit, so the ECO stage now runs the slew and load repair on
the extracted wires before the timing repair. Both changes are in the flow,
and the second pass rebuilt the top from the floorplan.

In the second pass the ECO stage moved the same tie cell and routed clean,
its slew repair resized 2 cells and added 3 buffers, and the sign-off's
electrical check passed. The crossing check failed as before: the new
pattern, written with ``?`` for the brackets, matched no instance, because
the database keeps the brackets of these names escaped
(``u_reset_sync.release_stages\[0\]$_DFF_PN0_``). Until it was stopped, that
sign-off run passed every other check it reached, drc, lvs, ir, routing and
gatesim among them. The pattern was written again to match the escaped
names, and a third pass rebuilt the top from the floorplan. Its chains end
on the context engine's enable, a station's reservation flag, a station
buffer entry and the register port's command, and this time the route stage
itself left no marker.

The third pass's whole sign-off passed every check but two. The control
mutants stand as before (pending list). The routing check, which reads the
routes back from DEF and runs the router's rule check on them, found a
Metal1 notch of one net at a standard cell's pin::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt:
            net3434 at 1845.705 1014.595 um, net3434 at 1845.742 1014.595 um

The router's own check had passed that net, and so did the kit's DRC deck
in the same sign-off run. The route carries the two small access patches
that 324 other pins of the top carry without complaint, and rerouting the
net gave the same patches. On a scratch copy, moving the pin's cell
(``_45103_``) 5.76 um east to the next free site, and rerouting its nets,
passed the routing check (``signoff run`` with ``--only routing`` on a copy
of the configuration that names the scratch DEF). The ECO stage now holds a
short list of cells moved by hand, each with its reason, and this is its
one entry.

With that entry the ECO stage reran alone, and the whole sign-off of the
top (``--record``, 12 jobs) ended SIGNOFF OPEN: 29 checks passed, and only
the control mutants are open, as in release 1.1. Flat timing, the budget
check, the IR-drop sum, the scan shift and the stricter antenna deck passed
on the same layout.

===========================  ===========  ===========
figure                       pool-r9      pool-r10
===========================  ===========  ===========
cells at synthesis           33,076       33,996
GR overflow (tracks)         649          1,166
router markers, route stage  0            0 (third pass)
ECO stage                    102 buffers  122 cells added or
                             and 45       resized, 1 cell
                             resized      moved by hand
top setup, func slow         +0.452       +0.354
top hold, func fast          +0.121       +0.108
top power                    118.98 mW    118.80 mW
top static IR drop           0.107%       0.078%
flat setup, func slow        +0.315       +0.199
flat hold, func fast         +0.101       +0.095
worst top-side budget        +0.453       +0.634
margin, setup
worst top-side budget        +0.076       +0.092
margin, hold
mutants all / control        27 / 12      27 / 12
===========================  ===========  ===========

The flow's slacks at the ECO stage's input (+0.279 ns setup and +0.056 ns
hold against the budget views) are those in the run table. Not run on this
layout: the DRC with the kit's extra rules.
