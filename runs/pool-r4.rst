pool-r4: buffer tree, SRAM taps on the target, port buffers and the reset tree
==============================================================================

The first whole sign-off (pool-r3) failed two checks that come from the
layout, and the tree still used a tool option outside OpenROAD's set. This
run changes four things in the clock tree stage.

The tree is now built from buffers alone with OpenROAD's ``-buf_list``, so
that moving an SRAM clock pin never changes its edge. Near the root the
tree's nets lie up to 0.8 ns apart, so climbing to the first net at or
before the target left the far banks and the table up to 1.0 ns early.
Each SRAM pin now climbs to that net and then gets buffers in front of it
until it is within 0.1 ns of the target, which brings all ten pins to 0.50
to 0.59 ns before the register mean::

    clock taps: clk registers at 1.931 ns on average, SRAM clock pins aimed at 1.431 ns
    clock taps: u_bank0.u_sram/A_CLK from clknet_4_1_0_clk through 2 buffers at 1.430 ns
    clock taps: u_context_ram.u_sram/A_CLK from clknet_2_0__f_clk through 6 buffers at 1.420 ns

Setup repair after the tree had removed 6,080 buffers, among them those of
19 bin inputs, which sign-off's ``electrical`` check failed (a port must
meet a buffer before any logic). The buffers at the ports are now kept
with set_dont_touch.

In shift mode ``rst_n`` bypasses its synchronizer and drives the reset tree
directly, within the 7.0 ns bound that counts from the mean clock arrival.
The flow only sees the function mode, where the synchronizer's last stage
drives the tree with 1.0 ns of recovery slack, and the tree had grown into
a chain of 27 buffers (5.5 ns). Sign-off then failed recovery in shift mode
by 0.82 ns at 150 endpoints::

    fail recovery/shift/slow_1p08V_125C: -0.82272 ns (at least 0), rst_n to g_bank[6].u_arbiter.return_lanes[3]$_DFF_PP0_/RESET_B

The clock tree stage now bounds the path from the synchronizer's last stage
at 4.4 ns, and setup repair rebuilt the tree to about 3.2 ns.

=====================  ===========  ===========
figure                 pool-r3      pool-r4
=====================  ===========  ===========
setup WNS, slow (ns)   +0.513       +0.686
setup TNS, slow (ns)   0            0
hold WNS, fast (ns)    +0.110       +0.047
SRAM clock advance     0.55-0.77    0.50-0.59
ports without buffer   19           0
GR overflow (tracks)   1,136        1,134
router markers         0            0
cell area (um2)        2,963,514    2,966,511
=====================  ===========  ===========

The worst hold end is now the table's port B address
(``ram_b_address[5]`` into ``u_context_ram``, +0.047 ns), which had more in
hand while the table's clock was 0.77 ns early. A partial sign-off of this
layout passed ``structure``, ``crossings`` and ``antenna`` and was then
stopped, because the RTL changed (pool-r5). Not checked on this layout:
the shift-mode recovery and the port buffers by sign-off (the netlist shows
a buffer at every switching port), drc, lvs and flat timing.
