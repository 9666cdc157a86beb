lane-r4: the block schedule of release 1.1, the new split, the frozen outline
=============================================================================

The lane was rebuilt from synthesis for three changes: the block schedule
that brings the block-done beat to 31 cycles (design review C16), the
partition budgets that give the outside 3.2 ns on the hub and bin ports
(integration notes, "Partition budgets"), and the budget views that its
view session now writes for the top's flow.

The first run sized the core from the cells, as every run had before. The
new schedule adds about 170 cells at synthesis (10,058 to 10,226), so the
outline grew to 354,040 um2 and the lane's whole sign-off failed its goal
of 349,600 um2 (record check and goals, 27 checks passed)::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 3.5404e+05 (at most 3.496e+05)

The outline is fixed at RTL freeze, so the floorplan now takes the frozen
core of 155 rows of 1,221 sites and reports the utilization that the cells
give. The second run kept the die of lane-r3, 588.96 x 593.46 um::

    outline: cells 200950 um2 after the scan swap, core 586.08 x 585.90 um, 62.0% full after growth of 1.06
    Design area 215008 um^2 63% utilization.

The cells fill 62.6% of the core after the tree and repair, 0.4 points over
lane-r3. The floorplan check allows 3 points either way of the 62% target.

=========================  ===========  ===========
figure                     lane-r3      lane-r4
=========================  ===========  ===========
cells at synthesis         10,058       10,226
die (um)                   588.96 x     588.96 x
                           593.46       593.46
utilization after repair   62.2%        62.6%
final setup WNS, slow      +1.230       +1.351
final hold WNS, fast       +0.062       +0.087
block-done beat, worst     33 cycles    31 cycles
=========================  ===========  ===========

The flow's slacks above are its own estimates; the sign-off's are in the
record pool-r9 and in the release record.
