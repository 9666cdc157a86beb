Design review
=============

The plan was read by reviewers who had no part in it and who had only the
requirements and the plan. Each finding gives a failing case worked through
the plan. The table keeps each finding, the change made, and the test or
run that covers it. Bench runs are named by their plusargs (``test=...``),
and the protocol models are described in "Block-ownership protocol models".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An SF8 header block gives five header nibbles and payload nibble 0.
       A 32-bit state (whitening, CRC, bytes left) had no room for that
       nibble, the CRC flag or an unfinished output word, so every SF8
       packet failed.
     - high
     - Both table words hold decoder state only (63 of 64 bits), whitening
       is derived from the byte index, and fill, ownership and in-flight
       bits are flip-flops in the context engine.
     - ``test=sustained`` (64 SF8 packets), ``test=lane_hop`` (SF 9 to 12
       over several blocks on different lanes), model state round trip
   * - R2
     - The 4/5 code was a punctured (8,4) code. Nibble 0x8 sent as 1000 1
       lies at distance 1 from four codewords.
     - high
     - The codewords are the PHY's at each rate, with a single parity bit
       over all four data bits at 4/5.
     - model codebook unit tests, ``test=sf_rate_sweep``
   * - R3
     - ``rd_`` had no ready and one ingress register per lane, so a read
       that met a write on the same bank was lost.
     - high
     - ``rd_`` has a ready, and each ingress keeps an eight-entry read queue
       apart from its write register.
     - ``test=bank_contention``, read latency measurement under contention
   * - R4
     - A per-packet output grant held the merge for a whole multi-block
       SF12 packet, the other lanes backed up and every ready fell for good.
     - high
     - The merge grants per block, the lane flags each block's end, and a
       context stays in flight until its block end has left the merge.
     - ``test=backpressure`` (SF12 packet among short ones), message model
   * - R5
     - With a reservation waiting, lane 0 accepted all of symbol m, symbol
       m + 1 started on lane 1 and was granted column j first.
     - high
     - A reservation is granted only when its half is free, and a symbol's
       last beat is not accepted before its grant. The hold is at the
       top's bin port (see S1).
     - message model (packet changing lane while a half is held),
       ``test=lane_hop``, ``test=backpressure``
   * - R6
     - ``done_`` had no ready and the in-flight bit cleared on arrival, so
       a context's next block read the state from before the previous one.
       Two pops in one cycle could take two blocks of one context.
     - high
     - ``done_`` has a ready, the in-flight bit clears only after the table
       write and the block end, and pops in one cycle are checked against
       each other.
     - pipeline model, ``test=backpressure`` (four decoders finishing
       together, back-to-back blocks of one context)
   * - R7
     - Shifting 0101 through a chain that holds a reset synchronizer fired
       the domain's reset every second cycle.
     - high
     - In ``test_mode`` the synchronizer wrappers pass the reset pin
       straight through.
     - scan shift simulation through every chain (walking one and 0011)
   * - R8
     - A 251 um hub band left 99,500 um2 for about 128,000 um2 of cells.
     - medium
     - The band is sized from its content, about 450 um, and the die
       estimate is 2,500 by 2,040 um.
     - first top placement (hub utilization and congestion in its run
       record)
   * - R9
     - 740 um at 62% gave 20 um2 a cell before the tree and repair.
     - medium
     - The lane side is estimated at 870 um and set from the first
       synthesis.
     - first lane synthesis and placement, floorplan check in CI
   * - R10
     - With random SF and rate the slowest lane passed 50,000 cycles in
       8.6% of draws.
     - medium
     - The workload is defined exactly, per-lane cycles are printed, and
       P = 4 is taken if the margin is under 5%.
     - ``test=sustained`` (``FIGURE sustained_cycles``)
   * - R11
     - The output budget seemed to leave 0.9 ns after a 1.7 ns tree.
     - medium
     - None: budgets count from the mean clock arrival, so the insertion
       delay cancels. Port registers must lie within 300 ps of the mean
       arrival.
     - sign-off timing checks ``sdc`` and ``clocks`` at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With both halves of a context full, its symbol A waits for a grant
       on lane 2 while A's last beat already sits in the lane's skid
       buffer or the top's station. Symbol B then starts on lane 0, and
       when a half frees, B can be granted first and take A's column.
     - high
     - The reservation is made and held by the top's bin station: the last
       beat is not accepted at the top port until the grant has returned
       there. The lane no longer sends tags (its ``sym_`` port is gone).
     - message model, ``test=lane_hop``, ``test=backpressure``
   * - S2
     - With the queue full, block n of a context waits on lane 0 while
       block n + 1 completes on lane 1. If lane 1 wins the freed entry,
       block n + 1 is decoded first with the wrong state.
     - high
     - A block's last column is granted only with a queue entry reserved
       for it, so a completing write never waits and blocks are pushed in
       symbol order.
     - message model (queue full), ``test=backpressure``
   * - S3
     - An SF8 packet with a 4-byte payload and CRC completes its only word
       in the second block while the CRC ends in the third, so 8 nibbles
       must be kept between blocks where the state has room for 7.
     - high
     - The spare state bit marks a packet waiting for its CRC. The held
       word's nibble 7 is kept in the length field and the received CRC
       nibbles are counted in the index field and XORed into the CRC.
     - model unit test (wait for CRC), ``test=sf_rate_sweep``
   * - S4
     - A failed header checksum had no defined outcome, so a packet could
       run on with a wrong length and never end.
     - high
     - A failed checksum or a length of 0 gives one zero word with last
       and CRC fail, and the packet's later blocks are discarded. A header
       block that cuts an unfinished packet ends it the same way.
     - ``test=errors``, model unit tests
   * - S5
     - After a ``clk`` reset the fill restarts at column 0 while sources
       go on with the rest of a cut packet, so the next packet's header
       lands in mid-block.
     - high
     - The stations drop beats until a first beat, every context waits for
       a header block after reset, and a header flag that changes inside a
       block discards the partial block (restarting at column 0 if it
       rose).
     - ``test=reset_clk``, ``test=errors``
   * - S6
     - A register read through port A could meet a state write through
       port B on the same word of the context table.
     - medium
     - The read is delayed one cycle when port B writes the same word and
       returns the new value.
     - pipeline model, assertion in the block manager, ``test=registers``
   * - S7
     - Found while writing the specification. A packet that moves from
       lane 0 to lane 1 can have its column j + 1 written by lane 1 before
       lane 0's delayed write of column j, so the block would be queued on
       its last column with one column still stale.
     - high
     - A context's reservation is granted only when its previous word has
       been written, so its words reach the banks in column order. The
       wait falls within the next symbol's beats and costs no throughput.
     - message model (delayed writes), ``test=lane_hop``

