pool-r2: electrical and hold repair on the global routes
========================================================

After global routing the route stage now runs repair_design and hold
repair on the routed estimates, places the new cells and routes the
changed nets again. The ten ``A_DOUT`` capacitance misses of bank 5 were
mended with 246 buffers, and hold repair added 333 buffers. Setup, which
had been left out of that round, fell from +0.417 ns to -0.265 ns::

    [INFO RSZ-0036] Found 10 capacitance violations.
    [INFO RSZ-0038] Inserted 246 buffers in 245 nets.
    [INFO RSZ-0032] Inserted 333 hold buffers.
    worst slack max -0.265
    tns max -6.884

On extracted wires the same layout just met setup (0.000 ns) on
``u_block_dispatch.slot_context[25]`` to ``u_ready_queue.entries[58]``, the
path that synthesis already named as the latest. A setup repair now runs
between the electrical and the hold repair.

=====================  ===========  ===========
figure                 pool-r1      pool-r2
=====================  ===========  ===========
setup WNS at GR (ns)   +0.417       -0.265
setup TNS at GR (ns)   0            -6.88
hold WNS at GR (ns)    +0.012       +0.100
SRAM pin cap misses    10           0
setup WNS, final (ns)               0.000
hold WNS, final (ns)                +0.111
=====================  ===========  ===========

Not checked: the GDS and sign-off of this layout, which was replaced by
pool-r3.
