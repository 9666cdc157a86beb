Integration notes
=================

The decoder pool is delivered as one hard macro, ``decoder_pool``, built on
IHP SG13G2 from its own RTL, constraints and flow. This page is for the chip
team that places it. The function and the ports are given in the
specification and the interface description.

Footprint and pins
------------------

From release 1.4 the macro is 2,268.00 by 1,890.00 um (4.29 mm2, aspect
1.200), against 2,426.88 by 2,022.30 um in releases 1.0 to 1.3. Its supply
is the TopMetal1 and TopMetal2 grid over the whole die (4 um straps at a
50 um pitch), given as the ``VDD`` and ``VSS`` pins of the abstract. Every
signal pin is on Metal3, on the west or the east edge, at a pitch of 0.84 um.

====================  =====  ======  ======================  ======================
pins                  count  edge    y (um), release 1.4     y (um), release 1.3
====================  =====  ======  ======================  ======================
``bin0_*``            49     west    1,246.35 to 1,286.67    1,378.65 to 1,418.97
``bin2_*``            49     west    1,195.11 to 1,235.43    1,327.41 to 1,367.73
clock, reset, test    42     west    927.99 to 964.53        993.93 to 1,030.89
``bin3_*``            49     west    654.57 to 694.89        654.57 to 694.89
``bin1_*``            49     west    603.33 to 643.65        603.33 to 643.65
``out_*``             43     east    946.89 to 982.17        1,013.25 to 1,048.53
register port         79     east    877.59 to 943.11        943.53 to 1,009.05
====================  =====  ======  ======================  ======================

The clock, reset and test pins (``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``) and the register port
(``reg_*`` with ``scan_in[19]`` and ``scan_out[19]``) keep their place
relative to the middle of their edge, 66 um lower than before, and ``bin1``
and ``bin3`` keep their height above the south edge. The abstract of ``make handoff`` (``decoder_pool.lef``) gives
every pin's exact shape.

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

From release 2.0 ``clk`` runs at 160 MHz (6.25 ns) in functional mode.
Releases 1.4.1 and 1.5 are the 140 MHz grade (7.142 ns). A part of release
2.0 also meets the limits of that grade, so one database serves both. In
scan shift ``clk`` runs at 25 MHz. ``reg_clk`` runs at 25 MHz in both modes
and is asynchronous to ``clk``. Both
resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. A reset of one domain alone is
allowed at any time, with the outcomes that the interface description
lists.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers,
so the macro's clock insertion delay cancels. Every port goes straight to
or from a register. The delays are the same in both grades.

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

Read latency
------------

A lane's read of a bank word returns six ``clk`` cycles after its request
when no other lane reads that bank, in both grades, for every lane and
bank. ``make check-latency`` measured this on the RTL of release 2.2 with
one read in flight, against the specification's bound of 7 cycles:

====  ======  ======  ======  ======  ======  ======  ======  ======
lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     6       6       6       6       6       6       6       6
1     6       6       6       6       6       6       6       6
2     6       6       6       6       6       6       6       6
3     6       6       6       6       6       6       6       6
====  ======  ======  ======  ======  ======  ======  ======  ======

With all four lanes on one bank the arbiter serves them in turn, and the
last read returns after 27 to 30 cycles (lane 0 to lane 3).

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

The groups of the layouts of lane-r8 and pool-r16 (release 2.2), as
``make check-spares`` lists them, with the box that each group's spares
cover (um, lower left corner of each cell) and the area of each group with
its ties:

==================  =============  =============  ==========
group               x              y              area (um2)
==================  =============  =============  ==========
lane ``q0``         114 to 173     132 to 159     580.6
lane ``q1``         403 to 464     136 to 159     580.6
lane ``q2``         122 to 168     427 to 450     580.6
lane ``q3``         410 to 463     423 to 454     580.6
manager_west        735 to 784     956 to 979     580.6
manager_east        854 to 900     956 to 979     580.6
ingress0            781 to 833     1002 to 1024   580.6
ingress1            760 to 814     677 to 699     580.6
ingress2            1436 to 1487   990 to 1013    580.6
ingress3            1169 to 1221   662 to 680     580.6
stations_lanes01    384 to 436     907 to 934     580.6
stations_lanes23    799 to 846     892 to 907     580.6
merge               1795 to 1852   949 to 975     580.6
register_port       2170 to 2218   896 to 919     580.6
channel_north_west  768 to 821     1482 to 1504   580.6
channel_north_east  1440 to 1494   1474 to 1504   580.6
channel_south_west  772 to 825     374 to 397     580.6
channel_south_east  1445 to 1490   374 to 401     580.6
==================  =============  =============  ==========