Protocol model findings
-----------------------

The two protocol models, written before the context engine's RTL was
checked against them, gave four counterexamples against the specification
as it then read. Each is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Two stations present last-column symbols of two contexts in one
       cycle with one queue entry free, and both are granted.
     - high
     - The engine makes one grant a cycle, round robin over the stations.
     - pipeline model, ``test=backpressure`` (queue full)
   * - P2
     - Two slots pop in the cycle after two pushes and both read state
       word 0 through port A.
     - high
     - Dispatch takes one block every second cycle, lowest free slot
       first.
     - pipeline model, ``test=sustained``
   * - P3
     - A register read and a dispatch read meet on port A.
     - medium
     - Dispatch has port A first, and the register read waits.
     - pipeline model, ``test=registers``
   * - P4
     - After a header block the fill moves on with ``fill_header`` still
       set, so the second payload symbol meets rule 3 and the packet's
       payload is discarded.
     - high
     - A symbol that takes column 0 sets ``fill_header`` from its own
       header flag.
     - message model, ``test=sustained`` (every packet has a payload
       block after its header block)

Later architecture changes
--------------------------

Changes made while the RTL was written, each read against the same kind of
case as above.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - change and the case it was checked against
     - severity
     - outcome
     - covered by
   * - A1
     - Writes share one registered offer and one 64-bit data register for
       all eight banks instead of one for each bank. Case: four lanes end
       symbols in the same cycle, each word for a different bank.
     - low
     - The four words leave over four cycles. A lane makes at most one word
       a symbol (64 cycles at SF7), so the offer is busy under 7% of the
       time, and each lane's write register holds its word meanwhile.
     - ``test=bank_hopping``, ``test=sustained`` (44,598 cycles)
   * - A2
     - The demapper's word register is the second buffer of the maxima, and
       the bin input stalls if the word has not left when the next symbol
       ends. Case: a bank write held by three other lanes' writes.
     - low
     - The word waits a few cycles at most, against at least 64 cycles to
       the next symbol's end, so the stall never occurs in operation.
     - ``test=bank_contention``, ``test=bank_hopping``, and the lane
       bench's ``test=stall_write``, which holds ``wr_ready`` long enough
       for the stall to occur
   * - A3
     - The context engine has a pick stage before its 128-way lookup, and
       the table's port A data is registered beside the SRAM, which adds a
       cycle to each grant, dispatch and register read. Case: a context's
       next reservation picked while its previous grant is in the pipeline.
     - medium
     - A station in the pipeline is masked from the pick, and an assertion
       checks that no lookup meets a grant of its own context. Grants stay
       at one a cycle.
     - block manager assertions, ``test=lane_rotation``

Closure review
--------------

