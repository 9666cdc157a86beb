eco-metal-proof: the metal-only ECO stage on a scratch copy of the lane
=======================================================================

We tried the metal-only ECO stage once on the released lane (lane-r2 rebuilt
with spare cells), with a change that nobody wants in silicon: a spare
inverter in front of the port buffer of ``pkt_crc_ok``, so that the lane
reports every CRC inverted. The change list and the matching RTL change
are the test inputs in ``tests/cases/eco_metal_lane/``. The run wrote only
to ``build/eco/eco_metal_lane/``::

    make eco-metal ECO=eco_metal_lane ECO_SOURCE=tests/cases/eco_metal_lane

The stage read the four edits, removed the tie net of the spare's input and
rerouted the two nets whose pins changed. The tie cell stays in place with
its output open. Detailed routing ended clean, and both antenna checks
found nothing::

    eco: spare_q1_inv_0/A from spare_q1_inv_0_low to net1917
    eco: spare_q1_inv_0/Y from no net to eco_crc_ok_n
    eco: output1917/A from net1917 to eco_crc_ok_n
    eco: tie net spare_q1_inv_0_low removed, its tie cell left in place
    eco: rerouting 2 nets: eco_crc_ok_n net1917
    [INFO DRT-0199]   Number of violations = 0.
    eco: router DRC markers 0
    eco: antenna net violations 0
    eco: 25936 cells, all at their released place

No cell moved. The stage compares the name, master, location, orientation
and status of every instance before the edits and after routing, and
``scripts/eco_compare.py`` compares the two DEFs again outside the
session: components, ports, supply wires, rows and tracks are the same,
and only the touched nets changed their pins. The router also rewrote the
wiring of eight nets that the list did not touch (``_00659_``,
``_01214_``, ``net1129`` and five spare tie nets in q2 and q3). The three
we read had lost a loop or a short stub. The GDS shows that all of this
stays in the metal layers: every layer below Metal1 equals the released
GDS, and the differences lie on Metal1 to Metal4 and Via1 to Via3::

    base  1/0: 116987 shapes before, 116987 after, 0 differ (0.000 um2)
    base  5/0: 79763 shapes before, 79763 after, 0 differ (0.000 um2)
    base  6/0: 794892 shapes before, 794892 after, 0 differ (0.000 um2)
    metal 50/0: 14585 shapes before, 14592 after, 3 differ (54.294 um2)
    verdict PASS: 0 base layers differ

Equivalence ran with the project's hook on the ECO netlist, whose scan
chains are stitched as in the layout netlist. Against a copy of the
unchanged RTL it fails on exactly the changed output, and against a copy
with ``rtl.patch`` applied it passes::

    unchanged RTL:  Found difference for PO: pkt_crc_ok (index 0)
                    Verdict: NOT-EQUIVALENT (exit 1)
    patched RTL:    No difference was found.
                    Verdict: EQUIVALENT (exit 0)

The released netlist ``6_final.v`` passes the same hook against the
unchanged RTL, so the failure comes from the ECO alone.

=============================  =================  =================
figure                         released lane      ECO
=============================  =================  =================
cells (with fill and ties)     25,936             25,936
nets                           11,816             11,816
router markers                 0                  0
antenna nets (router, open)    0, 0               0, 0
setup, worst (ns, slow)        +1.230             +1.230
hold, worst (ns, fast)         +0.062             +0.062
setup to pkt_crc_ok (ns)       +3.307             +3.029
hold to pkt_crc_ok (ns)        +0.138             +0.240
equivalence, unchanged RTL     PASS               FAIL (pkt_crc_ok)
equivalence, patched RTL                          PASS
=============================  =================  =================

The slacks come from the stage's own extraction (``reports/eco_timing.rpt``
and ``eco_summary.rpt``), the released ones from the same extraction on the
copied database. The whole target took 65 s on 4 threads: 4 s for the
router session, 10 s for OpenROAD's antenna check, 6 s for the GDS, 40 s
for the base-layer comparison and 5 s for equivalence. The failing
equivalence run took 7 s. A second run of the target did nothing, and a
run from an empty folder wrote the same DEF and netlist, byte for byte.

The checksums of ``build/flow/decoder_lane/6_final.def``, ``.gds``,
``.odb`` and ``.v`` were the same before and after all runs.

The checks were each fed one bad input. A misspelt ``conect`` line and a
spare output joined to ``net1917``, which has a driver, stopped the stage
before routing. The ECO DEF with ``spare_q1_inv_0`` moved by one site
failed the DEF comparison, and its GDS failed the base-layer check on
Activ, GatPoly, Cont and pSD. A touched list without ``eco_crc_ok_n`` and
the removed tie net failed the DEF comparison too. A trial list with a
``reroute net1129`` line rerouted that net as well, with 0 markers.

Not checked: the stage has not run on the top, which was being rebuilt, so
its run time there (in particular the flat base-layer comparison of the
top's GDS) is unknown, and the top has no equivalence set-up. The
in-session placement check and the router's DRC and antenna checks were
never seen to fail. No sign-off ran on the ECO layout, so KLayout's DRC,
LVS and sign-off timing of ``eco.def`` are open, and the DRT-1231 case was
not met.

The stage has since run on the top, with an equivalence set-up that takes
the lane netlists (record eco-metal-pool-proof).
