pool-drc-extra: the top's DRC with the kit's extra rules
========================================================

The top's sign-off runs the kit's deck as at a release, which leaves out
the extra rules above 10,000 cells, and a first try with them had not ended
after 70 minutes. The GDS goes to chip integration, so the extra rules ran
once to completion on the signed-off layout of pool-r7 (its ECO-stage DEF
and GDS, byte for byte the files of ``build/flow/decoder_pool``, sha256
072d834c9a4b and 5da40387c1d6), with a copy of the top's configuration that
switches them on and raises the patience to 24::

    make pool-drc-extra DRC_EXTRA_LAYOUT=build/snap_eco2/7_eco

The sign-off command split the deck into nine parts and ran them on 6
cores. The whole run took 75 minutes (4,519 s), of which the longest part,
an extra rule set, took 54 minutes. The release run of the same layout ran
590 rules in 26 minutes of its whole sign-off; this one ran 862::

    PASS  drc          3 of 3 items passed, 4519 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules

=============  =====  =======  ============
part           rules  markers  minutes
=============  =====  =======  ============
front          41     0        15
back           540    0        16
wells          9      0        17
extra, 6 sets  272    0        15 to 54
=============  =====  =======  ============

No rule gave a marker, so nothing was fixed. The GDS was also held to the
database first (no shape or cell differs). The banks and the context table
are the kit's black boxes and were not checked inside, and density was not
checked, since the layout has no fill for it. The times are read from the
start and end lines of each part's log. The parts waited for free cores, so
they do not add up to the run's time.

Release 1.1
-----------

The same target ran once more on the top of release 1.1 (pool-r9 with its
ECO stage), from a copy of its final DEF and GDS taken while the release
run went on (``make pool-drc-extra DRC_EXTRA_LAYOUT=... DRC_JOBS=6``). That
DEF is byte for byte the one of the release run (sha256 2361e129aaf5). It
passed in 49 minutes, with no marker::

    PASS  drc          3 of 3 items passed, 2949 s
    deck: ran 862 KLayout rules

Release 1.2
-----------

The target ran on the top of release 1.2 (pool-r10 with its ECO stage),
from a copy of the release run's final DEF and GDS (sha256 8be963a9f15e and
f5e176bd3a63), on 6 cores after the release run had ended. The sign-off
command passed it in 23 minutes::

    PASS  drc          3 of 3 items passed, 1379 s
    deck: ran 862 KLayout rules
    note: black boxes, not checked inside: decoder_lane (passed in build/signoff/decoder_lane/report.json)

The marker files were read as well, and one extra rule set holds five
markers of M3.d (Metal3 area at least 0.144 um2), which the command does
not count, because it checks each lane as a black box and takes the lane's
own sign-off for its inside. The lane's sign-off leaves out the extra
rules like the top's:

======================  ===========================  ==========
corner in the top (um)  lane, in its own frame (um)  area (um2)
======================  ===========================  ==========
x 585.37, y 1574.27     u_lane0, x 585.37, y 145.43  0.058
x 585.37, y 447.83      u_lane1, the same place      0.058
x 1841.23, y 1574.27    u_lane2, the same place      0.058
x 1841.23, y 447.83     u_lane3, the same place      0.058
x 1877.92, y 1429.37    u_lane2, x 548.45, y 0.53    0.104
======================  ===========================  ==========

The first four sit at one place of the lane's layout in every placement, so
they are a fault of the lane's GDS, 3.3 um inside its east edge. The fifth
lies 0.5 um inside lane 2's pin edge and has no twin in the other lanes, so
it is likely a Metal3 piece where the top's wire meets a lane pin. Neither
was fixed: the lane and the top would both have to be routed again. They
stand open in ``signoff/pending`` (drc_extra_rules). The marker files of the
earlier runs on releases 1.0 and 1.1 were not read again, and the lane's
layout has not changed since release 1.1, so the first four were most
likely there too.

