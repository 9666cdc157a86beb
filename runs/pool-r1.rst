pool-r1: first clock tree and route of the top
==============================================

The top was rebuilt from synthesis on the block manager RTL with the table
read data register and the context pick register (32,581 cells, 5,901 of
them registers). The tree is balanced against the lanes' own insertion
delay, which their slow view gives as 1.05 ns on ``clk``, so the lane clock
pins are reached at about 0.75 ns and the top's registers at 1.84 ns on
average. The SRAM clock pins were then moved up the tree, each behind a
buffer of its own, to 1.07 to 1.29 ns::

    clock taps: clk registers at 1.837 ns on average, SRAM clock pins aimed at 1.337 ns
    clock taps: u_bank0.u_sram/A_CLK from clknet_4_0_0_clk at 1.231 ns
    clock taps: u_context_ram.u_sram/B_CLK from clknet_3_0_0_clk at 1.066 ns

A first try that hung the SRAM pins straight on the earlier nets broke the
SRAM clock pin slew limit (0.39 ns against 0.38 at banks 2 and 3), hence
the buffers. With the earlier SRAM clocks, setup repair took the design
from 894 failing endpoints to +0.70 ns, and hold repair at the fast corner
needed only 71 buffers.

Global routing on Metal1 to Metal5 with a 0.3 adjustment left an overflow
of 1,136 tracks, which detailed routing cleared (0 markers). We read the
congestion map by region of the floorplan. Most of the overflow lies in the
hub band (700 tracks, mainly east to west), the rest in the two pin
channels and on Metal5 over bank 5::

    hub band                         Horizontal   256 gcells    489 tracks
    hub band                         Vertical     184 gcells    237 tracks
    east channel north               Vertical      49 gcells     92 tracks
    over bank5                       Horizontal    34 gcells     40 tracks

Metal5 is the only signal layer over the turned banks, and bank 5 is where
the data-out wires of the south-west pair leave for the hub. Ten of its
``A_DOUT`` pins then drove up to 0.14 pF against their 0.06 pF limit, which
the placement estimate had not shown. The fix is a round of electrical
repair on the global routes (pool-r2). The final stage also stopped on
its constraint check, because the router's timer lists the 24 unread bits
of ``reg_write_data`` as unconstrained endpoints once port delays refer to
a clock pin. OpenROAD's own check_setup is clean on the same layout, so the
top got a final script that leaves out inputs without loads and fails on
any other gap.

=====================  ===========  ===========
figure                 pool-p2      pool-r1
=====================  ===========  ===========
stage                  placement    global route
setup WNS, slow (ns)   -1.43        +0.417
setup TNS, slow (ns)   -90.6        0
hold WNS, fast (ns)    -0.60        +0.012
SRAM pin cap misses                 10
GR overflow (tracks)   0            1,136
router markers                      0
=====================  ===========  ===========

Not checked: the final database, since the run stopped at its constraint
check.
