pool-r7: spare cells, the lane's new views, and the stricter antenna deck
=========================================================================

The top was rebuilt from placement on the lane of lane-r3, with fourteen
groups of spare cells (350 gates and 350 tie cells, 8,129 um2). Each group
sits beside the logic that a late fix would most likely touch: the two
halves of the block manager, each lane's crossbar ingress, the bin stations
of lanes 0 and 1 and of lanes 2 and 3, the output merge, the register port,
and the middle of each bank pair's pin channel. The group centres come from
the placed cells of those units and from the banks' boxes, so the script
finds them by name and needs no coordinates::

    spares: 700 cells in 14 groups

The flow ran four times on the way. The first stopped in the spare script,
because the instance names keep the escapes of their brackets and the
pattern did not match them. The second completed, the third renamed the two
station groups after the lanes that they serve (both lie west of the hub's
middle), and the fourth followed the lane's new timing views, which come
from the lane's extraction stage and are slightly slower than the old ones.
Each run took 6 to 8 minutes from placement to the ECO-stage GDS on 4
threads.

Timing closed as before. Placement reports its figures before any repair,
which the flow makes after the tree. Global routing still reports overflow
on about 900 gcell edges in the hub band, and detailed routing ends with no
marker, as in pool-r6::

    [INFO GRT-9038] Overflow: 1062 tracks on 882 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.

OpenROAD's antenna check on the final DEF found no gate over the ratio, so
the ECO stage placed no diode this time. The stricter copy of the kit's
antenna deck (``make check-antenna``) then ran on the ECO-stage GDS for the
first time. It took 28 minutes on one core and found no marker: the
antenna cells that the flow puts beside each lane input before global
routing join every such net below the layers that cross the lane's edge::

    0 markers at or over the deck's limits
    check-antenna: PASS

=========================  ===========  ===========
figure                     pool-r6      pool-r7
=========================  ===========  ===========
die (um)                   2427 x 2022  2427 x 2022
placed cells (sign-off)    45,582       see pool-signoff
placed WNS, no repair      -2.223       -0.992
final setup WNS, slow      +0.532       +0.638
final hold WNS, fast       +0.120       +0.097
GR overflow (tracks)       248          1,062
router markers             0            0
antenna faults (OpenROAD)  1            0
stricter antenna deck      not run      0 markers
=========================  ===========  ===========

The flow's own slacks above are its in-session estimates. The sign-off's
figures are in the record pool-signoff2.