Findings from a reading of the first signed-off layouts, constraints and
records, and from building the hand-off views. Rows C11 to C19 come from
the partition budget report of release 1.0 and from the work on release
1.1 that followed it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The top's DRC ran without the kit's extra rules, which a release of
       over 10,000 cells leaves out. Case: a fault that only the extra
       rules flag reaches the chip in the top's merged GDS unseen.
     - medium
     - ``make pool-drc-extra`` runs the top's DRC with the extra rules on
       a copy of its configuration, in a folder of its own. On the
       signed-off layout it ran 862 rules in 75 minutes on 6 cores and found
       no marker.
     - ``make pool-drc-extra``, record pool-drc-extra
   * - C2
     - The kit's antenna deck and the sign-off take a net as protected when
       any diffusion joins it, even through a higher metal. Case: a lane's
       input buffer gate under the top's route to the lane pin on Metal3
       to Metal5, with the top's diode beside the pin joined only on
       Metal5, passes both.
     - medium
     - ``make check-antenna`` runs a stricter copy of the kit's deck on the
       top's ECO-stage GDS and fails over a ratio of 220. It found no
       marker, since the flow's diodes beside each lane input join those
       nets below the layers that cross the lane's edge.
     - ``make check-antenna``, record pool-r7
   * - C3
     - No spare gates in either level. Case: a logic fix after release
       needs new base layers.
     - medium
     - Spare groups of 25 gates with their own tie cells, about 1% of the
       cells of each level (integration notes, "Spare cells"), and a
       metal-only ECO stage on a copy of the routed database.
     - ``make check-spares``, record eco-metal-proof
   * - C4
     - The lane was tested only inside the pool's bench, which never holds
       ``wr_ready`` low, never fills the packet queue past its register
       stage and never finds the done register full. Case: the lane
       mutants in the demapper's skid buffer, the packet queue's ring and
       the done register survived, and LLR bit 9 stuck at 1 changed no
       output.
     - medium
     - A bench of the lane's own at its ports, with stalls on every ready
       that the lane sees, is now the lane's sign-off bench. Bit 9 feeds
       only LLR 11, which only SF12 has, and the case ``lane_llr`` holds a
       codeword won by a margin of 2, which that mutant turns. The one
       lane survivor left changes ``pkt_*`` only while ``pkt_valid`` is
       low.
     - lane sign-off: mutants 100% and 95% (control), lines and branches
       100%
   * - C5
     - No check measured the block time that the requirements bound at 32
       cycles. Case: an SF12 block at 4/8, 8 reads of 6 cycles and 12
       codewords.
     - low
     - ``make check-block-time`` measures every SF and rate and the header
       block on the RTL. It first bound the last decoded nibble (30 cycles
       at most) and reported the block-done beat (33 at SF12 4/8); it now
       binds the block-done beat, and C16 brought that to 31.
     - ``make check-block-time``
   * - C6
     - The lane's budgets were never measured in its four placements.
       Case: ``done_valid`` of ``u_lane2`` reaches its top register 4.7 ns
       after the lane's mean clock, against the top's share of 2.86 ns.
     - medium
     - The flat run now reports, for each lane instance and port group,
       the worst slack and each side's margin against the lane's budgets.
       The lane keeps its share in all four placements, by at least
       1.67 ns for setup and 0.08 ns for hold. The top does not: in
       functional mode at the slow corner its side overruns 2.86 ns by up
       to 2.57 ns, where the station logic behind a lane output lies far
       from that lane's corner. The assembled design closes flat on the
       lane's margin. Fixed by C11 to C15, and ``make check-budgets``
       now fails on any negative margin of either side.
     - ``make pool-flat`` (budget table, integration notes)
   * - C7
     - The lane's timing views came from an extraction at typical
       capacitance with the 2 ohm vias of the placement estimates. Case:
       ``bin_magnitude[0]`` setup 29.6 ps more optimistic in the slow view
       than in flat timing, so the top was timed against a faster lane.
     - medium
     - An extraction stage sets the kit's cut resistances again and writes
       one SPEF a corner, and each view reads its corner's SPEF. The lane's
       slow view now agrees with flat timing within 1.2 ps.
     - ``make handoff-check`` (timing model, both levels)
   * - C8
     - The constraints for the chip team sourced a procedure from the
       sign-off install. Case: the chip's timing session has no such file.
     - low
     - The hand-off writes each level's constraints for each mode and
       corner with the port delays as numbers.
     - ``make handoff-check`` (constraints read with no warning)
   * - C9
     - The documents said every lane input goes straight into a flip-flop,
       and the interface description had nothing on the lane's ports. Case:
       ``pkt_ready`` enables the packet queue's port register, so the lane's
       share of that input holds logic.
     - low
     - The interface description has a section on the lane partition, and
       the specification and integration notes say which inputs pass
       through logic.
     - the lane's bench, written from that section
   * - C10
     - The scan check judged a stale placement log by file dates. Case: a
       build folder restored from a copy gives every file the same date.
     - low
     - The check traces the chains through the netlists and ties the log to
       its placement netlist by checksum.
     - ``make check-scan``, with two doctored logs
   * - C11
     - The top's flow timed the paths to and from the lane pins through the
       lane's real views. Case: ``done_valid`` of ``u_lane2`` met flat
       timing only because the lane's side had 2.6 ns to spare, and the
       top's side overran its 2.86 ns by 2.57 ns unseen by any stage of the
       top's flow.
     - high
     - The top's placement, tree, route, final and ECO stages read budget
       views of the lane, whose port arcs carry the lane's share of the
       period, and close the top's side to its share less 0.1 ns. Sign-off,
       flat timing and hand-off keep the real views (integration notes,
       "Budget views").
     - ``make check-budgets``, record pool-r9
   * - C12
     - A lane's valid output drove the load enable of a wide station
       register. Case: ``done_valid`` into the 73 bits of the done stage
       through eleven gates and buffers, ``pkt_valid`` into the 43 bits of
       the merge's input stage, ``bin_ready`` into about 80 flip-flops of
       the bin stations' enables.
     - high
     - The done stage and the merge's input stages load their data whenever
       they are empty and take their ready from a register of their own.
       The bin stations' buffer uses two entries in turn with a read
       pointer. Each such lane output now reaches two to six flip-flops
       through two to four cells (integration notes, "Partition budgets").
     - the top's bench, ``make check-budgets``
   * - C13
     - ``wr_valid`` of a lane passed ten gates before the ingress's
       ``write_row``, and ``rd_valid`` pushed into a read queue whose every
       entry it enabled. Case: ``wr_valid`` of ``u_lane0`` 2.01 ns over the
       top's share.
     - high
     - The ingress moves the head grant into its write register as soon as
       that is empty and gives it as ``wr_ready``, so ``write_row`` no
       longer waits on ``wr_valid``. The read queue loads its first free
       entry every cycle and a push only counts. ``wr_ready`` now rises one
       edge later after a write, which delays no word (sustained run
       unchanged at 44,597 cycles).
     - the top's bench, ``make check-latency``, ``make check-budgets``
   * - C14
     - The dispatch's block slot registers fed the lane's ``blk_`` port and
       the 32 comparators of the pop check at once. Case:
       ``blk_context[5]`` of ``u_lane0`` 1.01 ns over the top's share.
     - medium
     - Each lane's ``blk_context`` has a register of its own, loaded at the
       same pop.
     - the top's bench, ``make check-budgets``
   * - C15
     - The top's scan ports took the same share of the period as the lane's
       scan ends. Case: ``scan_in[0]`` of ``u_lane3`` reached over 2 mm of
       buffers and overran the top's share by 1.6 ns in both modes.
     - medium
     - In functional mode the top's scan ports are timed at a fifth of the
       period; in shift the lane's scan ends give the outside 60% of it.
       The top keeps 2.14 ns and 4 ns for its buffers.
     - ``make check-budgets``
   * - C16
     - The block-done beat waited for the block end of the packet queue, two
       edges after the last nibble, and the deinterleaver started one edge
       after the last word had arrived. Case: an SF12 block at 4/8 gave its
       block-done beat after 33 cycles, over the 32 of the requirements.
     - medium
     - The block-done beat loads one edge after the decoder state takes the
       last nibble, and codeword 0 is issued in the cycle of the last word,
       taking that column from the read-data register. The worst block-done
       beat is 31 cycles.
     - ``make check-block-time`` (bound to the block-done beat)
   * - C17
     - Found on the way: the route stage repaired timing on global-route
       estimates only. Case: on a layout made with the budget views, flat
       timing missed setup in the dispatch by 0.163 ns and hold at the
       heads of the top's own chains by 0.060 ns.
     - medium
     - The ECO stage extracts the routed wires at both corners and repairs
       setup and hold on them with a margin of 0.05 ns; the top's scan
       ports take a 0.2 ns minimum input delay in functional mode, as the
       other inputs do.
     - ``make pool-flat``, record pool-r8
   * - C18
     - Found on the way: regions that held each lane's stations at its inner
       corner crowded the 20 um gap between lane 0 and the first north
       bank. Case: global-route overflow rose from 366 to 9,898 tracks and
       the worst lane-port slack at global route from -0.003 to -0.180 ns.
     - low
     - No placement guidance is used; the budget views make the
       timing-driven placer and the repair hold each station's wire within
       the top's share.
     - record pool-r8
   * - C19
     - A delay cell of 0.81 ns sat on ``done_valid`` of ``u_lane2`` ahead
       of the done stage's enable logic, a hold repair on a net that fanned
       out to the enables of 73 flip-flops. Case: that path's flat setup
       slack was +0.515 ns, the worst through any lane pin in release 1.0.
     - medium
     - With the enables off the lane valids (C12) and the top's flow timing
       hold against the lane's budget, no delay cell lands on a lane valid
       in pool-r9. ``done_valid`` of ``u_lane2`` reaches the done stage
       through four cells, with +3.878 ns setup and +1.872 ns hold in flat
       timing. The station's clock arrives 0.06 ns after the lane
       register's at the slow corner on that path, so no change to the
       clock tree was needed.
     - ``make pool-flat``, record pool-r9
   * - C20
     - Found on the way: a reset pulse in test mode that falls between two
       ``clk`` edges frees the top's port stages one edge before the lanes
       clear their outputs. Case: with a lane's block-end word at its
       ``pkt_`` port at the pulse, the merge took the word after the
       pulse and the dispatch's slot assertion failed (8 of 532 pulse
       times).
     - low
     - No RTL change, since the lanes' reset is synchronous by design. The
       interface description and the specification say that functional
       operation starts from a reset with ``test_mode`` low and that
       ``test_mode`` stays low while the pool takes traffic.
     - record test-mode-reset-probe; no bench run resets in test mode
   * - C21
     - Found on the way: an ``rst_n`` reset cleared the register file's
       read result while ``register_port`` held the rising acknowledge in
       its synchronizer, and the port sampled the cleared word. Case: the
       bench's read of IDENTITY, performed just after a sweep, met a reset
       of four cycles asserted 0 to 10 cycles later and was acknowledged
       with 0 during the reset.
     - medium
     - The read result has no reset, so it holds the word read until the
       next read. The interface description gives the outcome of an access
       that meets ``rst_n``: acknowledged during the reset or the sweep
       with the value read before it, or performed again after the sweep.
     - ``test=reset_clk`` (sweep of resets over the register handshake);
       record test-mode-reset-probe
   * - C22
     - Found on the way: the scan plan's rule that no chain ends on a
       synchronizer's first stage named only the two-flop synchronizers'
       ``first_stage``. Case: in pool-r10 the top's chain 17 ended on
       ``u_reset_sync.release_stages[0]``, which then fed ``scan_out[17]``
       as well as the second stage, and the sign-off's crossing check
       failed.
     - medium
     - The rule also names the reset synchronizers' first stage
       (``release_stages[0]``) of both clocks.
     - whole sign-off of the top (crossings), record pool-r10
   * - C23
     - The lane filled 62.6% of its frozen core after the tree and repair
       (lane-r4), against the 62% of the requirements. Case: the cell area by
       class (``make cell-area``) puts the gain over lane-r3 in the block
       schedule's logic (1,404 um2 at synthesis), while the clock tree drove
       211 leaf clusters of eight clock pins with the four-fold buffer where
       the two-fold one meets the slew limit.
     - medium
     - The tree builder gets the two-fold buffer for its leaf clusters, and
       the lane is synthesized at the highest effort. The lane is 62.2% full
       (213,627 um2) on the same outline. Taking out input buffers before a
       single register pin was tried and dropped, since the sign-off's
       electrical check wants a buffer at every port.
     - record lane-r5; sign-off placement check (utilization) and the
       floorplan check in CI
   * - C24
     - The top's DRC with the kit's extra rules (release 1.2) held five M3.d
       markers inside the lanes' boxes, which the sign-off does not count.
       Case: the same shapes in the assembled GDS are one polygon each, of
       1.86 and 0.145 um2; the markers come from the sign-off's drawing of
       each lane as a black box from part of its shapes. The lane's own
       sign-off ran without the extra rules, so no run read the assembled
       GDS with them.
     - medium
     - No layout change. The lane's sign-off runs the extra rules in every
       whole run, and ``make check-drc-assembled`` runs the kit's extra rule
       deck on clips of the assembled GDS around each lane and fails on any
       marker inside a lane's box. The item
       stands in the pending list with a 'tool:' reason.
     - lane sign-off (drc, 862 rules); ``make pool-drc-extra`` and ``make
       check-drc-assembled``, seen to fail on a copy of the assembled top
       with a Metal3 square of 0.04 um2 inside ``u_lane1``'s box; record
       pool-drc-extra
   * - C25
     - The top's ECO stage moved one cell by its instance name, for a Metal1
       notch that only the sign-off's routing check reported. Case: the
       check reads the routes in windows, and a window edge at x 1845.70 to
       1845.91 um kept the access wire and the upper pin rectangle of A1 of
       an a22oi_1 but dropped the patch between them, so it saw a 10 nm slot
       that the merged metal does not have.
     - low
     - The hand move is gone. The ECO stage covers every gap under the
       spacing between shapes of one net on Metal1, and every patch, with
       one rectangle inside the net's own metal (12,259 rectangles in 8,027
       nets in pool-r11), so no window can split them. The check's fault
       stands in the pending list with a 'tool:' reason.
     - whole sign-off of the top (routing), record pool-r11

