eco-read-clear: metal revision 1 of the top, counters that clear on read
========================================================================

Release 1.5 changes the register file of the top in metal alone: the four
counters clear on read, with the events of the read's cycle in the new
count, and REVISION at 0x01 reads 1 (interface description, "Register
map"). The change is ``eco/read_clear/``: ``rtl.patch`` and ``tb.patch``,
which make applies to copies under ``build/eco/read_clear/``, and the change
list ``changes.txt``. The start is the routed top of release 1.4.1 that
``make`` builds from its sources (pool-r13, ``7_eco.def`` sha256
c9c46b1fd6b9), with the lane of lane-r5. Every figure below is from the
final change list on that database, at commit 992b920 or the commit that
holds this record.

What the patch changes
----------------------

Synthesis of the patched RTL (``make eco-synth``) gives 32,889 cells
against 33,996 for the released RTL. The two netlists differ far beyond the
register file, since synthesis times the whole top again, so a diff of them
says nothing about the change (design review C33). ``make eco-cones``
compares them register by register, paired by name, with the equivalence
tool's sweep of the compare points: 129 registers change their next state,
the 32 bits of each counter and bit 0 of the read result, and no other
(``eco/read_clear/registers.txt``). In the released netlist that means:

- the counters' clear, NAND(EXECUTE, ``command_write``) on net ``_17742_``,
  must drop ``command_write``, but the same net enables the write of
  TABLE_ADDRESS (C31);
- bit 0 of PACKETS_GOOD, PACKETS_FAILED and DISCARDED_SYMBOLS must take the
  event while the counter clears;
- ILLEGAL_TAGS adds up to four events in one adder with the count, so no net
  holds the cycle's event count, and bits 0 to 2 must see the count as zero
  during a clear (C32);
- bit 0 of the read value must OR in a decode of address 0x01.

The change list
---------------

The list holds 73 pin moves and 19 new nets on 19 spares, all in the two
groups nearest the register file, register_port (about 170 um east) and
merge (about 200 um west); no spare flip-flop is taken:

=============================================  ===============================  =======================
logic                                          spares                           group
=============================================  ===============================  =======================
clear on any access: constant high into the    nand2_1 (constant), nand2_0      register_port
clear's NAND, TABLE_ADDRESS term rebuilt
bit 0 of PACKETS_GOOD, DISCARDED_SYMBOLS       mux2_0; mux2_2                   register_port, merge
bit 0 of PACKETS_FAILED                        mux2_3                           merge
ILLEGAL_TAGS bits 1 and 2 gated at the adder   nand2_4, inv_0, nand2_5, inv_1   merge
ILLEGAL_TAGS bit 0: the adder's first stage    inv_3, nand2_3, mux2_0, mux2_1   merge
for a zero count
constants for the clear inputs of bits 0 to 2  nand2_2 (high), inv_4 (low)      merge
REVISION decode and OR into the read value     nor2_4, nand2_2, nor2_5, mux2_2  register_port
=============================================  ===============================  =======================

That is 6 mux2, 7 nand2, 4 inv and 2 nor2 of the 50 such spares in the two
groups. ``make check-spares`` on the ECO layout lists the 19 as taken and
holds them to the change list. The netlist that the list makes was proved
equal to the patched RTL before any layout, and the ECO's ``eco.v`` is
(``equivalence.pass``). Against the unpatched RTL the same netlist fails on
``reg_read_data[0]``.

Getting the wires to hold
-------------------------

The ECO stage, which used to destroy and reroute every touched net, now
holds every other net fixed, keeps the wire of a net that only gains a pin,
hands the wire that reached a moved pin to its new net, and draws new wire
on Metal1 to Metal3 with Via1 and Via2 (integration notes, "Metal-only
ECO"). It fails when a shape on Via3 or above changes. The change list took
six tries to pass it:

==  ================================================  ============================================
#   list                                              result
==  ================================================  ============================================
1   the four counter clears moved from ``_17742_``    one Metal2 spacing marker at ``inv_2``'s
    to NOT EXECUTE (``_17740_``)                      output against a held wire; the detailed
                                                      route took 21 minutes
2   ``inv_0`` for ``inv_2``; bit 1's clear input on   spacing and area markers where the stage
    a spare's tie net                                 drew the tie net's lost patch again
3   a spare inverter of the constant high for bit 1   a short to VDD at ``inv_5``'s output
4   ``inv_4`` instead                                 15 Via3, 35 Metal4, 6 Via4, 9 Metal5 shapes
                                                      changed on eight nets (C34)
5   the clear's NAND takes EXECUTE on both inputs;    the held layers unchanged, but ``_17741_``
    bit 0 of ILLEGAL_TAGS after the adder's first     lost two Metal2 and two Metal3 shapes of its
    stage; the discard event from its flop's wire     released wire (C35)
6   the NAND's input from a constant spare            passes
==  ================================================  ============================================

Every net that gained wire on the held layers in try 4 keeps its own wire
above Metal3 while it loses a pin, or takes the pin from such a net, and
the stage let those nets use every layer so that their own wire would stay.
Lane 3's illegal-tag event runs in from the west on Metal4 and Metal5 and
has Metal1 to Metal3 wire only at the adder, 90 um from the merge spares,
so the router tapped its Metal4 trunk. The final list takes no pin off such
a net, and limits every net that takes a pin to the branch layers.

The sign-off's frozen check then counted 17 cells removed: the stage had
removed each tie net whose spare took all its inputs, which left its tie
cell on no net. Such a net now keeps its tie cell and loses only its wire
(C36).

The ECO layout
--------------

=====================================  =====================================
figure                                 value
=====================================  =====================================
cells, with fill and ties              146,785 before and after, none moved,
                                       resized, added or removed
nets                                   47,640 before, 47,659 after (19 new)
nets whose wire changed                60: 24 released nets whose pins
                                       change, 19 new, 17 emptied tie nets
other nets                             47,555 held fixed, none changed
shapes on Via3 and above               0 changed (``eco_compare.rpt``)
router markers, rule check of the      0, 0, 21 before and after (Metal1
final wires, wiring faults             loops on untouched nets)
antennas, router and OpenROAD          0, 0
the stage, detailed route              42 s in all, route 21 s on 4 threads
=====================================  =====================================

The streamed GDS against release 1.4.1's, every layer (``make eco-metal``,
``eco_base_layers.rpt``, 4.5 minutes on 4 threads)::

    metal 8/0: 5483900 shapes before, 5483924 after, 85 differ (6.348 um2)
    metal 10/0: 3149479 shapes before, 3149944 after, 259 differ (470.929 um2)
    metal 19/0: 2038990 shapes before, 2039002 after, 130 differ (4.444 um2)
    metal 29/0: 1172274 shapes before, 1172540 after, 334 differ (11.953 um2)
    metal 30/0: 1419288 shapes before, 1419823 after, 185 differ (998.697 um2)
    metal 49/0 66/0 50/0 67/0 125/0 126/0 133/0 134/0: 0 differ
    verdict PASS: 0 base layers differ

The masks to cut again are Metal1, Via1, Metal2, Via2 and Metal3.

Timing of the changed paths
---------------------------

Worst slack at the data pins of the 129 changed registers, from flat timing
across both levels on each layout's sign-off netlist and parasitics (``make
pool-flat``, ns, setup / hold):

