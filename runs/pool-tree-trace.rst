pool-tree-trace: the spread of the top's clock arrivals in pool-r11
====================================================================

In pool-r11 (release 1.3) the top's clock skew rose from 0.269 to 0.488 ns
and its port skew from 0.068 to 0.267 ns against pool-r10 (release 1.2), and
the top's hold cells from 1,605 to 3,686. We rebuilt pool-r10 from its own
checkout (7_eco.def and netlists byte for byte those of the release 1.2
record) and read both layouts: clock arrivals by group of sinks at the
slow and the fast corner, one corner loaded per session, at the tree stage
and on the final layout with its extracted parasitics, and every hold cell
by the stage that added it and the pins it serves. The counting script is
``scripts/hold_cell_groups.tcl`` with ``scripts/hold_cell_groups.py``.

Cause
-----

Both trees come out of the tree builder flat: the top's ``clk`` registers
lie within 0.10 ns at the slow corner in either release. The spread comes
from the next step of the tree stage, which moves each SRAM clock pin to an
earlier net of the tree. It put a buffer beside the SRAM pin and hung that
buffer's input directly on an upper tree net, so the tree net also drove
the long wire from its own place to the SRAM. In pool-r11 the new lane's
later insertion delay moved the register mean up by 0.18 ns, and the same
climb ended one or two levels nearer the root: five taps on
``clknet_3_1_0_clk`` and three on ``clknet_2_1_0_clk``, against nets of level
3 only in pool-r10. Those nets feed the east half of the hub, and their new
load made every register below them late::

    clock taps: u_bank7.u_sram/A_CLK from clknet_2_1_0_clk through 3 buffers at 1.318 ns
    clock taps: u_context_ram.u_sram/A_CLK from clknet_2_1_0_clk through 3 buffers at 1.302 ns
    clock taps: u_context_ram.u_sram/B_CLK from clknet_2_1_0_clk through 3 buffers at 1.307 ns

=====================================  ==================  ==================
``clk`` registers, slow corner (ns)    pool-r10            pool-r11
=====================================  ==================  ==================
after the tree builder                 1.663 to 1.763      1.841 to 1.936
after the SRAM taps                    1.692 to 1.865      1.848 to 2.306
final layout, extracted                1.750 to 2.046      2.054 to 2.601
mean by x, west to east, after taps    1.82 to 1.73        1.94 to 2.29
SRAM clock pins after the taps         1.123 to 1.263      1.307 to 1.642
lane registers (clk pin + view)        1.707               1.865
=====================================  ==================  ==================

The lanes' clock pins and the SRAM taps did not move with the registers. At
the fast corner on the final layout the top's registers clocked 0.11 to
0.46 ns (mean 0.29) after the lanes' own registers in pool-r11, against
-0.02 to +0.15 ns (mean 0.04) in pool-r10. That is hold that every path from
a lane output into a top register had to cover, most in the east. The lane's
later tree, which the pool-r11 record gave as the reason, moved lanes and
top registers together by the tree builder's balancing and explains none of
it. The SRAM pins also ended 0.25 ns later than their target in the east
(banks 2, 3, 4 and 6), because each later tap loaded the nets the earlier
ones had measured on.

Hold misses and hold cells
--------------------------

At the tree stage, before hold repair, pool-r11 had 924 endpoints under the
0.1 ns margin (608 under zero, worst -0.312 ns), against 335 (29 under zero,
worst -0.159 ns) in pool-r10. The misses sit on the lane-to-top paths: the
done stages (291), the crossbar ingress (342), the output merge (90) and the
block manager (52). Of the 3,686 hold cells of pool-r11, 2,953 sit on chains
launched by a lane output. The route stage added most of them (2,789 in hold
repair) on the same paths, with the wire delays of the global routes.

==============================  ===========================  ===========================
hold cells by stage             pool-r10                     pool-r11
==============================  ===========================  ===========================
tree stage                      332 (335 endpoints)          815 (924 endpoints)
route stage                     1,177                        2,828
ECO stage                       96                           43
in the final layout             1,605                        3,686
==============================  ===========================  ===========================

====================================  ==========  ==========
hold cells by capture group           pool-r10    pool-r11
====================================  ==========  ==========
done stages (``u_done_stage``)        493         1,138
crossbar ingress (``u_ingress``)      649         1,495
output merge                          131         520
block manager                         90          213
other top registers                   61          140
bank SRAM inputs                      37          107
context table inputs                  73          48
lane input pins                       61          0
output ports                          10          25
====================================  ==========  ==========

By lane slice the capture registers held 337, 380, 227 and 239 hold cells in
pool-r10 and 518, 550, 925 and 716 in pool-r11 (lanes 2 and 3 in the east).
The groups that the taps' spread explains are the top registers that capture
lane outputs: done stages, ingress, output merge and block manager, 1,363
cells in pool-r10 and 3,366 in pool-r11. The SRAM inputs need their delay by
design, because their clock is taken early (design review R13).

Fix
---

The tree stage now puts a second buffer between the tree and each SRAM tap,
placed at the driver of the tree net that it hangs on. The tree net sees
one buffer input, and the long wire hangs on the new buffer's output. On
pool-r11's own placement this kept the registers within 1.89 to 2.00 ns at
the slow corner after the taps (mean by x 1.95 to 1.97 from west to east),
with the SRAM pins at 1.34 to 1.42 ns against a target of 1.395 ns. The flow
change and its effect on the new outline are in the pool-r12 record.

What was not done: the lanes' own clock pins are balanced by the tree
builder from the views' insertion delay, and no step corrects the 0.15 to
0.2 ns by which the lanes' registers lead the top's at the slow corner.
