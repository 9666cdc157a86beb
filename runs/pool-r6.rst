pool-r6: outline at the aspect limit, and placed timing after repair
====================================================================

The routed pool-r5 had a die of 2,423.04 by 2,022.30 um, an aspect of
1.198, below the 1.2 that the floorplan must keep. The outline script set
the width from the aspect and then rounded the height up to whole rows. It
now rounds the rows first, and the floorplan check judges the aspect (it
failed on the pool-r5 DEF with ``aspect: 1.1982 outside 1.2 to 1.4``). The
die is 2,426.88 by 2,022.30 um, aspect 1.2001, and the whole flow from
floorplan to GDS took 10.6 minutes on 4 threads.

Placement reports its timing before any repair, since the flow repairs
after the clock tree. There the worst paths are the read arbitration
across the hub, from one lane's read-queue head through the bank arbiters
to another lane's queue, 2.22 ns short on unbuffered wires::

    -2.223 g_lane[0].u_ingress.u_read_queue.head_valid -> g_lane[2].u_ingress.u_read_queue.head_valid

A setup repair on the placed database alone (a scratch session, not kept)
took those paths to +0.536 ns with no negative path left, so the placed
netlist is within the 5% of the period that the trial layout needed::

    worst slack max -2.223     (placed, before repair)
    worst slack max 0.536      (placed, after repair_timing -setup)

=========================  ===========  ===========
figure                     pool-r5      pool-r6
=========================  ===========  ===========
die (um)                   2423 x 2022  2427 x 2022
aspect                     1.198        1.200
placed WNS, no repair      -            -2.223
placed WNS, repaired       -            +0.536
final setup WNS, slow      +0.469       +0.532
final hold WNS, fast       +0.059       +0.120
GR overflow (tracks)       835          248
router markers             0            0
antenna faults             0            0
=========================  ===========  ===========

The clock taps put the clk registers at 1.99 ns on average and the SRAM
clock pins 0.5 ns earlier (1.46 to 1.47 ns). The whole sign-off of this
layout is recorded in pool-signoff.
