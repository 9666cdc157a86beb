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