The lane's four groups take 2,322 um2, 0.68% of its core, in a lane 62.3%
full after repair. The top's fourteen take 8,129 um2.

Partition budgets
-----------------

The lane is hardened once and placed four times: ``u_lane0`` in the
north-west as drawn (R0), ``u_lane1`` in the south-west mirrored about the
x axis (MX), ``u_lane2`` in the north-east mirrored about the y axis (MY)
and ``u_lane3`` in the south-east turned by 180 degrees (R180). Its ports
must therefore close with one set of budgets in all four placements. The
budgets are written once, in the lane's own constraints, and the lane's
sign-off configuration states the same figures. They count from the mean
clock arrival at the lane's registers, so the lane's own insertion delay
(0.96 ns at the slow corner) is in neither side's share.

Release 2.0 keeps the budgets of release 1.4.1 at 6.25 ns. A budget is an
absolute time, not a fraction of the period, and the top's share covers a
fixed path (a station register, its wire and a few gates), so the top
side's margins do not move with the period. The lane's side keeps the rest
of the period, so it alone loses the 0.892 ns by which the period shrank.
The scan ends keep 3.571 ns, which was half the period of the 140 MHz grade
and is now an absolute budget like the others.

The split
~~~~~~~~~

Every port path runs from a register on one side to a register on the
other. We gave each side what it holds and split what is left between them.

On the lane's side a data input goes through an input buffer into its port
register, and an output leaves its port register through an output buffer.
Behind the valid and ready inputs lie a few gates of accept and enable
logic, and ``rst_n`` reaches every register of the lane. On the top's side
the path holds the lane's station register (the stations are listed below),
the wire from the lane pin to it with its buffers, and at most two gates of
the station's accept logic, plus the skew between the station's clock and
the lane's mean arrival, which the sign-off holds to 0.3 ns. For example,
``done_valid`` leaves the lane's register at the lane's mean arrival plus
0.5 ns, crosses about 300 um of wire with a buffer (0.45 ns), passes one
gate of the done stage (0.2 ns) and meets its 0.35 ns setup, which is about
1.5 ns with the skew.

At the slow corner in functional mode (period 6.25 ns, 0.2 ns setup
uncertainty, which the lane's side carries) the shares are as below. The
uses are each side's worst use of its share in flat timing of the
signed-off layouts of release 1.1 (lane-r4 and pool-r9), at 7.142 ns and
with the top's scan ports at 1.428 ns:

=======================  =================================  ==========  ==========  ==========  ==========
group                    top's side holds                   top share   top uses    lane share  lane uses
=======================  =================================  ==========  ==========  ==========  ==========
bin, wr, blk, rd, done,  station register, up to 500 um of  3.2         2.63        2.85        2.27
pkt                      wire, two gates, skew; about 1.5
``rst_n``                the reset station register and     2.86        1.14        3.19        2.44
                         its buffers; about 1.0
scan ends                the top's scan port (1.25 ns in    3.571       3.12        2.479       1.51
                         this mode) and buffers across up
                         to 2 mm of the top; about 3.0
=======================  =================================  ==========  ==========  ==========  ==========

The top's flow closes its side to its share less 0.1 ns and goes no
further, so its longest port paths use more than the structure needs: the
stations lie where the placer put them, up to about 1.5 mm from the lane's
corner (record pool-r8), and the repair buffers the wire just enough.
Against the shares at 6.25 ns those uses still leave each side at least
0.45 ns on every port.