Review of the smaller outline
-----------------------------

The plan for release 1.4, a derivative outline of the top, was read once
more against the budgets and at the limits. Rows R12 to R15 come from that
reading, and rows C26 to C30 from the work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R12
     - A bound of 3.9 mm2 chose the floorplan before any candidate was
       judged. Case: at aspect 1.2 such a die is at most 1,803 um high. Two
       rows of turned banks then leave a band of about 230 um, where the
       band was sized at 450 um from its content, and four unturned pairs
       in a centre column leave gaps of about 99 um beside the lanes, with
       Metal1 to Metal4 blocked over the banks.
     - high
     - The bound is 4.3 mm2, and the outline is as small as the chosen plan
       closes at. Both kinds of plan were judged at placement and global
       route, and the chosen one routes with less overflow than release 1.3.
     - records pool-p3 and pool-r12
   * - R13
     - A cap on all hold cells invited cutting hold margins. Case: the SRAM
       inputs need about 1.05 ns of hold at the slow corner against a
       clock taken 0.5 ns early, so about 620 bank and table inputs need
       delay by design.
     - medium
     - Hold cells are counted by capture group and by stage, and only the
       groups that the traced cause explains must come back to release
       1.2's counts. The SRAM and ECO hold margins, the banks' early clock
       and the lane's leaf buffers stay.
     - records pool-tree-trace and pool-r12, ``scripts/hold_cell_groups.tcl``
   * - R14
     - A port skew bound of 0.10 ns was met in one of six top sign-offs.
       Case: the top's port skew was 0.272, 0.136, 0.142, 0.333, 0.068 and
       0.267 ns.
     - low
     - The bound is 0.15 ns, with clock skew at most 0.30 ns.
     - sign-off of the release 1.4 top
   * - R15
     - The plan called the top signed off. Case: the release 1.3 top is
       SIGNOFF OPEN on its control mutants, and with the RTL and benches
       unchanged it stays so.
     - medium
     - The release runs the whole sign-off, and the top is called open on
       its control mutants, not signed off.
     - record release-1.4
   * - C26
     - The top's clock arrivals spread by 0.46 ns in release 1.3. Case: the
       step that takes each SRAM clock pin early hung a tap buffer's input
       on an upper net of the tree, so the tree net drove the long wire to
       the SRAM. Five taps on one level-3 net and three on a level-2 net
       made every register below them up to 0.35 ns late in the east, and
       the top's registers clocked 0.29 ns after the lanes' on average at
       the fast corner. 2,953 of the 3,686 hold cells sat on paths from
       lane outputs.
     - high
     - A branch buffer at the tree net's driver now drives the long wire,
       so the tree net sees one buffer input.
     - records pool-tree-trace and pool-r12, sign-off clock and port skew
   * - C27
     - The context table lay across the middle of the hub band, in front of
       all four channel mouths. Case: with a band of 250 to 324 um it left
       60 to 90 um above and below for the wires into the channels, and
       the global route overflowed by 9,000 to 15,000 tracks there.
     - high
     - The table is turned and stands in the column between the north
       pairs, and the channels are 140 um wide.
     - record pool-p3 (global route of each trial), pool-r12
   * - C28
     - The ECO stage covered same-net gaps on Metal1 only, for the sign-off's
       windowed routing check. Case: on Metal2 the router leaves the same
       shapes, and nothing covered them.
     - low
     - The ECO stage runs the same cover on Metal2: 21,701 rectangles in
       12,745 nets of pool-r12, each inside the net's own metal.
     - record pool-r12, whole sign-off of the top (routing)
   * - C29
     - Found on the way: the output merge needs more hold cells than in
       release 1.2 (201 against 131), and the lanes' registers lead the top's
       by 0.08 ns on average at the slow corner. Case: the merge's
       registers clock 0.034 ns after the lanes' at the fast corner, as in
       release 1.2, so the tree's spread does not explain the difference.
     - medium
     - Traced in pool-r13. The top's cells on the paths from the east
       lanes' ``pkt_`` outputs to the merge are 0.06 to 0.11 ns faster on
       the smaller outline, which left their slack without hold cells at
       0.11 ns on average against the flow's 0.1 ns margin; and the lanes'
       registers clocked 0.10 to 0.20 ns ahead of the top's at the slow
       corner, which every path from a lane output paid for (row C30). With
       C30 fixed the merge carries 68 hold cells.
     - records pool-r12 and pool-r13 (``make hold-cells``)
   * - C30
     - The tree builder balances each lane's ``clk`` pin against the view's
       ``max_clock_tree_path`` at its own estimates, while the budget views
       launch and capture at the lane's mean register arrival. Case: on the
       routed pool-r12 the lanes' registers led the top's by 0.10 to 0.20
       ns at the slow corner (pool-r10: 0.20 to 0.23), so the hold cells of
       the four groups that capture lane outputs covered the lead.
     - medium
     - The tree stage puts a delay buffer beside each lane's ``clk`` pin,
       of the strength that brings the lane's registers (pin plus the
       budgeted insertion) nearest to the top's mean at the slow corner.
       On the routed pool-r13 the lead is -0.004 to +0.054 ns at slow and
       -0.016 to +0.017 ns at fast; those four groups hold 788 cells against
       1,164, and the lane input pins 118 against 56, with both sides' budget
       margins kept.
     - record pool-r13, ``make hold-cells``, ``make check-budgets``

