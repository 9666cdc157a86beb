pool-p1: first top placement
============================

The first top placement used the lane's placed abstract (about 620 um a
side) and the top RTL of that time. Setup missed by 13.8 ns, and synthesis
had already relaxed the whole clock (it reported ``clk`` missed by
12.7 ns)::

    worst slack max -13.82
    tns max -317

The worst paths ran from ``reg_write_data``, ``reg_address`` and
``reg_write`` straight into the register file's command registers in the
``clk`` domain. With the specification's 20 ns input budget on the
register port and the 7 ns bound on the crossing, no layout can meet that
path. The register port now captures the command on ``reg_clk`` when the
request is first seen, so every crossing runs from a ``reg_clk`` register
to the ``clk`` side's synchronizer or its qualified capture.

The second group (-1.25 ns) ran from the sweep flag through the context
engine's lookup of all 128 contexts. Global routing used 21% of the
resources with no overflow. Hold missed by 0.63 ns at the SRAM inputs,
which the clock tree and hold repair are to take.
