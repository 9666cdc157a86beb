lane-r5: the lane back at 62% on its frozen outline
===================================================

The lane filled 62.6% of its frozen core after the tree and repair in
lane-r4, against the 62% of the requirements, after the block schedule of
release 1.1. This run takes it back to 62.2% with the RTL unchanged, and
runs the kit's extra DRC rules in its whole sign-off.

Where the area went
-------------------

``make cell-area`` compares each level's final database with its floorplan,
which holds synthesis's netlist after the scan swap, and classes every cell
that the later stages add by the name that the stage gives it. lane-r3 was
rebuilt from the release 1.0 checkout for this table (the same DEF as then,
213,684 um2); lane-r4 is release 1.2's lane::

    =========================================  ==================  ==================  ==================
    class (cells, um2)                         lane-r3             lane-r4             lane-r5
    =========================================  ==================  ==================  ==================
    synthesis netlist after the scan swap      10,058   199,546    10,226   200,950    10,021   200,159
    resizing by the repair                         52       103        43        85        95       245
    synthesis cells that the repair took out     -640    -5,255      -671    -5,605      -530    -4,189
    logic rebuilt by the repair                    26       241        57       615         0         0
    port buffers                                  390     2,836       390     2,831       390     2,834
    repair buffers                              1,362     9,108     1,380     9,206     1,378     9,259
    hold cells                                      0         0         0         0         0         0
    clock tree                                    320     4,752       311     4,569       293     2,963
    spare cells and their tie cells               200     2,322       200     2,322       200     2,322
    scan output buffers                             4        29         4        29         4        29
    antenna diodes                                  0         0         1         5         1         5
    final cell area                            11,720   213,684    11,898   215,008    11,757   213,627
    utilization of the 343,384 um2 core          62.2%               62.6%               62.2%
    =========================================  ==================  ==================  ==================

The 1,324 um2 that lane-r4 gained over lane-r3 is the block schedule's
logic: 1,404 um2 more at synthesis, and about the same repair and tree
after it. Repair that sized or buffered more than timing needs was read
first, since the lane had 1.5 ns of setup to spare. It was not the cause.
Resizing added 85 um2, and the setup repair after the tree took out more
buffers than it put in (160 against 124). The repair buffers are for the
kit's fanout limit of 8. Of the 1,380 in lane-r4, 319 spread one tie-high
net to 2,550 reset pins of registers without a reset, and 318 spread
``scan_en``; the rest are on data nets that fan out. The clock tree,
however, drove 211 of its leaf clusters of eight clock pins with the
four-fold buffer (14.5 um2), where the two-fold one (9.1 um2) meets the
slew limit.

Changes
-------

- The tree builder gets the two-fold buffer for its leaf clusters
  (``cts_leaf_buffer``). The tree falls from 4,569 to 2,963 um2. The
  sign-off's clock skew rises from 0.075 to 0.101 ns and its clock checks
  pass.
- Synthesis runs at its highest effort for the lane: 10,021 cells and
  171,320 um2 against 10,226 and 172,090, clock met by 0.18 ns in its
  estimate.
- The lane's sign-off configuration states ``extra_rules = true``, so every
  whole run checks its GDS with the kit's extra rules (862 rules, 8.5
  minutes with the rest of the run on 6 cores).

Tried and dropped
-----------------

=======================================================  ==========  =========================================
trial                                                    final um2   outcome
=======================================================  ==========  =========================================
lane-r4 flow, placement keeps none of its repair          215,231     62.7%; fewer repair buffers, but the
                                                                      setup repair after the tree then sized up
the same, repair kept only below overflow 0.25            215,104     62.6%
power recovery after the setup repair, margin 0.5 ns      -0.1%       setup 0.78 ns instead of 1.27, for
                                                                      0.1% of area
input buffers taken out where a port has one load         213,148     62.1%, but the sign-off's electrical
(high effort, two-fold leaves)                                        check fails: 146 ports meet logic with
                                                                      no buffer between
=======================================================  ==========  =========================================

The first lane run with the extra rules ran them on release 1.2's lane
(``signoff run ... --only drc`` with ``extra_rules = true``): 862 rules, no
marker, 230 s. The four M3.d markers that the top's run had shown at one
place in every lane are therefore not in the lane's GDS (record
pool-drc-extra).

Results
-------

Whole sign-off of the lane, with ``--record`` on 6 cores: SIGNOFF PASS, 28
checks::

    PASS  drc          3 of 3 items passed, 514 s
    deck: ran 862 KLayout rules
    figures: synth_cells=10021 cell_area_um2=2.1363e+05 power_mw=16.414
             setup_slack_ns=1.44 hold_slack_ns=0.082201

=========================  ===========  ===========
figure                     lane-r4      lane-r5
=========================  ===========  ===========
cells at synthesis         10,226       10,021
utilization after repair   62.6%        62.2%
flow setup WNS, slow       +1.351       +1.259
flow hold WNS, fast        +0.087       +0.054
sign-off setup, func slow  +1.547       +1.440
sign-off hold, func fast   +0.088       +0.082
power (sign-off)           17.05 mW     16.41 mW
clock skew / port skew     0.075/0.032  0.101/0.037
static IR drop             0.121%       0.129%
=========================  ===========  ===========

The lane's share of the partition budgets is judged on the flat runs of
the new top (record pool-r11).
