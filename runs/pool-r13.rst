pool-r13: the lanes' clock pins set by their budgeted insertion
===============================================================

The top was rebuilt from its floorplan with the RTL, the netlist (sha256
26e76ef7f04e) and the lane (lane-r5) of pool-r12. The floorplan and the
placement came out byte for byte as in pool-r12 (``3_place.def`` sha256
e88171cb09ed), since the new settings act from the tree stage on. The
tree stage has one new step: after the SRAM taps, each lane's ``clk`` pin
gets a delay buffer beside it, so that the lane's registers clock with the
top's. The record first traces the output merge's hold cells of pool-r12,
which that record left open (design review C29).

The output merge's hold cells
-----------------------------

All 201 hold cells of the output merge in pool-r12 sat on paths from the
east lanes' ``pkt_`` outputs into the merge's stage registers. We read the
hold path from each lane into each of the merge's 233 register inputs (the
worst path for each, 45 from each lane) at the fast corner on the final
layouts of pool-r10, pool-r12 and pool-r13, one corner loaded, with the
parasitics of the flow's extraction stage and the lane's budget view as the
top's flow sees it. The table gives the means over the 45 paths from each
east lane; the paths from the west lanes carry 15 hold cells in pool-r10
and none in pool-r12 and pool-r13.

======================================  =============  =============  =============
east lanes to the merge, fast (ns)      pool-r10       pool-r12       pool-r13
======================================  =============  =============  =============
lane ``clk`` pin, early arrival         0.357, 0.356   0.374, 0.368   0.379, 0.379
merge register clock, late arrival      0.796, 0.798   0.822, 0.828   0.777, 0.780
lane view, ``clk`` to ``pkt_`` output   0.361          0.370          0.370
top's cells on the path, hold cells     0.170, 0.221   0.111, 0.112   0.111, 0.112
left out
slack without the hold cells, mean      0.175, 0.222   0.119, 0.108   0.164, 0.162
slack without the hold cells, least     0.146, 0.138   0.069, 0.057   0.113, 0.119
hold cells on the paths                 63, 53         92, 111        31, 37
======================================  =============  =============  =============

Two things made the cells. First, on the smaller outline the merge's
registers sit as close to the east lanes' pins as before (wire delay 3 ps),
but the cells between them are 0.06 to 0.11 ns faster. They are the same
two or three gates (a buffer, an ``a22oi`` and an inverter); on the path to
``g_stage[3].u_stage.out_data[5]`` from ``u_lane3`` the buffer takes 0.057
against 0.085 ns and the ``a22oi`` 0.048 against 0.062 ns, whose loads were
not read further. So the slack that the paths have without any hold cell fell to 0.11 ns on
average, against the flow's hold margin of 0.1 ns at the tree and route
stages. That is the smaller die, and no fault. Second, the lanes' registers
clock ahead of the top's: the budget views place a lane's outputs at the
lane's mean register arrival (its budget insertion, 0.806 ns at the slow
corner, 0.846 ns with the late derate) after the ``clk`` pin, while the tree
builder balances the pin against the view's ``max_clock_tree_path`` (0.883
ns) at its own estimates. With the sign-off's extraction at the slow corner,
late arrivals:

=====================================  ================  ================
lead of the lanes' registers over the  pool-r12          pool-r13
mean of the top's (ns)
=====================================  ================  ================
slow: ``u_lane0``, 1, 2, 3             0.204, 0.102,     0.054, -0.004,
                                       0.108, 0.116      0.031, 0.030
fast: ``u_lane0``, 1, 2, 3             0.087, 0.038,     0.017, -0.008,
                                       0.010, 0.018      -0.015, -0.016
mean of the top's registers, slow      1.817             1.792
and fast                               0.789             0.770
=====================================  ================  ================