The hub and bin ports give the outside 3.2 ns and leave the lane 2.85 ns
(3.742 ns at 7.142 ns). ``rst_n`` keeps the lane's larger share of release
1.0, since its fanout is the lane's. The top's scan ports are timed at a
fifth of the period in this mode (1.25 ns), where they carry no data, so
the top has 2.32 ns of the scan ends' 3.571 ns for the buffers between its
ports and the lane pins. In shift the hub and bin ports keep
40% of the 40 ns period, and the scan ends give the outside 60% (24 ns)
against the top ports' 50%, which leaves the top 4 ns for the same buffers.
For hold, an input must not change before 0.1 ns after the lane's mean
arrival (the scan ends 0.036 ns in functional mode and 0.2 ns in shift),
and an output of the lane does not change before the hold uncertainty of
0.05 ns. Input and output delays (min, max) in ns:

=====  ================================  ===================================  ============  ===========  ===========  ============
group  inputs                            outputs                              func input    func output  shift input  shift output
=====  ================================  ===================================  ============  ===========  ===========  ============
bin    ``bin_valid``, ``_magnitude``,    ``bin_ready``                        0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
       ``_first``, ``_sf``, ``_header``
wr     ``wr_ready``                      ``wr_valid``, ``wr_data``            0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
blk    ``blk_valid``, ``_context``,      ``blk_ready``                        0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
       ``_half``, ``_sf``, ``_rate``,
       ``_header``, ``_state``
rd     ``rd_ready``, ``rd_data_valid``,  ``rd_valid``, ``rd_bank``,           0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
       ``rd_data``                       ``rd_row``
done   ``done_ready``                    ``done_valid``, ``_block``,          0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
                                         ``_context``, ``_half``, ``_state``
pkt    ``pkt_ready``                     ``pkt_valid``, ``_data``,            0.1, 3.2      0.0, 3.2     0.1, 16.0    0.0, 16.0
                                         ``_context``, ``_word``, ``_last``,
                                         ``_crc_ok``, ``_block_end``
scan   ``scan_in``                       ``scan_out``                         0.036, 3.571  0.0, 3.571   0.2, 24.0    0.0, 24.0
rst_n  ``rst_n``                                                              0.1, 2.86                  0.1, 16.0
=====  ================================  ===================================  ============  ===========  ===========  ============

``clk`` has no budget, and ``scan_en`` and ``test_mode`` carry no timing
because case analysis holds them in both modes. The maximum is the top's
share for setup. An input must reach the lane pin at most that long after
the mean clock arrival, and an output's path from the pin to the top's
capturing register may take that long, setup time and clock skew included.
The lane keeps the rest of the period less the 0.2 ns setup uncertainty.

Budget views
~~~~~~~~~~~~

The top's flow times the paths to and from the lane pins against the top's
share alone. The lane's view session writes, beside each corner's real
timing view, the budget figures of every port at that corner, and
``scripts/budget_view.py`` makes a budget view from the real view by
setting every port arc to its figure. Pin capacitances, transition limits,
output transitions and the clock pin's tree arcs stay as in the real view.
With L the mean clock arrival at the lane's registers at the corner, T the
period, U and Uh the setup and hold uncertainty, Dmax and Dmin the port's
delays and m the flow's margin of 0.1 ns:

===================  ==============================
arc                  value (from the ``clk`` pin)
===================  ==============================
input setup          T - L - Dmax - U + m
input hold           L + Dmin - Uh
output, latest       L + T - U - Dmax + m
output, earliest     L + Uh - Dmin
===================  ==============================

The top's flow thus closes its side of each port to its share less 0.1 ns,
which detailed routing and extraction may take back. Each stage of the top
reads these views of the lane:

=========================================  =====================================================
stage                                      view of the lane
=========================================  =====================================================
synthesis                                  none (a black box)
floorplan, power grid                      the abstract (LEF)
placement, clock tree, route, final, ECO   the abstract and the budget views, slow and fast
sign-off (both whole runs)                 the abstract and the real views, slow, typical, fast
flat timing                                the lane's final netlist and its own parasitics
hand-off                                   the real views
=========================================  =====================================================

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

