pool-overflow-trace: the route stage's overflow in pool-r13
===========================================================

The global route of the top's route stage ended with 817 tracks of
overflow in pool-r13 (release 1.4.1), against 383 in pool-r12 (release
1.4). Both start from the same placement (``3_place.def`` sha256
e88171cb09ed), and the route stage's script is the same, so only the tree
stage differs: pool-r13 puts a delay buffer beside each lane's ``clk`` pin,
and its hold repair ran on the new clock arrivals. We read both route logs
and congestion reports, counted the cells of both tree-stage databases by
kind and place, and ran the route stage's first global route again on
copies of both tree-stage databases in a session of the place-and-route
tool: the antenna cells at the lanes, detailed placement, then
``global_route`` on Metal1 to Metal5 with the 30% adjustment on every
layer, four threads. The reruns gave 383 and 817 tracks exactly, with the
same layer figures as the logs.

Cause
-----

The difference is where the global router stopped, not more wire. Both
routes restart once on the closer Metal4 tracks (GRT-9013, Metal4 from
489,250 to 566,514 tracks) and then take overflow down round by round.
pool-r13 is lower than pool-r12 at every round of that second start. In
pool-r12 one gcell edge stayed short of tracks through all 50 rounds (a
leaf net of the tree under its wide-wire rule), so the router ran every
round and then seven more passes before that net gave up its rule. In
pool-r13 no edge was short of tracks after round 18, and the router
ended after round 22. The last round and the end of each run::

    pool-r12  [INFO GRT-9038] Overflow: 412 tracks on 338 gcell edges, 1 edges short of tracks.
    pool-r12  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_2_clk
    pool-r12  [INFO GRT-9010] 326 gcell edges exceed the adjusted capacity by 383 tracks; all have free tracks.
    pool-r13  [INFO GRT-9038] Overflow: 817 tracks on 713 gcell edges, 0 edges short of tracks.
    pool-r13  [INFO GRT-9010] 713 gcell edges exceed the adjusted capacity by 817 tracks; all have free tracks.

In both runs the overflow left is against the capacity less the 30%
adjustment, and every edge still has free tracks. The rule that ends the
rounds is not in the router's help. ``-congestion_iterations 50``, which
turns off the early end, did not change pool-r13: it ended after round 22
again with 817. Held to 22 rounds, pool-r12 ended at 557, since its one
short edge still started the passes in which nets give up their rules.

=======================================  ===============  ===============
global route, route stage                pool-r12         pool-r13
=======================================  ===============  ===============
first routes, after the restart          27,329           27,570
round 10                                 2,412            2,248
round 22                                 995              817
rounds run, passes after them            50, 7            22, 0
edges short of tracks, last round        1                0
overflow at the end (tracks)             383              817
of it Metal1 / 2 / 3 / 4 / 5             13 / 120 / 30 /  34 / 256 / 51 /
                                         167 / 53         377 / 99
on vertical edges                        287              633
tightest area (1641.6, 1281.6)           110%             113%
global route wire length (um)            5,323,921        5,224,539
global route run time                    43 s             18 s
after the hold and setup repair          398              740
detailed route, first iteration          17,190           17,162
detailed route, markers at the end       0                0
detailed route, wall time                462 s            257 s
detailed route wire length (um)          4,313,490        4,236,339
=======================================  ===============  ===============

Detailed routing cleared the overflow of both runs. pool-r13 began with
fewer violations, ended with no marker and took 56% of pool-r12's time,
on 77 mm less wire.

Where the overflow sits
-----------------------

We sorted every overflowing gcell of the two congestion reports by the
floorplan: the channels 140 um wide between the banks of a pair, their
mouths within 40 um of the band's edge, the 20 um gaps between the lanes
and the bank pairs, and the 320 um hub band. Tracks of overflow (gcells):

=============================================  ============  ============
region                                         pool-r12      pool-r13
=============================================  ============  ============
east channel, between the banks                17 (17)       179 (154)
east channel, mouths                           18 (15)       59 (50)
east channel, in the band                      107 (77)      152 (96)
east lane gaps                                 77 (24)       132 (42)
hub band, outside the channels                 68 (62)       114 (111)
between and over the bank pairs, outside       83 (66)       97 (85)
the band
west channel                                   3 (3)         34 (33)
west lane gaps                                 3 (3)         28 (14)
band ends between the lanes, lanes' edges      7 (5)         22 (17)
total                                          383 (272)     817 (602)
=============================================  ============  ============

The extra overflow sits in the east: the east channel and its mouths, the
lane gaps at ``u_lane2`` and ``u_lane3`` and the hub band, mostly on the
vertical layers (Metal2 and Metal4). The tightest area is the same gcell
window in both runs, in the east lane gap at ``u_lane2``'s corner. These
are the places that pool-r12's router was still clearing between rounds 22
and 50. Held to 22 rounds it left 39, 149 and 103 tracks in the east
channel, in its part of the band and in the east lane gaps.

What the tree stage changed
---------------------------

The tree stage of pool-r13 left fewer cells than pool-r12's, most of the
difference in hold cells at the band's ends between the lanes:

=============================================  ============  ============
tree stage (``4_cts``)                         pool-r12      pool-r13
=============================================  ============  ============
cell instances, macros left out                 45,195        45,165
movable area (um2)                             724,664       723,904
setup repair: buffers removed, inserted        5,540, 2,356  5,395, 2,230
hold misses under the 0.1 ns margin            442           220
hold cells                                     395           216
of them at the band's ends between the lanes   218           46
of them in the channels                        107           102
of them between the bank pairs, in the band,   70            68
in the lane gaps
lane clock delay buffers                       0             4
=============================================  ============  ============

The four delay buffers stand beside the lanes' ``clk`` pins at the lanes'
inner corners (``sg13g2_buf_8`` at ``u_lane0``, ``sg13g2_buf_16`` at the
other three). Their nets cross 5 of pool-r13's overflowing
gcells, which hold 18 tracks of overflow. Within 30 um of the four buffers
the reports hold 78 tracks in pool-r12 and 142 in pool-r13, 53 and 66 of
them at ``u_lane2``'s corner, where the tightest area lies in both runs.
Nothing that the tree stage added accounts for more than a small part of
the 434 extra tracks.

Fix
---

The tree stage needs no change, and the layout of pool-r13 needs none:
the extra overflow is the router's early end on a design with no edge
short of tracks, and detailed routing cleared it with no marker. The route
stage's overflow figure is not comparable between runs that end after
different numbers of rounds. Records should give it beside the edges short
of tracks in the last round and the detailed router's markers, or compare
two layouts at the same round of the log.

Not checked
-----------

The router's rule that ended pool-r13's rounds was inferred from the logs.
The help of ``global_route`` does not describe it. We did not route
pool-r13 with its lane delay buffers taken out, and we did not read the
final or ECO stages again. We also started an independent global route
of both start points with the open router (OpenROAD, the same layers and
adjustment, four threads, without timing). It took about a minute a round
on this design, and we stopped both runs before they ended, so the record
has no figure from it.