Review of the metal-only ECO
----------------------------

The plan for release 1.5, a metal-only ECO of the top (counters that clear
on read, REVISION at 0x01), was read once against the interface, the bench,
the ECO stage and the sign-off's frozen check. Rows R16 to R20 come from that
reading, and rows C31 onward from the work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R16
     - The new bit-0 logic of each counter takes its event as an input, so
       the event nets gain a spare's input. The ECO stage destroyed the
       whole wire of every touched net and rerouted it on Metal1 to Metal5
       (the trial's 578 um net came back on Metal5), and the router moved
       neighbouring wires, so Metal4 and Metal5 changed whichever way a
       long event net was routed.
     - high
     - Touched nets keep their released wiring and gain only the new
       branches, on Metal1 to Metal3, and every other wire is held. Each
       event is taken from its wire near the register file.
     - the ECO stage's held-layer check and GDS layer list (record
       eco-read-clear), frozen check of ``decoder_pool_eco``
   * - R17
     - The sign-off's base-layer check compares the cells' masters and
       places in the database, while the lanes, SRAMs and cells are merged
       from their own GDS only when the top is streamed. A change below
       Metal1 there would not show in it, and no sign-off figure lists the
       GDS layers that differ.
     - high
     - The ECO stage's comparison of the streamed GDS stays, and the list of
       masks to cut again is taken from it.
     - ``eco_base_layers.rpt`` of the ECO layout against release 1.4.1's
       GDS (record eco-read-clear)
   * - R18
     - A frozen table whose layers are those of the mask plan (Metal1 to
       Metal3, Via1, Via2) fails on every rerouted net and never judges
       Metal4 and above, since the check holds the layers that it lists.
     - medium
     - The table lists the held layers, Via3, Metal4, Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2.
     - whole sign-off of ``decoder_pool_eco`` (frozen)
   * - R19
     - The bench's ``rst_n`` sweep runs with traffic off and its first
       pulse clears every counter, so a later counter read returns 0
       whether the read cleared nothing, cleared twice or returned a second
       perform's value.
     - medium
     - Before each cut the bench makes a known count k with no packet in
       flight. After ``rst_n`` a read returns k if its acknowledge rose
       before the sweep ended and 0 if it was performed again; after
       ``reg_rst_n`` the next read returns k if the read was not performed
       and 0 if it was and its count was lost.
     - the patched bench's reset runs, which fail on release 1.4.1
   * - R20
     - The top's design description already lists twelve runs, the
       sign-off's limit, and ``make ci`` compares the generator's output
       with ``tests/cases/``, excluding only the ECO trial folders.
     - medium
     - The new tests are chained into existing runs, all runs stay under
       40 s, and no case folder is added.
     - design and bench checks of ``decoder_pool_eco``, ``make ci``
   * - C31
     - Found on the way: the net that the counters' clear takes from
       EXECUTE and ``command_write`` (``_17742_``) also enables the write
       of TABLE_ADDRESS. A change list that moves all its loads to EXECUTE
       alone lets a read of 0x08 load TABLE_ADDRESS with the request's data.
     - high
     - The NAND that drives ``_17742_`` takes a constant high in place of
       ``command_write``, and a spare NAND rebuilds the old term for the
       TABLE_ADDRESS load alone. Moving the four counter loads instead
       would have handed ``_17742_``'s wire, Metal4 and Metal5 included, to
       another net.
     - equivalence of the ECO netlist with the patched RTL, bench run
       ``test=registers``
   * - C32
     - Found on the way: ILLEGAL_TAGS adds the count of up to four events in
       one adder with the counter, so no net holds the cycle's count that a
       clear must load.
     - medium
     - The adder sees bits 0 to 2 of the counter as zero during a clear:
       bits 1 and 2 are gated at its inputs, and bit 0's first stage (NAND
       and XNOR with lane 3's event) is replaced by the values it takes for
       a zero count. The forced zero is taken off those three bits only.
       The sum is at most 4, so bits 3 and up, still forced to zero, take
       no carry.
     - equivalence of the ECO netlist with the patched RTL, the patched
       bench's illegal-tag reads
   * - C33
     - Found on the way: synthesis of the patched RTL differs from the
       released netlist in about 1,100 cells, since the whole top is
       restructured for timing, so a diff of the two netlists does not show
       which logic the patch changes.
     - low
     - The registers whose next state changes are found by an equivalence
       sweep of the two netlists, registers paired by name: 129, the 128
       counter bits and bit 0 of the read result.
     - ``make eco-cones`` (record eco-read-clear)
   * - C34
     - Found on the way: a net that keeps its own wire above Metal3 while it
       loses a pin may use every layer, so its new branch went up too. The
       first full change list changed 15 Via3, 35 Metal4, 6 Via4 and 9
       Metal5 shapes on eight nets, among them bit 0 of ILLEGAL_TAGS, whose
       gating spare joined it, and lane 3's illegal-tag event, which runs
       in from the west on Metal4 and Metal5.
     - high
     - The change list takes no pin off such a net: bit 0 of ILLEGAL_TAGS
       is handled after the adder's first stage, and the inverted event is
       taken from that stage's two outputs by a mux on the count's bit 0.
       A net that takes a pin from another is limited to the branch layers,
       and the discard event is taken from its own flop's wire near the
       merge spares. The held layers then show no change.
     - ``eco_compare.rpt`` and ``eco_base_layers.rpt`` of the ECO (record
       eco-read-clear)
   * - C35
     - Found on the way: a net that takes a pin moved from another signal
       net in the same cell can lose some of its own wire near that pin.
       Moving the NAND's second input onto EXECUTE (``_17741_``) cost that
       net two Metal2 and two Metal3 shapes of its released wire, which the
       stage's kept-wire check fails.
     - low
     - The input takes a constant from a spare NAND whose inputs stay on
       its tie, a new net with no released wire.
     - the stage's kept-wire check (record eco-read-clear)
   * - C36
     - Found on the way: the stage removed a tie net once its spare had
       taken every input off it, leaving the tie cell on no net. The
       sign-off's frozen check then counted 17 cells removed, though each
       was in place and the base layers were unchanged.
     - low
     - Such a tie net keeps its tie cell as driver and loses only its wire.
     - goals of ``decoder_pool_eco`` (``cells_removed`` 0)