``make check-budgets`` judges the tables: it fails when either side's
margin is negative for any lane instance, group, mode, corner and check,
and on every fault of the tables themselves (project checks, "Partition
budgets"). ``make pool-flat`` alone still passes or fails on the flat slack.
The table fails when a run's table is missing or has another header, when
a line has the wrong number of fields or a value that is not a number, when
a lane or group of any run has no path, and when any lane instance
``u_lane0`` to ``u_lane3``, group, direction or check is missing. It was
seen to fail on copies of an earlier run's tables: with ``u_lane2``'s rows
deleted from the functional fast run (30 rows missing), with ``u_lane3``
renamed, with one slack written ``0.938x``, with a row's slack and pin set
to ``none`` (as the run writes them for a group without a path), without
the header line, and with one line cut short.

Stations at the lane ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives each lane input as follows, for lane l. The east stations are ``g_lane[l].g_east.u_skid_station``, the west ones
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
flip-flops themselves, for release 1.0 and for release 1.1. Every data
output of a lane passes two cells, the register's enable multiplexer, as
before.

==============  ===================  ================  =================================
lane output     release 1.0          release 1.1       first top registers now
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

Results
~~~~~~~

The tables below are the budget report of ``make pool-flat``, made by
``scripts/budget_table.py`` and kept in ``runs/``. They are those of
release 2.2 (lane-r8 and pool-r16 at 6.25 ns).

.. include:: ../runs/pool-flat-budgets.rst

On the layouts of release 2.2 both sides kept their share in every
placement, mode and corner with release 1.4.1's budgets, and ``make
check-budgets`` passed. At the slow corner in functional mode the top's side
kept at least +0.238 ns (``bin_magnitude[27]`` of ``u_lane2``) and the
lane's +0.447 ns (``pkt_ready`` of ``u_lane1``). For hold at the fast
corner the top kept +0.103 ns at ``blk_state[52]`` of ``u_lane3`` in
functional mode and the lane +0.084 ns at ``scan_in[1]`` of ``u_lane0`` in
functional mode. On release 2.1's layouts the figures were +0.515, +0.492,
+0.043 and +0.065 ns, and on release 2.0's +0.238, +0.598, +0.085 and
+0.094 ns. The
lane side lost about the 0.892 ns of the shorter period, as planned, and
the top side's margins move with each layout of the top, inside the
budget.

On the layouts of release 1.4.1 (lane-r5 and pool-r13 with its ECO stage,
at 7.142 ns) both sides kept their share in every placement, mode and
corner, and ``make check-budgets`` passed. At the slow corner in functional
mode the top's side kept at least +0.586 ns (``bin_magnitude[19]`` of
``u_lane2``) and the lane's +1.373 ns (``bin_valid`` of ``u_lane2``); for
hold at the fast corner the top kept +0.045 ns and the lane +0.088 ns, both
at ``scan_in[0]`` of ``u_lane0``. In release 1.4 the figures were +0.487,
+1.376, +0.093 and +0.090 ns, in release 1.3 +0.286, +1.382, +0.166 and
+0.101 ns, and in release 1.2 +0.634, +1.443, +0.092 and +0.090 ns. Since
release 1.4.1 the lanes' registers clock with the top's (design review
C30), so paths from the top into a lane hold less hold margin than before
and paths from a lane into the top more. The top's worst setup margin of a
group differed between the placements, but every placement kept its share,
so a lane re-hardened within its own share cannot break the top. The mean
clock arrival at the four lanes' registers lay within 0.06 ns at each
corner.

The release 1.0 layouts (lane-r3, pool-r7) failed the same check with 38
negative margins. There the top's side overran its then 2.86 ns by up to
2.57 ns (``done_valid`` of ``u_lane2``, functional slow), every group but
``rst_n`` overran in some placement, and the design closed flat only on the
lane's spare time. The causes, the lane valids into wide enables, the
dispatch slots shared with the pop check, the scan ports' share and the
flow that timed the ports through the lane's real views, are rows C11 to
C15 of the design review.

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
view was 7.3 ps (``scan_out[15]`` setup, on the layouts of release 1.3,
and 7.2 ps at ``scan_out[8]`` on those of release 2.1), so 10 ps separates
the two. The
clock ports are left out, since their slack covers paths inside the top that
no model holds, and so are ``rst_n`` and ``reg_rst_n``, whose bound is a
``set_max_delay -ignore_clock_latency`` that no Liberty arc can carry.