The lead was there in every release (pool-r10: 0.20 to 0.23 ns at the slow
corner, read with the flow's extraction), and every path from a lane
output into a top register paid for it in hold margin; on the merge's short paths of the new
outline it tipped them under the flow's margin. The flow now removes the
lead, and the hold cells are not asked to cover it.

Flow change
-----------

``flow/decoder_pool_cts.tcl``, after the SRAM taps: the register mean is
taken again, and each lane's ``clk`` pin gets a buffer beside it, of the
strength among ``sg13g2_buf_16``, ``_8``, ``_4`` and ``_2`` that brings the
pin nearest to the target (the register mean less the lane's insertion
under the late derate), more buffers while the pin is still over 0.05 ns
early, and the step fails if eight buffers do not reach it. The insertion
is read from the lane's budget figures (``decoder_lane_slow_budget.csv``),
which are now an input of the tree stage. The pin's load is the lane's
whole clock input (83 fF), so the two-fold buffer tried first gave 0.265
ns, far past the target; the choice of strength landed each pin within
0.04 ns::

    lane clock: u_lane0/clk from 0.744 to 0.866 ns through sg13g2_buf_8, registers 1.712 against 1.750
    lane clock: u_lane1/clk from 0.807 to 0.908 ns through sg13g2_buf_16, registers 1.754 against 1.750
    lane clock: u_lane2/clk from 0.798 to 0.900 ns through sg13g2_buf_16, registers 1.746 against 1.750
    lane clock: u_lane3/clk from 0.799 to 0.900 ns through sg13g2_buf_16, registers 1.746 against 1.750

The step fails on budget figures without the insertion: run by hand on a
copy of the figures with only the header of the port table, the stage
stopped after the SRAM taps and wrote nothing::

    Error: decoder_pool_cts.tcl, 185 lane clock: no insertion in the first line of /var/cache/bad_budget.csv

At the tree stage the top's registers are where they were in pool-r12
(within 1 ps on average at the fast corner), and at that corner the lane pins come 0.045 to 0.052 ns later than in
pool-r12. On the routed layout the whole tree came out about 0.04 ns
earlier than at the tree stage, the merge's registers with it, so the
merge's clock after the east lanes' pins is what moved: 0.340 ns after
both, against 0.391 and 0.398 ns in pool-r12 (sign-off extraction).

Hold cells
----------

The tree stage found 220 hold misses under its 0.1 ns margin (pool-r12 442)
and added 214 hold cells (393). ``make hold-cells``:

==============================  ========  ========  ========  ========
hold cells                      pool-r10  pool-r11  pool-r12  pool-r13
==============================  ========  ========  ========  ========
tree stage                      332       815       395       216
route stage                     1,177     2,828     719       682
ECO stage                       96        43        230       133
in the final layout             1,605     3,686     1,344     1,031
done stages                     493       1,138     427       371
crossbar ingress                649       1,495     497       316
output merge                    131       520       201       68
block manager                   90        213       39        33
other top registers             61        140       31        40
bank SRAM inputs                37        107       38        33
context table inputs            73        48        47        43
lane input pins                 61        0         56        118
output ports                    10        25        8         9
==============================  ========  ========  ========  ========

The four groups that capture lane outputs hold 788 cells, against 1,363 in
pool-r10, and each is under pool-r10's count, the output merge at 68
against 131. The lane input pins went the other way, 118 against 56: the
lanes now capture later, so paths from the top into a lane have that much
less hold margin (105 cells on the lane pins, 13 on nets that also feed the
block manager). The partition budget check passes on both sides (below).
The SRAM inputs' margin, the ECO stage's margin, the banks' early clock and
the lane are as they were.

Layout
------

===============================  ===========  ===========
figure                           pool-r12     pool-r13
===============================  ===========  ===========
GR overflow, route stage         383          817
router markers, route stage      0            0
setup / hold after routing (ns)  +0.421 /     +0.385 /
                                 +0.058       +0.064
Metal1 rectangles over gaps      12,173       12,227
Metal2 rectangles over gaps      21,701       21,734
===============================  ===========  ===========

The global route's overflow is higher than pool-r12's and under pool-r11's
993; detailed routing ended without a marker. The ECO stage added 133 hold
cells and resized nine cells on the extracted wires, and the router left no
marker.

Sign-off
--------

The whole sign-off of the top (``--record``, 10 cores, 18 minutes) ended
SIGNOFF OPEN: every check passed but the control mutants, 12 of 20 as
before. It ran from a scratch checkout of this flow with no specification
lock beside it, so ``lock`` was not applicable there; ``signoff run --only
lock`` in the project's own folder passed on the same files::

    PASS  clocks       16 of 16 items passed, 470 s
    PASS  lvs          12 of 12 items passed, 872 s
    PASS  drc          3 of 3 items passed, 891 s
    OPEN  mutants      1 of 2 items passed, 1058 s
    SIGNOFF OPEN decoder_pool (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

=============================  ================  ================  ================
figure (sign-off)              pool-r10          pool-r12          pool-r13
=============================  ================  ================  ================
setup, func slow               +0.354            +0.485            +0.426
hold, func fast                +0.108            +0.130            +0.127
setup, shift slow                                +5.771            +5.753
clock skew / port skew (ns)    0.269 / 0.068     0.244 / 0.094     0.275 / 0.088
power (mW)                     118.8             117.09            117.09
of it the top's clock tree                       13.63             13.71
of it the hold cells                             0.01              0.02
cells placed, cell area (um2)  49,265            48,189, 745,395   47,941, 742,347
utilization, macros included   61.0%             69.6%             69.6%
static IR drop                 0.078%            0.070%            0.070%
flat func setup / hold         +0.199 / +0.095   +0.295 / +0.108   +0.232 / +0.106
flat shift setup / hold                          +5.746 / +0.108   +5.728 / +0.106
flat ``reg_clk`` setup / hold                    +18.959 / +0.167  +18.965 / +0.168
=============================  ================  ================  ================

The tree's share is the tree buffers (13.07 mW), the SRAM taps with their
branch buffers (0.50 mW) and the four lane delay buffers (0.14 mW). Clock
skew rose by 0.031 ns and stays under the 0.30 ns of release 1.4's target.
The worst flat setup path lies inside the block manager (ready queue to
block dispatch, +0.232 ns); the worst flat hold is into the context table
(+0.106 ns), with the lanes' deinterleaver next (+0.108 ns), in
``runs/pool-flat-paths.rst``.

Checks on this layout: flat timing in both modes at both corners, the
partition budget check (top side +0.586 ns setup, +0.045 ns hold at
``u_lane0/scan_in[0]`` in shift mode at the fast corner; lane side +1.373
and +0.088 ns), read latency (6 cycles), block time (31 cycles), four-state
reset, scan, spare cells and the IR-drop sum (0.199%) pass. The stricter
antenna deck, the top's DRC with the kit's extra rules and the deck inside
the lanes of the assembled GDS are in the checks notes and record
pool-drc-extra. ``make handoff`` built the views and every receipt check
passed (abstract 2,268 by 1,890 um, 360 pins).

Reading: runs/pool-r13 in ``runs/runs.csv``; the merge's paths were read by
``report_checks -path_delay min -from`` each lane ``-to`` the merge's
register inputs in a session of the place-and-route tool, and the arrivals
by the late arrival at every ``clk`` register and lane pin, as in record
pool-tree-trace.