The markers of release 1.2, read in the layout
----------------------------------------------

The lane's GDS of release 1.2 was checked alone with the extra rules (the
lane's configuration with ``extra_rules = true``, ``--only drc``): 862
rules and no marker in 230 s, so the four markers at one place of the lane
are not in the lane's GDS. The target then ran once more on the top of
release 1.2, after a lane run in which drc and lvs passed, and gave the same
five markers in 41 minutes on a shared machine. ``scripts/drc_markers.py``
lists them with the lane box that holds each::

    extra5.lyrdb: M3.d at 585.365 1574.270 (u_lane0)
    extra5.lyrdb: M3.d at 585.365 447.830 (u_lane1)
    extra5.lyrdb: M3.d at 1841.225 1574.270 (u_lane2)
    extra5.lyrdb: M3.d at 1841.225 447.830 (u_lane3)
    extra5.lyrdb: M3.d at 1877.915 1429.370 (u_lane2)

The command checks a GDS of its own (``drc/checked.gds``), in which each
lane is drawn as a black box from part of its shapes: the wires of its pin
nets and some of its vias, and no via cuts. The shapes at the markers were
compared there and in the assembled GDS (``7_eco.gds``):

- At lane frame x 585.37, y 145.43 the lane has a Metal3 wire from x 576.62
  to 585.61 that ends in the Metal3 pad of a Via2 (585.365 to 585.655), one
  polygon of 1.86 um2. In the command's black box only the pad is drawn,
  0.29 by 0.20 um, 0.058 um2. It is the same at all four lanes.
- At lane frame x 548.45, y 0.53 the lane has a Metal3 wire of 0.52 um
  that ends in a stacked Via2 and Via3 (Metal3 pads 548.255 to 548.545),
  one polygon of 0.145 um2. The black boxes of u_lane0, u_lane1 and u_lane3
  hold the wire and the Via3 pad; that of u_lane2 holds the wire alone,
  0.104 um2. Why the command drops the pad at u_lane2 alone is not known;
  the layouts of the four lanes are the same there.

Merged flat, no Metal1 to Metal5 polygon of the assembled top is under its
minimum area (Metal1 0.09 um2, the others 0.144 um2). The markers are
therefore made by the command's drawing of the black boxes, and no fault
of the lane's GDS or of the top's wiring. The command does not count them,
and the lane's own sign-off now runs the extra rules in every whole run.
Since no run of the command reads the assembled top with the lanes' insides,
``make check-drc-assembled`` stands in: it runs the kit's extra rule deck
(``sg13g2_maximal.drc``) on clips of the assembled GDS around each lane, and
fails on any marker inside a lane's box, on a report without rule
categories, and on a deck log without its last line (check notes). It was
seen to fail on a copy of the assembled top with a Metal3 square of 0.04
um2 inside ``u_lane1``'s box. The item stands in ``signoff/pending``
(``drc_assembled``) with a reason that starts with 'tool:'.

Release 1.3
-----------

Both checks ran on a copy of the top of pool-r11 with its ECO stage (DEF
and GDS sha256 9bfed44fcb18 and be1a44bf4e7f), after the lane's whole
sign-off had passed drc and lvs on its GDS with the extra rules. The
sign-off's run passed in 45 minutes on 6 cores of a busy machine::

    PASS  drc          3 of 3 items passed, 2673 s
    note: black boxes, not checked inside: decoder_lane (passed in build/signoff/decoder_lane/report.json)

Its marker files hold eight M3.d markers, all inside the lanes' boxes, two
at one place of each lane (lane frame x 585.41, y 33.71 and 79.07). The
lane's layout there is a Metal3 wire of 0.52 um that ends in a stacked Via2
and Via3, one polygon of 0.145 um2 with the vias' pads; the command's black
box draws the wire without the pads (0.104 um2), as at u_lane2's pin in
release 1.2. Merged flat, no Metal1 to Metal5 polygon of the assembled GDS
is under its minimum area, and ``make check-drc-assembled`` found no marker
inside any lane's box (24 minutes, four clips side by side)::

    drc_markers: 49 markers in 4 reports, 0 judged

