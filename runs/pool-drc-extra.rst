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
