lane-r3: spare cells, timing views from the extraction stage, own bench
=======================================================================

The lane was rebuilt from placement with four groups of spare cells, one
in the middle of each quadrant of the core, each of 25 gates with a tie cell
apiece (200 cells, 2,322 um2). They go in after the first global placement
and before detailed placement, and the legalizer moved no cell by more than
17.4 um. The outline stays 588.96 x 593.46 um (349,524 um2, under the
specification's goal of 349,600 um2), and the cells now fill 62.2% of the
core after the tree and repair, against 61.6% in lane-r2::

    spares: 200 cells in 4 groups
    max displacement           17.4 u
    Design area 213684 um^2 62% utilization.

The timing views were made again from a new extraction stage. The old views
came from an extraction inside the view session, which read the typical RC
rules with the cut resistances that the placement estimates leave in the
database (2 ohm a via instead of the kit's 20), so the slow view was 10 to
30 ps optimistic at about 300 ports against flat timing on the written
SPEF (``bin_magnitude[0]`` setup +29.6 ps). The extraction stage now sets
the kit's cut resistances again and writes one SPEF a corner, the slow and
fast at 1.12 and 0.88 times the extracted capacitance, and each view reads
its corner's SPEF. The hand-off's timing model check then found the lane's
slow view within 1.2 ps of flat timing at every port.

The lane's sign-off now runs the lane's own bench (tb/decoder_lane_tb.sv,
twelve runs with stalls on every ready the lane sees) in place of the
pool's. Its sustained run is the lane's share of the sustained case, so the
power figure now comes from that workload at full rate on one lane.

The whole sign-off ran with ``--record`` (``signoff run
signoff/decoder_lane.toml -j 4 --record``, 9 minutes) and gave SIGNOFF PASS
with 28 checks passed::

    SIGNOFF PASS decoder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

=====================  ===========  ===========
figure                 lane-r2      lane-r3
=====================  ===========  ===========
cells placed           11,605       11,720
utilization            61.6%        62.2%
setup, final (ns)      +1.196       +1.230
hold, final (ns)       +0.069       +0.062
sign-off setup (ns)    +1.321       +1.387
sign-off hold (ns)     +0.076       +0.086
static IR drop         0.117%       0.116%
power (mW)             12.15        16.92
mutants, all           90%          100%
mutants, control       75%          95%
lines / branches       98.7 / 94.3  100 / 100
router markers         0            0
=====================  ===========  ===========

The power rose because the workload changed, not the layout: the pool's
bench keeps a lane busy for part of its run, the lane's own sustained run
keeps it busy throughout. The stricter antenna deck of the project's
checks found no marker on lane-r2's GDS. It was not run on this lane alone,
only on the top, which holds it four times.