Review of the 160 MHz grade
---------------------------

The plan for release 2.0, both levels hardened again at 6.25 ns on the
outlines of release 1.4.1 with metal revision 1's register map in the RTL,
was read once against the budgets and at the limits of the shorter period.
Rows R21 to R25 come from that reading, and rows C37 onward from the work on
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R21
     - The top's place stage repairs no setup path, so a gate of -0.31 ns
       at placement could not be passed even by the released top (-1.347
       ns at 7.142 ns in pool-p3). Detailed routing clears the overflow at
       the pin channels' mouths, so a gate of no overflow is never met.
     - high
     - The 5% gate is judged after the tree stage's repair, and global
       route may overflow by no more than release 1.4.1's route stage (817
       tracks), with no marker after detailed routing. The top placed at
       -2.623 ns and met +0.246 ns after the tree stage. Its overflow of
       1,487 tracks misses the second gate (row C38).
     - records trial-160 and pool-r14
   * - R22
     - The lane's locked outline rules out more area, and the lane was
       already 62.2% full, so a synthesis that upsizes widely for 6.25 ns
       would not fit.
     - medium
     - The outline stays; the lane is synthesized with its own settings at
       6.25 ns and came out at 62.3% (213,811 um2, 183 um2 over release
       1.4.1, mostly repair buffers). Since release 2.2 the tree stage
       recovers area after its repair, and the lane is 62.30% full
       (213,916 um2). The lane's limits hold the line of 62.5% as a goal on
       ``utilisation_pct``.
     - records lane-r6, lane-r7 and lane-r8, ``make cell-area``, the lane's
       sign-off (goals)
   * - R23
     - The partition budgets are absolute times, so only the lane side
       loses the 0.892 ns, and a budget split derived again would have
       rested on a wrong premise.
     - medium
     - Release 1.4.1's budgets are kept. The budget check's failing case
       stays that of release 1.1.
     - ``make check-budgets`` on the release 2.0 layouts (record pool-r14)
   * - R24
     - The plan's SRAM figures left out the context table, the slowest
       SRAM (0.21 to 0.53 ns before the lead at 6.25 ns), and gave only the
       address setup of the SRAM inputs.
     - medium
     - The table's read register is judged as the bank output registers
       are. Flat timing at 6.25 ns gives the banks' data out +0.363 ns and
       the table's +0.506 ns with the lead at 0.5 ns, and the SRAM inputs
       over 1 ns, so the lead did not change.
     - record trial-160, sign-off setup and hold at the SRAM pins
   * - R25
     - The trial's starting figures were release 1.4.1's, without the four
       counters' clear and increment of release 1.5 (+0.64 to +0.69 ns flat
       at 7.142 ns).
     - low
     - The trial starts from release 1.5's figures and names the counters'
       paths. They came out at +0.385 ns flat at 6.25 ns.
     - record trial-160
   * - C37
     - Found on the way: flat timing across both levels reads the top's
       deep paths about 0.2 ns later than the top's own timing, so the top
       closed at +0.169 ns while four ready queue endpoints failed flat by
       up to -0.044 ns.
     - medium
     - The top repairs setup to a margin of 0.25 ns after the tree and at
       global route. Flat setup then came out at +0.192 ns.
     - ``make pool-flat`` (records trial-160 and pool-r14)
   * - C38
     - Found on the way: the route stage's overflow follows the round at
       which the global router stops, so the gate of 817 tracks judges
       noise. Four placement densities gave 818 to 2,756 tracks with no
       trend, and every run's detailed routing ended with no marker.
     - low
     - None: the gate is listed as missed, and the records give edges
       short of tracks and the detailed router's markers beside the figure.
     - records pool-overflow-trace, trial-160 and pool-r14
   * - C39
     - Found on the way: the sign-off command adds the design
       description's ``clk`` period to every bench run, so the runs meant
       to stay at 7.142 ns for the 140 MHz part would all have run at
       6.25 ns.
     - low
     - Each entry names its period, which the bench takes first.
     - the bench's run logs in the sign-off (bench notes, "Clock periods")
   * - C40
     - Found on the way: ``make cell-area`` stopped on the top's SRAM clock
       taps and branch buffers and the lanes' clock delay buffers, which no
       class named.
     - low
     - They count as clock tree.
     - ``make cell-area``
   * - C41
     - Found on the way: ``make pool-drc-extra`` runs the top's sign-off
       configuration, which names the lane's sign-off report, but make does
       not know of that file. In a copy of the release run's layouts with
       no lane sign-off the run stopped after 352 s on the missing report.
     - low
     - None in make, since the report comes from the sign-off command and
       not from a make rule: the target is run after ``make signoff`` or
       the lane's own sign-off, and the release record says so.
     - record release-2.0

