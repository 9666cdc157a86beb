pool-r14: the top at 6.25 ns on release 1.4.1's plan
=====================================================

The top of the 160 MHz grade, on lane-r6's views. The RTL is release
1.4.1's with metal revision 1 folded in, synthesized at 6.25 ns. The
outline, floorplan, pin plan, grid, tree stage and ECO stage are those of
pool-r13. The one change to the flow is the setup repair's margin of
0.25 ns after the tree and at global route (record trial-160, design review
C37). The top's whole sign-off ran in the project folder with the lock
passing and ended SIGNOFF OPEN on the control mutants alone: 29 checks
passed, among them goals (``period_ns`` at most 6.25), drc, lvs, routing,
antenna, power and ir.

=========================================  ==================  ==================
figure                                     pool-r13 (7.142)    pool-r14 (6.25)
=========================================  ==================  ==================
cells at synthesis (sign-off's count)      33,996              32,891
setup, slow corner, sign-off               +0.426              +0.353
hold, fast corner, sign-off                +0.127              +0.106
flat setup / hold, func                    +0.232 / +0.106     +0.192 / +0.096
flat setup / hold, shift                   +5.728 / +0.106     +4.418 / +0.096
``reg_clk`` setup / hold, flat             +18.965 / +0.168    +18.983 / +0.168
top side's budget margin, setup / hold     +0.586 / +0.045     +0.238 / +0.085
lane side's budget margin, setup / hold    +1.373 / +0.088     +0.598 / +0.094
clock skew / port skew                     0.275 / 0.088       0.232 / 0.100
hold cells                                 1,031               883
of them on lane outputs / output merge     788 / 68            575 / 90
power, typical, sustained run (mW)         117.1               133.7
of it clock tree / SRAMs (mW)              13.7 / 66.9         15.3 / 76.7
static IR drop, top                        0.070%              0.098%
global route overflow, route stage         817                 1,487
markers after detailed routing             0                   0
mutants caught, all / control              90% / 60%           90% / 60%
lines / branches covered                   99.8% / 98.2%       99.8% / 98.2%
=========================================  ==================  ==================

Power rose by 14.2%, about the ratio of the clock rates (14.3%), and the
SRAMs' share is the largest part. The top holds 148 fewer hold cells than
pool-r13, 213 fewer on the lanes' outputs into the ingress and done stages
and 22 more at the output merge. We did not trace the change. The worst
flat path is the ready queue's
update from the dispatch slots (+0.194 ns at ``entries[33]``), and the
worst top-side budget margin is ``pkt`` of ``u_lane0`` (+0.238 ns). The
top's own least setup margin fell from +0.586 ns because the top was
placed and routed again, and stays inside the budget.

The route stage's global route ended at 1,487 tracks of overflow (1,755
after the repair at global route), with every edge holding free tracks,
against the plan's gate of 817. Detailed routing converged to no marker.
The gate is listed as missed (record trial-160, design review C38).

Project checks on this layout, from ``make pool-flat checks`` in the
project folder: read latency 6 cycles for every lane and bank, block-done
beat at 31 cycles, the four-state reset, scan shift through all 20 chains
(on ``clk`` the lanes' 16 chains of 496 flip-flops each and the top's 3
of 1,970 each, and one on ``reg_clk`` with 55),
spare cells, the IR sum (0.173% + 0.098% = 0.271%), the partition budgets
and the stricter antenna deck. The trial ECO list of the top (``out_crc_ok``
inverted through ``spare_merge_inv_0``) passed the metal-only ECO stage on
this database: 145,793 cells before and after, three nets changed, the
base layers of the streamed GDS unchanged, and the ECO netlist proved equal
to the trial's RTL.

Not done: the top's extra DRC rules and the deck inside the assembled
lanes ran on the release run's copy of this layout (record release-2.0).
