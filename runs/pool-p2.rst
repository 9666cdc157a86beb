pool-p2: top placement on the routed lane's views
=================================================

The second top placement used the routed lane's abstract (589 x 593 um) and
slow view, and the top RTL with the register port fixed. Synthesis gave
32,580 cells, and placement 61% utilization of the free area. Setup now
misses by 1.43 ns in two groups, both in the block manager::

    -1.425 u_context_ram.u_sram -> u_block_manager.u_block_dispatch.blk_state[17]
    -1.191 u_block_manager.u_table_port.sweep_busy -> u_block_manager.u_context_engine.seen_half_busy[1]
    worst slack max -1.425
    tns max -90.603

The first group starts at the table's read data, which leaves the SRAM
5.6 ns after the clock at the slow corner and then crosses the hub to the
dispatch registers through four buffers. The second is the context
engine's pick of a station followed by the 128-way lookup, about 30 gate
levels. The fix for the first is a plain register on the table's read
data, placed beside the SRAM, and for the second a pick register ahead of
the lookup. Both add one cycle, at dispatch and at a grant, which the
block schedule absorbs.

Hold misses of 0.6 ns from ``ram_b_write_data`` into the table are left
to the clock tree, which takes the SRAM clocks early, and to hold repair.

=====================  ===========  ===========
figure                 pool-p1      pool-p2
=====================  ===========  ===========
top cells, synthesis   39,253       32,580
setup WNS (ns)         -13.82       -1.43
setup TNS (ns)         -317         -90.6
hold WNS (ns)          -0.63        -0.60
utilization            66%          61%
=====================  ===========  ===========