Faults against the cited PHY and the reset rule
-----------------------------------------------

A reading of the released function against the cited PHY and against the
rule that no port takes a transfer while the logic behind it is in reset
gave rows C42 to C45. The RTL of both levels changed, and both levels were
laid out again (release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C42
     - A clean SF7 packet from a LoRa transmitter with header nibbles 0,
       3, 3, 0, 3: nibble 0011, sent at 4/8 as 1100 0101, was decided as
       0100, the header read 0, 4, 4, 0, 4 and failed its checksum, and
       the packet came out as one zero word with ``out_crc_ok`` = 0. The
       specification had the codeword's data bits in the order d3 d2 d1
       d0, where the PHY sends d0 first.
     - high
     - The codeword is d0 d1 d2 d3 and then the parity bits, in the
       specification, the model and the soft decoder's pair sums.
     - every run of both benches, on cases written again by the model
       (each fails on the old RTL); the model's codebook tests
   * - C43
     - SF7, 4/5, payload 0x12 0x34 0x56 from a LoRa transmitter, which
       sends the CRC as CRC16(0x12) XOR 0x3456 = 0x0625: the pool checked
       the plain CRC of all three bytes (0xDE61) and gave ``out_crc_ok`` =
       0, as for every standard packet with a CRC. The specification's
       reason, no room in the state for the last two bytes, did not hold.
     - high
     - The sent value is the plain CRC times x^-16 modulo the
       polynomial, so the lane divides the plain CRC by x sixteen times as
       the state enters ``wait_crc``, with no state added.
     - the bench runs with CRC packets at both levels, and phy_packets (a
       1-byte packet and one whose CRC crosses into a third payload
       block at every SF and rate) behind test=sf_rate_sweep; the model's
       CRC tests against the direct formula for 1 to 11 bytes
   * - C44
     - With ILLEGAL_TAGS at 3, a read of it raised one ``reg_clk`` edge
       after ``reg_rst_n`` fell and withdrawn before the release: the
       ``clk`` side performed it, so the next read returned 0. A write of
       0x5A to TABLE_ADDRESS raised so took effect.
     - medium
     - The request flop rises only outside the port's synchronized reset
       and keeps a request that was up when the reset came.
     - test=reset_reg (reads and writes raised inside ten ``reg_rst_n``
       resets, at all five phases of 6.25 ns)
   * - C45
     - Two reasons in the constraints and flow held for 7.142 ns only:
       the lane's hub budget comment (each side over 1 ns; the lane has
       0.45 ns over at 6.25 ns) and the top's 4.4 ns bound on the reset
       tree, set for a shift-mode bound that the shift constraints no
       longer have (they hold both resets by case analysis).
     - low
     - The comment gives the 6.25 ns figures, and the bound is dropped,
       so the reset tree is held by its recovery checks at the period.
     - the top's sign-off setup and recovery in func mode on the release
       2.1 layout
