Integration notes
=================

The decoder pool is delivered as one hard macro, ``decoder_pool``, built on
IHP SG13G2 from its own RTL, constraints and flow. This page is for the chip
team that places it. The function and the ports are given in the
specification and the interface description.

Views
-----

``make handoff`` builds the hand-off folder ``build/handoff/`` from a clean
checkout, with the layouts of both levels as its inputs, and then runs the
receipt checks below. Each level has a folder of its own (``decoder_lane/``
and ``decoder_pool/``), and ``manifest.json`` lists every file with its
sha256, the commit it was built from and whether the tree was clean.
A view is written again when the content of its inputs changes.
``HANDOFF_FROZEN=1`` takes the layouts as they stand, without remaking
them, for a hand-off while the flow runs elsewhere in the same tree.

=================================  =========================================================
file                               how it is made
=================================  =========================================================
``L.gds``                          the lane's final GDS and the top's ECO-stage GDS,
                                   copied. The top's is first read back, and must hold
                                   the four lanes, the eight banks and the context
                                   table, each with shapes of its own.
``L.v``                            the final netlist, written from the final database
                                   (the top's from the ECO stage), fill cells left out.
                                   The top instantiates ``decoder_lane`` and the SRAMs
                                   by name.
``L.pg.v``                         the same netlist with supply pins, for LVS at the chip
``L.lef``                          the lane's abstract as the top was built with it.
                                   The top's is written from its ECO-stage database and
                                   has the signal pins, blockages on Metal1 to Metal5 over
                                   the die, and the TopMetal1 and TopMetal2 grid as the
                                   ``VDD`` and ``VSS`` pins. The writer's blockages on
                                   the top metals are taken out, and would the writer
                                   leave out a supply, it is added from the grid.
``L_slow.lib`` and so on           one timing model a corner, each in a session of its
                                   own with that corner alone loaded, from the functional
                                   constraints without the port driving cell. The lane's
                                   are those that the top was built with. The top's come
                                   from its netlist linked with the lane's netlist, the
                                   top's parasitics read at the top and the lane's under
                                   each lane instance, so that its arcs include the
                                   paths inside the lanes.
``L_slow.spef`` and so on          the flow's extraction stage (``flow/extract.tcl``)
                                   with the kit's RC rules and the cut resistances of its
                                   technology LEF. The rules hold the typical model
                                   alone, so the slow and fast files are that extraction
                                   with the capacitance unit at 1.12 and 0.88 pF, the
                                   spread that the sign-off uses for its max and min RC
                                   corners on this kit. The lane's timing views read
                                   the same files.
``L_MODE_CORNER.sdc``              one file for each mode (``func``, ``shift``) and corner
=================================  =========================================================

The constraints are written by ``scripts/handoff_sdc.py`` from the committed
ones. Those count each port budget from the clock arrival at a register near
the mean arrival, which the sign-off command's SDC procedure finds in the timing session. A
session for each mode and corner measures that arrival on the final layout
with propagated clocks and the extracted parasitics, and the hand-off files
carry the resulting numbers, with a comment that names the register and
gives its early and late arrival. An input delay is its budget plus the late
arrival for ``-max`` and the early one for ``-min``. An output delay is its
budget minus the early arrival for ``-max`` and the late one for ``-min``,
because the outside register captures at that arrival. The numbers
therefore differ by corner, hence one file a corner. For example, at the
slow corner the top's ``clk`` reference register has 1.947 ns early and
2.186 ns late, so the ``bin*`` inputs get 5.086 ns (``-max``) against the
committed budget of 2.9 ns.

Read on the top's layout at the slow corner, the hand-off ``func`` file
gives the same input slacks as the committed one to within 0.5 ps. Output
slacks come out 25 to 139 ps lower, since a plain number loses the credit
for the clock path that the port's register shares with the reference
register. The hand-off files are thus on the safe side.

The SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (eight banks)
and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (context table). Their BIST ports
are tied off inside the wrappers, and ``A_DLY`` and ``B_DLY`` are tied high.

Placement at the chip
---------------------

The bin streams enter on the west edge, where the FFT engines abut. The
output stream and the register port leave on the east edge, toward the
packet forwarder. ``clk`` enters at the middle of the west edge and
``reg_clk`` on the east edge. Signals use Metal1 to Metal5 inside the
macro. The supply grid is TopMetal1 (vertical) and TopMetal2 (horizontal),
which the chip grid joins from above.

The static IR-drop limit of 3% per rail is shared: 1% inside each lane
partition and 2% at the top level, since the two drops add. A chip grid
that feeds the macro must keep its own drop out of that budget.

Clocks and resets
-----------------

``clk`` runs at 140 MHz (7.142 ns) in functional mode and 25 MHz in scan
shift. ``reg_clk`` runs at 25 MHz and is asynchronous to ``clk``. Both
resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. A reset of one domain alone is
allowed at any time, with the outcomes that the interface description
lists.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers,
so the macro's clock insertion delay cancels. Every port goes straight to
or from a register.

=========================  ===========================  ======================
ports                      input delay (min, max)       output delay (min, max)
=========================  ===========================  ======================
``bin<l>_*``               0.2, 2.9 ns                  0.0, 2.9 ns
``out_*``                  0.2, 3.6 ns                  0.0, 3.6 ns
``reg_*``                  0.2, 20 ns                   0.0, 20 ns
``scan_in``, ``scan_out``  0.2, 20 ns (shift)           0.0, 20 ns (shift)
=========================  ===========================  ======================

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load.

Test
----

Every flip-flop is on a scan chain. ``scan_in[19:0]`` and ``scan_out[19:0]``
carry 20 chains: chains 0 to 15 run through the lanes (four each), 16 to
18 through the top's ``clk`` registers and 19 through its ``reg_clk``
registers. No chain mixes clocks. In scan shift, ``test_mode`` and
``scan_en`` are high, both clocks run at 25 MHz, the clock gates are held
open and the reset synchronizers pass the reset pins straight through.

Spare cells
-----------

Both levels carry spare gates for metal-only changes after release, about 1%
of their cells. They are placed after the first global placement, before the
detailed placer legalizes them, in groups of 25: six ``sg13g2_nand2_1``, six
``sg13g2_nor2_1``, six ``sg13g2_inv_1``, four ``sg13g2_mux2_1`` and three
``sg13g2_sdfrbp_1`` scan flip-flops with reset. Every spare has a tie-low
cell of its own on all its data inputs. The lane has a group in the middle
of each quadrant. The top has a group beside each of the block manager's two
halves, each lane's crossbar ingress, the bin stations of lanes 0 and 1 and
of lanes 2 and 3, the output merge and the register port, and one in the
middle of each bank pair's pin channel.

Each spare is named ``spare_<group>_<kind>_<n>`` (kind ``nand2``, ``nor2``,
``inv``, ``mux2`` or ``flop``), its tie cell ``spare_<group>_<kind>_<n>_tie``
and the tie net ``spare_<group>_<kind>_<n>_low``, so ``get_cells spare_*``
finds them in a timing or layout session. The gates and the tie cells are
marked dont_touch. The flip-flops are not, because a fixed flip-flop stops
the clock tree builder. Their clock pins join ``clk`` before the tree is
built, so they are ordinary sinks of the main clock tree, and an ECO that
takes one needs no clock wiring. Their data, scan and reset inputs are tied
low, so they hold zero. They are on no scan chain, since they are made after
the chains are stitched. An ECO that puts one into the function must stitch
it into a chain or list it as unscanned.

``make check-spares`` lists the groups of both final layouts from their DEF
and fails when a group, a kind or a tie cell is missing
(``scripts/spare_cells.py``).

The groups of the signed-off layouts (lane-r3, pool-r7), as ``make
check-spares`` lists them, with the box that each group's spares cover
(um, lower left corner of each cell) and the area of each group with its
ties:

==================  =============  =============  ==========
group               x              y              area (um2)
==================  =============  =============  ==========
lane ``q0``         119 to 176     132 to 155     580.6
lane ``q1``         411 to 471     136 to 159     580.6
lane ``q2``         120 to 172     427 to 450     580.6
lane ``q3``         408 to 464     427 to 450     580.6
manager_west        752 to 806     885 to 907     580.6
manager_east        881 to 935     885 to 907     580.6
ingress0            957 to 1019    1270 to 1289   580.6
ingress1            771 to 819     892 to 915     580.6
ingress2            1411 to 1458   1168 to 1187   580.6
ingress3            1408 to 1469   907 to 926     580.6
stations_lanes01    430 to 480     1002 to 1028   580.6
stations_lanes23    834 to 958     926 to 1092    580.6
merge               1850 to 1902   983 to 1005    580.6
register_port       2237 to 2285   949 to 971     580.6
channel_north_west  751 to 799     1614 to 1641   580.6
channel_north_east  1615 to 1671   1610 to 1637   580.6
channel_south_west  744 to 798     378 to 401     580.6
channel_south_east  1616 to 1672   378 to 401     580.6
==================  =============  =============  ==========

The lane's four groups take 2,322 um2, 0.68% of its core, and leave it
62.2% full after repair. The top's fourteen take 8,129 um2.

Partition budgets
-----------------

The lane is hardened once and placed four times: ``u_lane0`` in the
north-west as drawn (R0), ``u_lane1`` in the south-west mirrored about the
x axis (MX), ``u_lane2`` in the north-east mirrored about the y axis (MY)
and ``u_lane3`` in the south-east turned by 180 degrees (R180). Its ports
must therefore close with one set of budgets in all four placements. The
budgets are set in the lane's own constraints, checked by its sign-off, and
count from the mean clock arrival at the lane's registers.

The lane's port registers sit at its pins. Every output comes straight from
a flip-flop through an output buffer, and every data input goes straight
into one through an input buffer, while the valid and ready inputs pass
through a few gates of their accept and enable logic first. The top's
station registers (crossbar ingress, read return, block manager ports,
output merge input, and the bin station with the east lanes' extra skid
station) sit at the lane's inner corner. Their clock-to-output of 0.45 ns at
the slow corner and about 150 um of wire with one buffer take about 1.0 ns.
We gave the outside 40% of the period (2.86 ns) each way, which leaves 4.1
ns from a pin to any register of the 870 um lane. The minimum input delay is
the fast clock-to-output with no wire. The scan chain ends take half the
period in both modes, and in scan shift the hub and bin ports keep 40% of
the 40 ns period. Input and output delays (min, max) in ns:

=====  ================================  ===================================  ============  ===========  ===========  ============
group  inputs                            outputs                              func input    func output  shift input  shift output
=====  ================================  ===================================  ============  ===========  ===========  ============
bin    ``bin_valid``, ``_magnitude``,    ``bin_ready``                        0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
       ``_first``, ``_sf``, ``_header``
wr     ``wr_ready``                      ``wr_valid``, ``wr_data``            0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
blk    ``blk_valid``, ``_context``,      ``blk_ready``                        0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
       ``_half``, ``_sf``, ``_rate``,
       ``_header``, ``_state``
rd     ``rd_ready``, ``rd_data_valid``,  ``rd_valid``, ``rd_bank``,           0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
       ``rd_data``                       ``rd_row``
done   ``done_ready``                    ``done_valid``, ``_block``,          0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
                                         ``_context``, ``_half``, ``_state``
pkt    ``pkt_ready``                     ``pkt_valid``, ``_data``,            0.1, 2.86     0.0, 2.86    0.1, 16.0    0.0, 16.0
                                         ``_context``, ``_word``, ``_last``,
                                         ``_crc_ok``, ``_block_end``
scan   ``scan_in``                       ``scan_out``                         0.036, 3.571  0.0, 3.571   0.2, 20.0    0.0, 20.0
rst_n  ``rst_n``                                                              0.1, 2.86                  0.1, 16.0
=====  ================================  ===================================  ============  ===========  ===========  ============

``clk`` has no budget, and ``scan_en`` and ``test_mode`` carry no timing
because case analysis holds them in both modes. The maximum is the top's
share for setup. An input must reach the lane pin at most that long after
the mean clock arrival, and an output's path from the pin to the top's
capturing register may take that long, setup time and clock skew included.
For hold, an input must not arrive before the minimum, and the top's path
from an output must hold for the minimum output delay. The lane keeps the
rest of the period less the 0.2 ns setup uncertainty, which is 4.082 ns in
functional mode (3.371 ns at the scan ends) and 23.8 ns in shift (19.8 ns).

Measuring both sides
~~~~~~~~~~~~~~~~~~~~

``make pool-flat`` writes beside each flat report a table
``flat_budgets_MODE_CORNER.csv``. For every lane instance, port group,
direction and check it holds the worst flat slack through the group's pins
and the worst margin of each side, each with its pin.
``scripts/budget_table.py`` merges the four runs into ``flat_budgets.rst``,
from which the tables below are taken. At every lane pin and edge the timer
gives the arrival A, the required time R and the slack. M is the mean clock
arrival at that lane instance's own registers in the flat design, midway
between early and late as the sign-off counts it. Dmin, Dmax, the period T
and the setup or hold uncertainty U come from the lane's constraints for
the mode:

==========  ========================  ========================
check       top side                  lane side
==========  ========================  ========================
in, setup   Dmax - (A - M)            (R - M) - Dmax
in, hold    (A - M) - Dmin            Dmin - (R - M)
out, setup  (R - M) - (T - U - Dmax)  (T - U - Dmax) - (A - M)
out, hold   U - Dmin - (R - M)        (A - M) + Dmin - U
==========  ========================  ========================

The uncertainty is charged to the lane's side only, as the lane's own
sign-off charges it, so the two margins add up to the flat slack at every
pin. The run counts the pin edges where they do not and found none. A
group's worst top-side and lane-side margins may come from different pins.
The timer places a lane pin at the lane's first load for an input and at
its last driver for an output, so the wire that crosses the boundary counts
to the top. The budgets are read from the lane's SDC itself, so the table
follows any change there.

The target fails when a run's table is missing or has another header, when
a line has the wrong number of fields or a value that is not a number, when
a lane or group of any run has no path, and when any lane instance
``u_lane0`` to ``u_lane3``, group, direction or check is missing. It was
seen to fail on copies of an earlier run's tables: with ``u_lane2``'s rows
deleted from the functional fast run (30 rows missing), with ``u_lane3``
renamed, with one slack written ``0.938x``, with a row's slack and pin set
to ``none`` (as the run writes them for a group without a path), without
the header line, and with one line cut short. The margins are reported, not
judged. ``pool-flat`` still passes or fails on the flat slack alone.

Results
~~~~~~~

The tables below are the budget report of ``make pool-flat`` on the
signed-off layouts of lane-r3 and pool-r7 with its ECO stage, made by
``scripts/budget_table.py`` and kept in ``runs/`` with the run records.

.. include:: ../runs/pool-flat-budgets.rst

The lane's side holds in every placement and run, with at least +1.667 ns
for setup and +0.082 ns for hold, and changes little between placements.
The top's side does not keep to its 2.86 ns at the slow corner. In
functional mode every group except ``rst_n`` overruns it in at least one
placement, by up to 2.57 ns (``done_valid`` of ``u_lane2``), and the flat
slack stays positive only because the lane's side has time to spare. The
worst are the lanes' valid outputs into the wide enables of the top's
station registers. ``done_valid`` of ``u_lane2`` leaves the lane at 2.97 ns
and passes a delay cell of 0.81 ns and eleven gates and single-drive
buffers before it reaches ``out_data[64]`` of the done stage at 8.15 ns, and
``wr_valid`` of ``u_lane0`` passes ten before the ingress's ``write_row``.
The top's margin on one port differs by more than 1 ns between placements,
where the top's logic for a lane lies farther from that lane's corner. The
scan ends overrun their share in functional mode, because the top's scan
ports have the same budget as the lane's and leave nothing for the top's
buffers between port and lane pin. Hold is met on both sides, the top's by
+0.002 ns at the least (``wr_data[14]`` of ``u_lane3``, functional fast).

So the budgets close in all four placements on the lane's side only. The
top's stations have since been changed so that each lane output reaches a
top register through a few gates and drives no wide enable (specification,
"Stations at the lane ports"). The layouts have not been rebuilt with that
RTL, so the tables above are still those of release 1.0, and the item stays
open until a flat run of new layouts measures the top's side again.

In the changed RTL the top drives each lane input as follows, for lane l.
The east stations are ``g_lane[l].g_east.u_skid_station``, the west ones
``g_lane[l].u_station``.

=====================  =====================================================  ==============================
lane input             top register                                           between register and pin
=====================  =====================================================  ==============================
``rst_n``              ``lane_rst_n[l]`` of the reset station                 nothing
``bin_valid``          ``out_valid`` of the station's buffer                  nothing
``bin_magnitude``,     the buffer's two entries                               one 2:1 multiplexer, selected
``bin_first``,                                                                by the buffer's read pointer
``bin_sf``,
``bin_header``
``wr_ready``           ``g_lane[l].u_ingress.wr_ready``                       nothing
``blk_valid``,         ``blk_valid``, ``blk_context``, ``blk_half``,          nothing
``blk_context``,       ``blk_sf``, ``blk_rate``, ``blk_header`` and
``blk_half``,          ``blk_state`` of slot l in
``blk_sf``,            ``u_block_manager.u_block_dispatch``
``blk_rate``,
``blk_header``,
``blk_state``
``rd_ready``           ``space`` of the ingress's read queue                  nothing
``rd_data_valid``,     ``g_lane[l].u_return``                                 nothing
``rd_data``
``done_ready``         ``in_ready`` of ``g_lane[l].u_done_stage``             nothing
``pkt_ready``          ``in_ready`` of                                        nothing
                       ``u_output_merge.g_stage[l].u_stage``
=====================  =====================================================  ==============================

Each valid and ready output of a lane now reaches a few flags only. The
table counts, on the netlists of synthesis, the cells from each lane output
pin to the flip-flops it reaches (inverters included, worst lane) and the
flip-flops themselves, for release 1.0 and for the changed RTL. Every data
output of a lane passes two cells, the register's enable multiplexer, as
before.

==============  ===================  ================  =================================
lane output     release 1.0          changed RTL       first top registers now
==============  ===================  ================  =================================
``bin_ready``   11 cells, 79 flops   4 cells, 6 flops  the buffer's pointer, count and
                                                       flags, and a west station's port
                                                       ready
``wr_valid``    12 cells, 178 flops  2 cells, 2 flops  ``write_valid``, ``wr_ready``
``rd_valid``    10 cells, 94 flops   8 cells, 6 flops  the read queue's count and flags
``blk_ready``   2 cells, 2 flops     2 cells, 2 flops  ``blk_valid`` and ``done_ready``
                                                       of the slot
``done_valid``  10 cells, 74 flops   2 cells, 2 flops  ``out_valid``, ``in_ready`` of
                                                       the done stage
``pkt_valid``   6 cells, 44 flops    3 cells, 2 flops  ``out_valid``, ``in_ready`` of
                                                       the merge's input stage
==============  ===================  ================  =================================

The read queue's count is the one deep path left. Synthesis builds the
count's increment behind the push (``rd_valid`` and ``rd_ready``), so
``rd_valid`` passes up to eight cells to six flip-flops. Its top margin was
the smallest overrun of release 1.0 (-0.218 ns, ``u_lane0``).

Receipt checks
--------------

``make handoff-check`` runs the checks that a chip team would run on
receipt, and ``make handoff`` ends with them. Each check prints one PASS or
FAIL line for each view it judges, and fails on a file it can't read.

=====================  ==================================================================
check                  what must hold
=====================  ==================================================================
pins                   LEF, netlist and every Liberty file of a level have the same
                       signal pins with the same directions, bus bits expanded. The
                       LEF has ``VDD`` (POWER) and ``VSS`` (GROUND), on Metal5 for the
                       lane and on TopMetal1 and TopMetal2 for the top, and
                       blockages on Metal1 to Metal5. The top's top metals hold no
                       blockage. The supply netlist adds exactly ``VDD`` and ``VSS``.
timing model           each level's slow Liberty against flat timing at slow: the worst
                       setup and hold slack through each port, in one session on the
                       flat netlists with the hand-off parasitics and in one on a shell
                       that holds the level as its Liberty cell, both under the
                       functional constraints without the driving cell. They must
                       agree within 10 ps.
constraints            each of the twelve constraints files, read into a fresh
                       session with its level's netlist, parasitics and Liberty at its
                       corner (the top with the lanes' hand-off Liberty), gives no
                       warning and no error.
=====================  ==================================================================

The sign-off judges no block's Liberty against its layout, so the 10 ps
are our own choice. The known fault of such a view, a port driving cell
counted into every arc, moves arcs by about 25 ps. The largest gap on a good
view was 6.4 ps (``scan_out[12]`` setup), so 10 ps separates the two. The
clock ports are left out, since their slack covers paths inside the top that
no model holds, and so are ``rst_n`` and ``reg_rst_n``, whose bound is a
``set_max_delay -ignore_clock_latency`` that no Liberty arc can carry.

Results of ``make handoff`` on the layouts of lane-r3 and pool-r7 with its
ECO stage:

.. code-block:: text

   PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -1.2 ps (done_state[49] hold); clock ports clk and no other port left out
   PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -6.3 ps (scan_out[4] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
   PASS decoder_pool_func_slow.sdc: read with no warning and no error; 2 clocks, 0 port or clock gaps

The other eleven constraints files passed alike. Each check was seen to
fail on a damaged view with ``make HANDOFF_FROZEN=1 handoff-trials``, which
removes the pin ``rd_valid`` from a copy of the lane's LEF, makes the late
clock-to-output delay of ``out_valid`` 50 ps longer in a copy of the top's
slow Liberty, and has a copy of the top's slow ``func`` constraints name
``out_ready_n``. The target passes only if all three checks fail:

.. code-block:: text

   FAIL decoder_lane: LEF: pin rd_valid missing
   FAIL decoder_pool decoder_pool_slow.lib: out_valid setup: model slack 2.1529 ns, flat 2.2072 ns, -54.4 ps
   FAIL decoder_pool_func_slow.sdc: [WARNING STA-0366] port 'out_ready_n' not found. Near it: out_ready.
   trials: each check failed on its damaged view

The lane's slow view failed the same check while the views came from an
extraction inside the view session, at typical capacitance and with the
2 ohm cuts that the placement estimates leave in the database: it gave 10
to 30 ps more setup slack on about 300 ports (``bin_magnitude[0]`` setup,
+29.6 ps). Since the views read the extraction stage's SPEF, the lane is
checked like the top.

Metal-only ECO
--------------

After release, a logic fix can still go in on the metal masks alone by
rewiring spare cells. Every level holds groups of spare gates, named
``spare_<group>_<kind>_<n>``, each input tied low by a tie cell of its own
(``spare_<group>_<kind>_<n>_tie`` on net ``spare_<group>_<kind>_<n>_low``).
The spare flip-flops are clocked by ``clk`` and sit on no scan chain. The
lane has four groups, ``q0`` to ``q3``, one in the middle of each quadrant
of the core, each with six ``nand2``, six ``nor2``, six ``inv``, four
``mux2`` and three ``flop``. The top's groups are named after the region
they serve (``manager_west``, ``merge``, ``channel_north_west`` and so on).

An ECO is a folder ``eco/<name>/`` with a change list, ``changes.txt``, and
the matching RTL change, ``rtl.patch`` (a ``diff -u`` from the repository
root, with ``a/`` and ``b/`` prefixes). The list holds one change a line,
and ``#`` starts a comment:

==================================  ==================================================
line                                effect
==================================  ==================================================
``level decoder_lane``              the level whose released database is changed;
                                    ``decoder_pool`` for the top. Required.
``net NAME``                        creates a net, for example for a spare's output
``connect INSTANCE/PIN NET``        moves the pin off its present net (a spare input
                                    off its tie net) and onto NET
``disconnect INSTANCE/PIN``         leaves the pin open
``reroute NET``                     also destroys the wire of a net that is not
                                    edited, so that it is routed again
==================================  ==================================================

Instance names are those of the level's final netlist, with hierarchy
written with dots (``u_decoder.u_packet_queue.port[1]$_DFFE_PP_``). As an
example, this list inverts the lane's ``pkt_crc_ok`` with a spare inverter
placed between the CRC flag (``net1917``) and the port buffer::

    level decoder_lane
    net eco_crc_ok_n
    connect spare_q1_inv_0/A net1917
    connect spare_q1_inv_0/Y eco_crc_ok_n
    connect output1917/A eco_crc_ok_n

It is run with::

    make eco-metal ECO=<name>

which works on a copy of the released database, the lane's
``build/flow/decoder_lane/6_final.odb`` or the top's
``build/flow/decoder_pool/7_eco.odb``, and writes everything to
``build/eco/<name>/``, never over the released layout. ``ECO_SOURCE``
points make at another folder of inputs. The stage is
``flow/eco_metal.tcl``. It reads the whole list before changing anything,
applies the edits inside an incremental global route, destroys the wires of
the touched nets, routes those nets and writes ``eco.odb``, ``eco.def`` and
``eco.v``. The GDS ``eco.gds`` is streamed as for the released layout. The
ECO reruns when the list, the released database or the stage's scripts
change in content.

A tie net that has lost all its loads is removed, but its tie cell stays
in place with its output open. Taking the cell out would change the base
layers, which a metal-only ECO must leave alone.

The stage fails on any of the checks below. Each was seen to fail once on
a bad input, as the last column says.

=====================  ==========================================  ======================================
check                  fails when                                  seen to fail on
=====================  ==========================================  ======================================
change list            a line cannot be read, or names a missing   a misspelt ``conect`` line
                       instance, pin or net
drivers                a touched net has no driver or two          a spare output joined to ``net1917``
router DRC             the router's report holds a marker          not seen to fail
antennas               the router's check or OpenROAD's own check  not seen to fail
                       of ``eco.def`` finds a net over the ratio
cells in place         an instance is added, removed, moved,       the ECO DEF with ``spare_q1_inv_0``
                       turned or changes master (in the session    moved by one site (the DEF check)
                       and again on the DEF, ``eco_compare.rpt``)
pins and supplies      a port, a supply wire, a row or a track     a touched list that leaves out
                       differs from the released DEF, or a net     ``eco_crc_ok_n`` and the removed tie
                       that is not on the touched list changed     net
                       its pins
base layers            any layer below Metal1 in ``eco.gds``       the GDS streamed from that DEF
                       differs from the released GDS               (Activ, GatPoly, Cont and pSD differ)
equivalence            ``eco.v`` differs from the RTL with         the ECO netlist against the
                       ``rtl.patch`` applied (lane only)           unpatched RTL
=====================  ==========================================  ======================================

The router may also clean up the wiring of a few other nets near the
change, such as loops and stubs it leaves out. ``eco_compare.rpt`` lists
them. They stay within the metal layers, as the base-layer check shows. If
detailed routing stops with DRT-1231 on a net that the list did not touch,
add a ``reroute`` line for that net and run the ECO again.

Equivalence runs on the lane only. The top holds the lanes as hardened
blocks, which the equivalence run cannot treat as black boxes, so
``make eco-metal`` on a top ECO stops after the layout with "no
equivalence set-up for decoder_pool". The ECO's timing is reported
through the touched nets (``reports/eco_timing.rpt``), but sign-off has to
run again on ``eco.def`` before the ECO is released.
