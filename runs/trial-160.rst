trial-160: both levels at 6.25 ns on the release 1.4.1 floorplans
==================================================================

Both levels were synthesized at 6.25 ns with metal revision 1's register
map in the RTL, and taken through the flow of release 1.4.1 on its outlines,
floorplans and pin plans, with scan flops, clock gates, 5% OCV and the
0.2 ns setup uncertainty in. Nothing else changed: same flow scripts, same
budgets, same SRAM clock lead (0.5 ns). The flow is fast enough that both
levels went on to routed GDS in 14 minutes, so the trial was judged at the
tree stage as planned and then read again on the routed layouts with flat
timing across both levels.

At the tree stage
-----------------

=============================================  ===============  ===============
figure (flow's own timing, slow corner)        lane             top
=============================================  ===============  ===============
cells at synthesis (registers)                 9,959 (1,984)    32,904 (5,965)
synthesis estimate against 6.25 ns             +0.06            +0.07
worst setup after placement                    +0.307           -2.623
worst setup after the tree stage's repair      +0.326           +0.246
worst hold after the tree stage's repair       +0.059           +0.099
utilization after the tree stage               62%              69%
=============================================  ===============  ===============

The top's place stage repairs no setup, so its -2.623 ns is not the gate's
figure. After the tree stage's repair both levels met 6.25 ns in their own
timing, well inside the gate of -0.31 ns, and no endpoint failed at either
level. Release 1.4.1's lane (lane-r5) was at +1.440 ns routed at 7.142 ns.

Routed, flat across both levels
-------------------------------

The flow's routed layouts gave the lane +0.740 / +0.085 ns and the top
+0.169 / +0.108 ns at sign-off's timing (``--only slack``). Flat timing
across both levels (``make pool-flat``) failed at the slow corner in
functional mode, on four endpoints, all in one class::

    u_block_manager.u_ready_queue.entries[106]$_DFFE_PP_/D    7.463    7.507   -0.044 (VIOLATED)
    u_block_manager.u_ready_queue.entries[348]$_DFFE_PP_/D    7.536    7.566   -0.030 (VIOLATED)
    u_block_manager.u_ready_queue.entries[53]$_DFFE_PP_/D     7.502    7.512   -0.010 (VIOLATED)
    u_block_manager.u_ready_queue.entries[357]$_DFFE_PP_/D    7.466    7.466    0.000 (VIOLATED)

Each path starts at a dispatch slot's context register, compares it with
every queued entry, finds the oldest eligible one and shifts the entries
behind it (45 cells, 5.6 ns of logic). It is the same path that the top's
own timing gives at +0.169 ns. Flat timing reads it 0.21 ns later, because
the cells of the path come out 1 to 6% slower there, as they did at 7.142 ns
(+0.232 flat against +0.426 at sign-off in release 1.4.1).

The top's repair stopped at zero slack in its own timing, so the fix was in
the flow: the tree stage and the repair at global route now repair setup to
a margin of 0.25 ns. Logic depth was left in the RTL as it is, since the
margin closed the class and no other class failed. The second run of the
top (record pool-r14) gave these worst flat slacks by class:

=========================================  ===========  ============  ============
class, flat setup at the slow corner       release 1.5  trial, first  trial, with
                                           (7.142 ns)   run           margin
=========================================  ===========  ============  ============
logic depth: ready queue from dispatch     +0.232       -0.044        +0.194
logic depth: four counters, clear and      +0.64 to     \-            +0.385
increment (register file)                  +0.69
wire across the hub: read return, station  \-           +0.028        +0.192
and ingress (``g_lane[*]``)
SRAM access: bank ``A_DOUT`` to the bank   \-           \-            +0.363
output register
SRAM access: table ``A_DOUT`` to its read  \-           \-            +0.506
register
SRAM inputs (``A_ADDR``, ``A_MEN``,        met          \-            above +1.0
``A_WEN``)
lane port budgets, top side (setup)        +0.586       \-            +0.238
lane port budgets, lane side (setup)       +1.373       \-            +0.598
register port (``reg_clk``)                +18.965      +18.983       \-
=========================================  ===========  ============  ============

The counters, which the plan expected near -0.2 ns, came out at +0.385 ns
(``illegal_tags[20]`` from lane 2's illegal-tag event), since synthesis at
6.25 ns built their adders for the shorter period. The SRAM paths keep the
bank clock's lead of 0.5 ns; the kit's access times do not stop the grade.
Dashes are figures that the run did not report on their own.

Route stage overflow
--------------------

The route stage's global route ended at 1,119 tracks of overflow in the
first run and 1,487 in the second, against release 1.4.1's 817, with every
edge still holding free tracks, and detailed routing left no marker in
either. Record pool-overflow-trace shows that this figure follows the round
at which the global router stops. Four placement densities on the second
run's flow gave 2,756 (0.60), 1,487 (0.65), 1,833 (0.70) and 818 (0.75)
tracks, with no trend that a fix could follow, so the density stays at 0.65
and the gate of 817 tracks is listed as missed.

Not run
-------

The RTL did not change after the trial, so the trial's lane is lane-r6 and
the top's second run is pool-r14. The trial took no figure of its own for
mutants and coverage; the whole sign-offs of lane-r6 and pool-r14 ran them
on the release RTL. The density runs were stopped at global route and not
timed.