Results of ``make handoff`` on the layouts of lane-r8 and pool-r16 with its
ECO stage (release 2.2, record release-2.2; the top's abstract is 2,268 by
1,890 um):

.. code-block:: text

   PASS decoder_lane: 397 pins (196 in, 201 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on Metal5; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   PASS decoder_pool: 360 pins (261 in, 99 out) equal in netlist, LEF and 3 Liberty files; supplies VDD VSS on TopMetal1, TopMetal2; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   PASS decoder_lane decoder_lane_slow.lib: 780 port slacks agree within 10 ps, largest gap -1.2 ps (done_context[4] setup); clock ports clk and no other port left out
   PASS decoder_pool decoder_pool_slow.lib: 660 port slacks agree within 10 ps, largest gap -4.9 ps (bin3_sf[0] setup); clock ports clk reg_clk and rst_n reg_rst_n left out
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
``upper NET``                       lets the net's wire change on the held layers;
                                    the reason goes in a comment
==================================  ==================================================

Instance names are those of the level's final netlist, with hierarchy
written with dots (``u_decoder.u_packet_queue.port[1]$_DFFE_PP_``). As an
example, this list inverts the lane's ``pkt_crc_ok`` with a spare inverter
placed between the CRC flag (``net1750``) and the port buffer::

    level decoder_lane
    net eco_crc_ok_n
    connect spare_q1_inv_0/A net1750
    connect spare_q1_inv_0/Y eco_crc_ok_n
    connect output1750/A eco_crc_ok_n
    # The flag reaches the port buffer over Metal4.
    upper eco_crc_ok_n
    upper net1750

It is run with::

    make eco-metal ECO=<name>

which works on a copy of the released database, the lane's
``build/flow/decoder_lane/6_final.odb`` or the top's
``build/flow/decoder_pool/7_eco.odb``, and writes everything to
``build/eco/<name>/``, never over the released layout. ``ECO_SOURCE``
points make at another folder of inputs. The list above, with its RTL
patch, is the lane's trial ECO in ``tests/cases/eco_metal_lane/``, and
``tests/cases/eco_metal_pool/`` inverts the top's ``out_crc_ok`` in the same
way through ``spare_merge_inv_2`` beside the output merge. Both are written
for the netlists of release 2.2 and pass the stage, for example with
``make eco-metal ECO=eco_metal_lane ECO_SOURCE=tests/cases/eco_metal_lane``.
The stage is
``flow/eco_metal.tcl``. It reads the whole list before changing anything
and writes ``eco.odb``, ``eco.def`` and ``eco.v``. The GDS ``eco.gds`` is
streamed as for the released layout. The ECO reruns when the list, the
released database or the stage's scripts change in content.

The stage keeps every released wire that still serves, so that a fix needs
as few new masks as possible. Every net whose pins the list leaves alone is
held fixed while the router works. A net that only gains a pin keeps its
whole wire, and the router adds a branch from it to the new pin. Where a pin
moves from one signal net to another, the router hands the wire that reached
the pin over to the new net. New wire is drawn on Metal1 to Metal3 with
Via1 and Via2 (the branch layers), so that Via3 and every layer above it
(the held layers, ``ECO_HELD_LAYERS``) are cut again only where the list
says so. A net that keeps its own wire above Metal3 while it loses a pin may
use every layer, and a net named on an ``upper`` line may change the held
layers, with its reason in a comment.

A tie net that has lost all its loads loses its wire and keeps its tie
cell as driver. The cell stays in place and on its net: taking it out would
change the base layers, which a metal-only ECO must leave alone, and a cell
on no net counts as removed in the sign-off's frozen check.

The stage fails on any of the checks below. Each was seen to fail once on
a bad input, as the last column says.

=====================  ==========================================  ======================================
check                  fails when                                  seen to fail on
=====================  ==========================================  ======================================
change list            a line cannot be read, or names a missing   a misspelt ``conect`` line
                       instance, pin or net
drivers                a touched net has no driver or two          a spare output joined to ``net1917``
router DRC             the router's report holds a marker          not seen to fail
rule check             the router's own rule check of the final    a copy of the stage with a Metal2
                       wires finds a marker                        short drawn in (3 markers)
wiring                 a fault of wiring (an open, a dead end)     a copy of the stage with one net's
                       that the released layout does not have      wire removed
held layers            a shape on Via3 or above differs from the   ``ECO_HELD_LAYERS`` with Metal2
                       released DEF on a net not named ``upper``   added: six nets named
kept wire              a net that only gains pins lost released    the DEF of the earlier stage, which
                       wire, or a net off the touched list         rerouted whole nets (69 others moved)
                       changed its wire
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
                       ``rtl.patch`` applied                       unpatched RTL (lane and top)
=====================  ==========================================  ======================================

``eco_compare.rpt`` gives the shapes that each touched net gained and lost
on each layer, and the count of changed shapes on each held layer. If
detailed routing stops with DRT-1231 on a net that the list did not touch,
add a ``reroute`` line for that net and run the ECO again.

At the top, equivalence takes the lane's released layout netlist for each
lane instance, so the lanes are compared through their gates, and the banks
and the table at their pins. It holds the two clocks, and the pass then
does not look for pulses on clocks and resets. The ECO's timing is reported
through the touched nets (``reports/eco_timing.rpt``), but sign-off has to
run again on ``eco.def`` before the ECO is released.

Metal revision 1
----------------

In metal revision 1 the four counters of the register file clear on read,
and a REVISION register at 0x01 reads 1. Release 1.5 made it as a
metal-only ECO on the routed top of release 1.4.1. Its lane, outline, pins,
cells and their places, clock tree and every layer below Metal1 are those of
release 1.4.1, and its abstract equals the released one. The ECO, with its
RTL and bench patches and its change list, is ``eco/read_clear/`` in
release 1.5's own checkout (commit aea12b6), from which that release is
built and handed off.

From release 2.0 revision 1 is in the RTL and the testbench, and both
levels are synthesized, placed and routed with it, so release 2.0 is a new
layout of both levels and not an ECO.

Masks
~~~~~

For release 1.5 only five masks were cut again. The GDS of the ECO layout
differed from release 1.4.1's on these layers alone (``eco_base_layers.rpt``,
record eco-read-clear):

