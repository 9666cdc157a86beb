pool-r15: the top with the register port's reset rule, on lane-r7
=================================================================

The top of release 2.1, on lane-r7's views. The RTL is release 2.0's with
the changes of record function-2.1 (the lanes' codeword order and CRC, and
the register port's request flop held low while a request rises in
``reg_rst_n``). The flow is pool-r14's without the tree stage's 4.4 ns
bound on the reset tree, whose shift-mode reason no longer held (design
review C45). The top's whole sign-off ran in the project folder with the
lock passing and ended SIGNOFF OPEN on the control mutants alone (12 of 20,
the same eight survivors), with 29 checks passed, among them goals, drc,
lvs, routing, antenna, power and ir. It was run again with ``--record``.

=========================================  ==================  ==================
figure                                     pool-r14            pool-r15
=========================================  ==================  ==================
cells at synthesis (sign-off's count)      32,891              32,993
setup, slow corner, sign-off               +0.353              +0.316
hold, fast corner, sign-off                +0.106              +0.113
flat setup / hold, func                    +0.192 / +0.096     +0.153 / +0.097
flat setup / hold, shift                   +4.418 / +0.096     +4.513 / +0.097
``reg_clk`` setup / hold, flat             +18.983 / +0.168    +18.980 / +0.165
flat recovery from the reset synchronizer  not read            +1.040 / +0.306 (slow /
(setup, slow / removal, fast)                                  fast)
top side's budget margin, setup / hold     +0.238 / +0.085     +0.515 / +0.043
lane side's budget margin, setup / hold    +0.598 / +0.094     +0.492 / +0.065
clock skew / port skew                     0.232 / 0.100       0.176 / 0.078
mean clock arrival at the lanes'           1.670 (0.831)       2.020 (1.046)
registers, func slow (at their pins)
hold cells                                 883                 1,420
of them capturing lane outputs / output    570 / 90            912 / 103
merge / at lane inputs                     / 33                / 233
power, typical, sustained run (mW)         133.7               133.95
of it clock tree / SRAMs (mW)              15.3 / 76.7         15.1 / 77.2
static IR drop, top                        0.098%              0.081%
global route overflow, route stage         1,487               569 (623 after repair)
markers after detailed routing             0                   0
mutants caught, all / control              90% / 60%           87% / 60%
lines / branches covered                   99.8% / 98.2%       99.8% / 98.2%
=========================================  ==================  ==================

The least top-side hold margin (+0.043 ns) is at ``u_lane0/scan_in[1]`` in
shift mode at the fast corner, the unguarded margin of record
pool-scan-hold-trace (+0.121 ns on release 2.0's layouts). The worst flat
setup path is now a bank's return register into lane 3's return stage
(+0.153 ns at ``g_lane[3].u_return.rd_data[5]``), just ahead of the ready
queue's update from the dispatch slots (+0.219 ns), so the gap between flat
timing and the top's own (+0.316 ns) stays at about 0.16 ns. Without the
reset tree's bound the tree meets its recovery checks at the period with
1.040 ns to spare.

Hold cells
----------

The top has 537 more hold cells than pool-r14. ``make hold-cells`` on both
layouts (pool-r14 rebuilt from commit 079eaba on this machine, which gives
its 883 exactly) puts them on the paths between the top and the lanes::

    capture group                         pool-r14  pool-r15
    register g_lane[*].u_done_stage            359       561
    register g_lane[*].u_ingress               211       351
    lane u_lane* (and mixed with a register)    33       233
    register u_output_merge                     90       103
    sram u_bank*.u_sram, u_context_ram         124        79
    stage 4_cts / 5_route / 7_eco         311 / 443 / 129    429 / 788 / 203

The cause is the lane's clock tree. lane-r7's tree has two levels more
than lane-r6's (record lane-r7), and its mean insertion delay in the
lane's timing views rose from 0.810 to 0.967 ns at the slow corner and from
0.343 to 0.413 ns at the fast one. The top's tree balances its registers to
the lanes' registers, so its clock now arrives about 0.35 ns later there
and 0.22 ns later at the lane pins. A later tree has more delay on the
branches that the top's and a lane's registers do not share, and the 5%
derate on that delay takes from hold at the fast corner on every path
between them. The ECO stage's hold repair also pads the endpoints that
meet hold narrowly (RSZ-9495, 207 endpoints), most of them lane inputs.
The top's power rose by 0.25 mW in all, and its cell area is below
pool-r14's (754,197 against 755,866 um2).

The route stage's global route ended at 569 tracks, under the plan's gate
of 817 tracks, with free tracks on every edge, and detailed routing left
no marker. Since this figure follows the round at which the global router
stops (design review C38), the gate is met on this layout only.

Trial ECO list
--------------

The top's trial ECO list was written again for this netlist (the port
buffer of ``out_crc_ok`` is ``output15104``). With ``spare_merge_inv_0``,
which abuts a tie cell on its west side, the stage stopped on the router's
one marker, a Metal1 short between the new output wire and the tie cell's
pin. ``spare_merge_inv_1`` stopped the same way on a short to the VDD rail,
beside the cell that abuts it. ``spare_merge_inv_2``, with a filler on that
side, passed every step of the stage (no marker, rule check, held layers
with ``upper`` for the two nets, base layers, equivalence). The stage's
marker check stopped both bad runs, as it must. The lane's list (port
buffer ``output1750``) passed at the first run.

Project checks on this layout, from ``make pool-flat checks`` in the
project folder: read latency 6 cycles for every lane and bank, block-done
beat at 31 cycles, the four-state reset, scan shift through all 20 chains,
spare cells, the IR sum (0.140% + 0.081% = 0.221%), the partition budgets
and the stricter antenna deck. The first run of the block time check
failed, with 354 nibbles decoded wrongly, because its own encoder still
sent the old codeword order, and it passed once that encoder sent d0 first.

Not done: the hold cells were not brought back by any change of the lane's
tree, since the tree builder gave the same tree with a skew bound of
0.15 ns in place of 0.10 (record lane-r7), and no other setting was tried.