=================  ==============  ==============  ==============  ==============
register           func slow,      func fast,      shift slow,     shift fast,
                   1.4.1 / 1.5     1.4.1 / 1.5     1.4.1 / 1.5     1.4.1 / 1.5
=================  ==============  ==============  ==============  ==============
PACKETS_GOOD       0.691 / 0.642   4.340 / 4.325   33.549 /        37.198 /
setup                                              33.500          37.183
PACKETS_FAILED     0.684 / 0.679   4.335 / 4.334   33.542 /        37.193 /
setup                                              33.537          37.192
ILLEGAL_TAGS       1.856 / 0.042   4.932 / 4.285   34.715 /        37.790 /
setup                                              32.900          37.143
DISCARDED_SYMBOLS  0.683 / 0.683   4.336 / 4.336   33.541 /        37.194 /
setup                                              33.541          37.194
read result bit 0  3.334 / 2.077   5.531 / 5.154   36.192 /        38.389 /
setup                                              34.935          38.012
every one, hold    0.630 / 0.629   0.223 / 0.223   0.630 / 0.629   0.223 / 0.223
=================  ==============  ==============  ==============  ==============

The clear of ILLEGAL_TAGS now enters its adder at the first stage, through
the merge group's mux 120 um away and back, and its path to bit 31 has 0.042
ns left in the flat run and 0.239 ns at the sign-off's top (the top's worst
path, against +0.426 in release 1.4.1). It meets, but it is the slowest of
the changed paths. Hold is unchanged.

Sign-off
--------

The whole sign-off of ``decoder_pool_eco`` ran in the project folder, where
the lock applies, in 19 minutes, and wrote its figures to
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  mutants      1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
    PASS  goals        8 of 8 items passed
    SIGNOFF OPEN decoder_pool_eco (not signed off): 30 passed; open: mutants;
        not applicable: rebuilt, faults, record

The frozen check found no change in ports, pins, pin order, outline,
placement, base layers, clock tree, or any of the eight held layers, and
the goals hold: no cell added, removed, resized or moved, 60 nets rerouted.
The mutant draw is that of the release top but for the register file, where
the one mutant drawn (the command capture's enable stuck at 1) was proved
equivalent, so no mutant of the changed logic survives; the eight control
survivors are the release top's (``signoff/pending``). Setup at the slow
corner is +0.239 ns on the ILLEGAL_TAGS path above, hold at the fast corner
+0.127 ns as in release 1.4.1, power 117.1 mW, IR drop 0.070% on VDD, port
skew 0.088 ns. An earlier whole run, before tie nets kept their cells,
failed only on the goal of no cell removed (17) and on the missing record
rows.

The project's checks on the ECO layout and the patched RTL (``make
eco-signoff`` runs them; here run by hand with the same variables) all
pass: read latency 6 cycles, block-done beat 31 cycles, no unknown control
output after reset, 20 chains intact through the ECO netlist, IR sum
0.199%, the spare groups complete with 19 taken and held to the change
list, and the partition budgets with both sides' margins as in release
1.4.1 (top +0.586 / +0.045 ns, lane +1.373 / +0.088 ns). ``make
eco-handoff`` passed every receipt check on the first ECO layout, and its
top abstract equals release 1.4.1's byte for byte.

Not checked here
----------------

The stricter antenna deck, ``make pool-drc-extra`` and ``make
check-drc-assembled`` on the final ECO layout, and the hand-off on it, are
in the release run (record release-1.5). The trial lists of both levels
passed the stage before tie nets kept their cells and were not run again.
The bench's write sweeps assume that a read and a write raised at one clock
phase are performed the same number of ``clk`` edges after the request,
which the interface now states, and the reset sweeps use ILLEGAL_TAGS only
(tb notes).
