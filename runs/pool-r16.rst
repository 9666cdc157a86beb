pool-r16: the top on lane-r8
============================

The top of release 2.2: pool-r15's RTL, flow, outline, floorplan and pin
plan, laid out again from synthesis on lane-r8's abstract and timing views.
The lane's views changed with its area recovery (record lane-r8), so every
stage of the top ran again. The top's whole sign-off ran in the project
folder with the lock passing and ended SIGNOFF OPEN on the control mutants
alone (12 of 20, the same eight survivors), with 30 checks passed, among
them goals, drc, lvs, routing, antenna, power and ir. It was run again
with ``--record``.

=========================================  ==================  ==================
figure                                     pool-r15            pool-r16
=========================================  ==================  ==================
cells at synthesis (sign-off's count)      32,993              32,993
setup, slow corner, sign-off               +0.316              +0.236
hold, fast corner, sign-off                +0.113              +0.109
flat setup / hold, func                    +0.153 / +0.097     +0.180 / +0.096
flat setup / hold, shift                   +4.513 / +0.097     +4.065 / +0.096
``reg_clk`` setup / hold, flat             +18.980 / +0.165    +18.972 / +0.165
flat recovery from the reset synchronizer  +1.040 / +0.306     +0.919 / +0.339
(setup, slow / removal, fast)
top side's budget margin, setup / hold     +0.515 / +0.043     +0.238 / +0.103
lane side's budget margin, setup / hold    +0.492 / +0.065     +0.447 / +0.084
clock skew / port skew                     0.176 / 0.078       0.175 / 0.070
mean clock arrival at the lanes'           2.015 to 2.024      1.743 to 1.806
registers, func slow (at their pins)       (1.046 to 1.053)    (0.772 to 0.827)
hold cells                                 1,420               1,276
power, typical, sustained run (mW)         133.95              133.85
of it clock tree / SRAMs (mW)              15.1 / 77.2         15.0 / 77.1
static IR drop, top                        0.081%              0.095%
global route overflow, route stage         569 (623 after      537 (569 after
                                           repair)             repair)
markers after detailed routing             0                   0
mutants caught, all / control              87% / 60%           87% / 60%
lines / branches covered                   99.8% / 98.2%       99.8% / 98.2%
=========================================  ==================  ==================

The top's own sign-off has its worst setup path on a bank's read, from
``u_bank0.u_sram`` into its arbiter's return register (+0.236 ns). Flat,
the worst runs inside the block manager, from a dispatch slot's context
register through the slot select into the dispatch registers (+0.180 ns at
``u_block_dispatch.slot_context[0]``), 0.056 ns below the top's own. The
least top-side budget margin is a bin magnitude into lane 2 (+0.238 ns
setup), and the least lane-side one a packet ready into lane 1 (+0.447
ns). The least top-side hold margin is a block state bit into lane 3
(+0.103 ns). The top-side scan hold margin at the lane pins, which no stage
guards (record pool-scan-hold-trace), reads +0.127 ns on this layout, at
``u_lane1/scan_in[2]`` in shift mode at the fast corner.

The top's tree reaches the lanes' clock pins 0.22 to 0.28 ns earlier than
on pool-r15, with the same lane insertion in the views, so fewer paths
between the top and the lanes need hold cells::

    capture group                         pool-r15  pool-r16
    register g_lane[*].u_done_stage            561       424
    register g_lane[*].u_ingress               351       362
    lane u_lane* (and mixed with a register)   233       244
    register u_output_merge                    103       108
    sram u_bank*.u_sram, u_context_ram          79        84
    stage 4_cts / 5_route / 7_eco         429 / 788 / 203    249 / 803 / 224

The tree stage ran with the same settings and the same lane views' clock
arrival as on pool-r15; its different result comes from the new placement,
which follows from the lanes' new timing arcs. No setting of the top was
changed for it.

The route stage's global route ended at 537 tracks, under the plan's gate
of 817 tracks, and detailed routing left no marker.

Trial ECO list
--------------

The port buffer of ``out_crc_ok`` is now ``output15108``, so the top's
trial ECO list was written again for this netlist with the same spare
inverter, ``spare_merge_inv_2``. It passed every step of the ECO stage (no
marker, held layers with ``upper`` for the two nets, base layers,
equivalence with the patched RTL). The lane's list (port buffer
``output1750``, net ``net1750``) names lane-r8's netlist unchanged and
passed.

Project checks on this layout, from ``make pool-flat checks`` in the
project folder: read latency 6 cycles for every lane and bank, block-done
beat at 31 cycles, the four-state reset, scan shift through all 20 chains,
spare cells, the IR sum (0.138% + 0.095% = 0.233%), the partition budgets
and the stricter antenna deck.