Its 49 markers lie in the 5 um margins of the clips or near 0, 0, outside
every lane (check notes). That check reads every lane pin of the four
placements with the top's wires at them, so no marker that the top's wiring
makes at a lane pin is left unread. The lane's GDS passed the whole deck,
extra rules included, in its own sign-off (record lane-r5). So the kit's
whole deck gives no marker on the lane's GDS, none on the top outside the
lanes, and none inside the lanes of the assembled top. Both merged polygons
of 0.145 um2 are legal with 0.001 um2 to spare; the router left them, and
no rule of the flow asks for more.

Release 1.4
-----------

Both checks ran on the top of pool-r12 with its ECO stage (GDS sha256
cdd5a6b078a5), the lane's whole sign-off of lane-r5 having passed drc and
lvs on its GDS with the extra rules. The sign-off's run passed in 33 minutes
on 6 cores of a busy machine::

    PASS  drc          3 of 3 items passed, 1956 s
    note: black boxes, not checked inside: decoder_lane (passed in build/signoff/decoder_lane/report.json)

Its marker files hold nine M3.d markers, all inside the lanes' boxes: the
two of release 1.3 at lane frame x 585.4, y 33.7 and 79.1 in every lane, and
one at u_lane0's pin edge (lane frame x 555.17, y 0.53), the same kind of
wire with stacked vias as at u_lane2's pin in release 1.2. ``make
check-drc-assembled`` found no marker inside any lane's box of the
assembled GDS (23 minutes, four clips side by side)::

    drc_markers: 34 markers in 4 reports, 0 judged

So the command still draws the lanes' black boxes without some via pads,
and the item stays in ``signoff/pending``. The kit's whole deck gives no
marker on the lane's GDS, none on the top outside the lanes, and none inside
the lanes of the assembled top.

Release 1.4.1
-------------

Both checks ran on the top of pool-r13 with its ECO stage (GDS sha256
f7934f58c3e3), beside lane-r5's whole sign-off as before. The sign-off's
run passed in 34 minutes on 6 cores of a busy machine::

    PASS  drc          3 of 3 items passed, 2027 s
    note: black boxes, not checked inside: decoder_lane (passed in build/signoff/decoder_lane/report.json)

Its marker files hold eight M3.d markers, all inside the lanes' boxes: the
two at lane frame x 585.4, y 33.7 and 79.1 in every lane, as in releases
1.3 and 1.4. The one at ``u_lane0``'s pin edge in release 1.4 is not there,
since the top's wires at that pin were routed again. ``make
check-drc-assembled`` found no marker inside any lane's box of the
assembled GDS (25 minutes, four clips side by side)::

    drc_markers: 38 markers in 4 reports, 0 judged

So the kit's whole deck gives no marker on the lane's GDS, none on the top
outside the lanes, and none inside the lanes of the assembled top; the
black-box markers keep the item in ``signoff/pending``.

Release 1.5
-----------

Both checks ran on the ECO layout of release 1.5 (``make eco-drc``, in the
release run from a clean clone, record release-1.5), whose metal differs
from pool-r13's on Metal1 to Metal3 and Via1 and Via2 only. The sign-off's
run passed in 39 minutes on 4 cores beside the release's other runs::

    PASS  drc          3 of 3 items passed, 2350 s

Its marker files hold the same eight M3.d markers as release 1.4.1, two in
each lane's box at lane frame x 585.4, y 33.7 and 79.1. ``make
check-drc-assembled`` found no marker inside any lane's box of the
assembled GDS, and the same 38 in the clip margins::

    drc_markers: 38 markers in 4 reports, 0 judged

The ECO's branches near the register file and the merge lie far from every
lane, and the change left the kit's whole deck without a new marker.
