lane-r1: first routed lane
==========================

This is the first run of the lane through the new stages: clock tree and
repair, routing, fill, GDS and the views for the top, followed by a whole
sign-off. The floorplan was the one from the placement trials, sized for
62% utilization on the assumption that port buffers, the tree and repair
add 17.5% to the cells after the scan swap.

The layout closed with room to spare. The tree has 307 buffers at a fanout
of 8, setup has over 1.4 ns at the slow corner and hold repair found
nothing below the 0.05 ns margin. Global routing ended without overflow and
the router cleared its 3,137 first-pass markers in one more pass::

    [INFO CTS-0901]  Latency 938.9 - 1006.9 ps, skew 68.0 ps, largest slew at a register 112.7 ps, wire 32395 um
    [INFO GRT-9011] Tightest area (460.8, 259.2) (489.6, 288.0) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-0302] Inserted 8 jumpers for 8 nets.

The cells grew much less than assumed, from 199,546 um2 after the scan swap
to 211,252 um2 after repair (5.9%), so the core was only 55.6% full and the
routed picture shows an empty band along the west and north-west of the
lane. The next run sizes the outline from the measured growth.

=====================  ==========  ==========  ==========  ==========
stage                  setup (ns)  hold (ns)   area (um2)  utilization
=====================  ==========  ==========  ==========  ==========
placement              +1.038      +0.364      207,070     54.5%
clock tree and repair  +1.326      +0.064      211,252     55.6%
global route           +1.249      +0.051
final, extracted       +1.479      +0.069
sign-off               +1.689      +0.083
=====================  ==========  ==========  ==========  ==========

Setup is at the slow corner and hold at the fast one, both from the
session with the two corners loaded. The placement figures are at the slow
corner only.

Sign-off failed on seven checks. Two belonged to the configuration:
``structure`` (wr_data[63:60] are constant by design and were not listed)
and ``sdc`` (no port budget was given for the hub and bin ports in shift
mode). Both were added to the lane's sign-off configuration and pass with
``--only sdc,structure``. ``record`` had no row yet. The others (``bench``,
``coverage``, ``mutants``, ``gatesim``) fail in the RTL and the bench, with
no layout involved, and are described in lane-r2.
