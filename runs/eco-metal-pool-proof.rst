eco-metal-pool-proof: the metal-only ECO stage on a scratch copy of the top
===========================================================================

The metal-only ECO stage had run on the lane only (record eco-metal-proof),
and its equivalence step had no set-up for the top. We gave the top one and
ran the stage on a copy of the routed top of pool-r9 (the ECO stage's
``7_eco.odb``, which the release 1.1 run rebuilt with the same figures), with a trial change that nobody wants in
silicon: the spare inverter ``spare_merge_inv_0`` beside the output merge
goes in front of the port buffer of ``out_crc_ok``, so that the pool
reports every CRC inverted. The packet counters of the register file still
see the true flag. The change list and the matching RTL change are the test
inputs in ``tests/cases/eco_metal_pool/``. The run wrote only to
``build/eco/eco_metal_pool/``::

    make eco-metal ECO=eco_metal_pool ECO_SOURCE=tests/cases/eco_metal_pool THREADS=8

The stage read the four edits, removed the tie net of the spare's input and
rerouted the two nets whose pins changed. Detailed routing ended clean,
both antenna checks found nothing, and no other net was rerouted::

    eco: spare_merge_inv_0/A from spare_merge_inv_0_low to net16419
    eco: spare_merge_inv_0/Y from no net to eco_crc_ok_n
    eco: output16419/A from net16419 to eco_crc_ok_n
    eco: tie net spare_merge_inv_0_low removed, its tie cell left in place
    eco: rerouting 2 nets: eco_crc_ok_n net16419
    eco: router DRC markers 0
    eco: antenna net violations 0
    eco: 189676 cells, all at their released place

The DEF comparison found the same components, ports, supply wires, rows and
tracks, and only the touched nets changed their pins. In the GDS every layer
below Metal1 equals the released one, and the differences lie on Metal1 to
Metal5 and their vias (the largest, 136 um2 on Metal5, is the new wire
between the merge and the east edge)::

    base  1/0: 3462024 shapes before, 3462024 after, 0 differ (0.000 um2)
    metal 67/0: 119000 shapes before, 119006 after, 2 differ (135.655 um2)
    verdict PASS: 0 base layers differ

Equivalence compares the ECO netlist, with the lane's released layout
netlist for each lane instance, against the RTL of the whole pool. Against
a copy of the unchanged RTL it fails on exactly the changed output, and
against a copy with ``rtl.patch`` applied it passes. The released top
netlist passes against the unchanged RTL, so the failure comes from the ECO
alone::

    unchanged RTL:  Found difference for PO: out_crc_ok (index 0)
                    Verdict: NOT-EQUIVALENT (exit 1)
    patched RTL:    Verdict: EQUIVALENT (exit 0)
    released, unchanged RTL:
                    Verdict: EQUIVALENT (exit 0)

=============================  =================  =================
figure                         released top       ECO
=============================  =================  =================
cells (with fill and ties)     189,676            189,676
nets                           48,552             48,552
router markers                 0                  0
antenna nets (router, open)    0, 0               0, 0
setup, worst (ns, slow)        +0.144             +0.144
hold, worst (ns, fast)         +0.087             +0.087
setup to ``out_crc_ok`` (ns)   +2.134             +1.942
hold to ``out_crc_ok`` (ns)    +0.245             +0.337
equivalence, unchanged RTL     PASS               FAIL (out_crc_ok)
equivalence, patched RTL                          PASS
=============================  =================  =================

The slacks are the stage's own, on its extraction and with the lane's
budget views that the top's flow reads, so they sit below the sign-off's
(+0.452 and +0.121 at release 1.1). The released ones come from the same
reports run on the copied database in a scratch session. The spare lies
578 um west of the port buffer, and the detour costs the output 0.19 ns of
its 2.13 ns of setup margin.

The whole target took about 15 minutes on 8 threads: 17 s for the router
session, 34 s for OpenROAD's antenna check, 14 s for the GDS, 13.5 minutes
for the flat base-layer comparison of the top's GDS and 22 s for
equivalence. The failing equivalence run took 8 s. The top's ``7_eco``
files and the lane's netlist kept their dates, since the stage reads them
only through its stamps and copies.

Not checked: no sign-off ran on the ECO layout, so KLayout's DRC, LVS and
sign-off timing of ``eco.def`` are open. The stage's other checks were seen
to fail on the lane only (record eco-metal-proof). The equivalence of the
top holds both clocks and is run with the rule on pulses at clocks and
resets switched off, as it must be with two clocks, so glitches and the
crossing between ``clk`` and ``reg_clk`` are not part of it.
