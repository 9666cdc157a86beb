pool-r8: the top's flow on budget views, station regions tried and dropped
==========================================================================

Flat timing of release 1.0 showed the top's side of the lane ports
overrunning its 2.86 ns by up to 2.57 ns, while the top's own flow saw
positive slack on those paths. The flow timed them through the lane's real
views, so it took the lane's spare time as its own. In these runs the top's
flow read budget views of the lane instead, whose port arcs carry the
lane's share of the period (integration notes, "Partition budgets"). The
RTL and the lane were still those of release 1.0, and the lane's budgets
still gave the outside 2.86 ns.

Station regions
---------------

The first run also held each lane's stations (crossbar ingress, read
return, done stage, bin stations, the output merge's input stage and every
register within buffers of a lane pin) in a 500 by 250 um region of the
middle band at the lane's inner corner. Placement failed at once on the
dispatch: its block slots had been pulled to the four corners, and the
check of the four pops against each other then crossed the die::

    slot_context[11] -> slot_context[9]   -3.043 ns (placement)

With the dispatch left out, the tree stage met the budgets (+0.257 ns), but
global routing overflowed on 15,692 tracks, worst in the 20 um gap between
lane 0's east edge and the first north bank, where the lane's rd, done and
blk pins come down into the band (139% of what detailed routing can fill).
We stopped that run in detailed routing and compared three placements at
global route after the tree, with the same repair as the route stage:

=======================  ==============  ===============  ======================
regions                  GR overflow     tightest gcell   worst lane-port slack
=======================  ==============  ===============  ======================
none                     366             102%             -0.003 (wr, u_lane2)
700 x 360 um, all        9,898           152%             -0.180 (rd, u_lane2)
700 x 360 um, return,    5,602           151%             -0.264 (rd, u_lane1)
done, skid, merge only
=======================  ==============  ===============  ======================

Every variant of the regions crowded that gap and left the lane ports worse,
because the budget views already make the timing-driven placer and the
repair hold each station's wire within the top's share. The regions were
dropped, and no placement guidance is used.

Flat timing
-----------

The run without regions went on to the ECO stage in 16 minutes, of which
the detailed route took 12. On the flow's own extraction, flat timing
failed in two places that the flow had seen as met:

.. code-block:: text

   slot_context[11] -> u_block_dispatch.blk_sf[0]    setup -0.163 ns   func slow
   scan_in[18] -> u_context_engine.fill_column[153]  hold  -0.060 ns   func fast

The setup miss is inside the dispatch, which the route stage had repaired
on global-route estimates. The hold miss is at the head of one of the top's
own chains: flat timing counts the port's 0.036 ns from the mean clock
arrival over the lanes' registers too, about 0.1 ns before the top's own,
and detailed routing had moved the tree's arrivals. The ECO stage now
extracts the routed wires and repairs setup and hold on them with a margin
of 0.05 ns. On this layout it added 118 hold buffers and resized 139 cells
in two minutes, and flat setup went to +0.012 ns, but the chain heads still
missed hold by 0.032 ns. In functional mode the scan ports carry no data,
so their minimum input delay is now the 0.2 ns of the other inputs and of
shift mode.

These layouts were not signed off. Their flat figures come from the flow's
own extraction, not the sign-off's.