=========  =============  ================  =================
layer      GDS layer      shapes that       area that
                          differ            differs (um2)
=========  =============  ================  =================
Metal1     8/0            84                6.0
Via1       19/0           128               4.4
Metal2     10/0           260               471.1
Via2       29/0           338               12.1
Metal3     30/0           186               999.4
=========  =============  ================  =================

Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 were
unchanged, as were the pin and fill datatypes of every metal and all base
layers.

Register map for software
~~~~~~~~~~~~~~~~~~~~~~~~~

The map is in the interface description, section "Register map". In short,
for a driver that serves both revisions:

=============================  =======================  =======================
access                         revision 0 (1.4.1)       revision 1 (1.5, 2.0)
=============================  =======================  =======================
read 0x01 (REVISION)           0                        1
read a counter                 count, kept              count, restarted from
                                                        the read's own events
write a counter                clears to 0; the write   restarts from the
                               cycle's events are lost  write's own events
=============================  =======================  =======================

A driver for revision 1 adds each read to its own total and never writes a
counter. A read whose acknowledge a ``reg_rst_n`` reset takes away has
still restarted the counter, so its count is lost unless ``reg_req`` stays
high through the reset (interface description, "Resets"). A request raised
while ``reg_rst_n`` is asserted is taken only after the release.

REVISION is the revision of the register map, so it reads 1 in both the
140 MHz and the 160 MHz grade. Software and the chip team tell the grades
apart by the part's marking and by the Liberty and SDC files handed off with
its release, not by a register.
