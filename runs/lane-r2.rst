lane-r2: outline from the measured growth
=========================================

The outline now takes the growth after placement as the 6% measured in
lane-r1 instead of 17.5%. The core shrank from 616 x 616 um to 586 x 586 um
(die 588.96 x 593.46 um), and the cells fill 61.6% of it after repair,
which is the 62% that the floorplan aims at. The floorplan check passes,
since the placed utilization of 60% lies within 0.03 of the expected 58.5%.

The smaller core costs some setup slack but still leaves over 1.1 ns at
the slow corner on extracted wires. Routing stays easy: the busiest layer
is Metal3 at 46%, the tightest area is at 104% of what detailed routing can
fill, and the router again cleared all markers in its second pass::

    Metal3           72178         33143           45.92%             1 /  0 /  6
    [INFO GRT-9011] Tightest area (432.0, 273.6) (460.8, 302.4) um: 104% of what detailed routing can fill; 0.4% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

=====================  ===========  ===========
figure                 lane-r1      lane-r2
=====================  ===========  ===========
die (um)               619 x 624    589 x 593
utilization            55.6%        61.6%
setup, final (ns)      +1.479       +1.196
hold, final (ns)       +0.069       +0.069
sign-off setup (ns)    +1.689       +1.321
sign-off hold (ns)     +0.083       +0.076
clock latency (ns)                  1.056
port skew (ns)                      0.034
wire length (um)       477,219      488,161
power (mW)             11.97        12.15
router markers         0            0
=====================  ===========  ===========

The sign-off ran whole in both modes with ``--record``, which wrote the
first rows of runs/signoff.csv. Placement, grid, antenna, routing, drc,
lvs, equivalence with the synthesized netlist and with the RTL, all timing
checks, power and drop pass. Four checks fail, none of them in the layout:

- ``bench``: sf_rate_sweep, lane_hop and backpressure fail on the RTL
  (wrong or missing output words, for example "43 of 43 exact words never
  came" in lane_hop). ``coverage`` and ``mutants`` stop on the same
  failing run.
- ``gatesim``: every test stops at 4,000 ns on the assertion ``reserve |->
  room`` at rtl/ready_queue.sv:169, from the synthesized and the final
  netlist alike. The RTL bench stops there too when run with
  ``+verilator+rand+reset+2``, so the cause lies in the top's RTL or the
  bench under a random start state, not in the lane's netlist.

Not checked here: the pool has not been rebuilt on the new lane views, and
the stricter antenna deck for hardened blocks was not run on a top GDS.
