Project checks
==============

The properties of the pool that the sign-off does not measure are checked by
small benches and scripts of our own, apart from the top-level testbench. Each
is a make target, and all of them run with ``make checks``. Each simulation
goes through the simulator hook in ``tools/``, so the benches stay plain
SystemVerilog. They run on 2 threads, and every simulation takes under a
minute. The stricter antenna deck takes about a quarter of an hour on four
threads.

A check fails when its simulation fails, times out or leaves out a line that
its script expects, and when an input file is missing. Results and logs go to
``build/checks/<check>/``, which ``CHECKS=DIR`` moves elsewhere.

Read latency
------------

``make check-latency`` runs ``tests/latency_tb.sv`` on the RTL of the whole
pool with the kit's SRAM models. After reset and the table sweep, the bench
takes over the read request outputs of the four lanes (``rd_valid``,
``rd_bank``, ``rd_row``) by force, while the rest of the pool is the real RTL.
It then issues reads in two phases:

- one read in flight, for every lane and bank at rows 0, 37 and 255, each
  read waiting for the previous one to return;
- for every bank, the four lanes fetching 8 words each from that bank,
  starting in the same cycle.

A read counts from the edge that loads it into the lane's request register
(edge 0 in "Read pipeline" of the specification) to the edge that loads
``rd_data_valid`` into the lane's read-data input register (edge 6). The
handshake at the lane's port (``rd_valid`` and ``rd_ready``) is seen one edge
after edge 0, when the ingress register takes the request. The idle lanes
would take the returned words as a fetch, so the register inside each lane
that loads ``rd_data_valid`` is held at zero while the bench owns the port.
The latency is read at the port, which this does not change.

The same measure is then taken on real traffic. ``tests/latency_probe.sv``
runs beside the top-level testbench and watches the lanes' read ports during
its ``sustained`` and ``bank_contention`` runs (``LATENCY_TRAFFIC`` names
others). A request that waits for ``rd_ready`` counts from the edge that
first loaded it.

``scripts/check_latency.py`` reads the logs and fails if any of the 32 lane
and bank pairs is missing or if any uncontended latency is over 7 cycles. It
also fails if a testbench run does not pass, and if the fastest read in its
traffic differs from the uncontended figure, which would mean that the two
benches measure different things. It writes the tables to
``build/checks/latency/table.rst``. The contended figures and those of the
testbench's traffic are reported but not bound.

The last run was ``make check-latency`` on the RTL and testbench of release
2.1, and passed. All three tables came out exactly as in releases 1.0 and
1.1.

Worst read latency in cycles, one read in flight:

====  ======  ======  ======  ======  ======  ======  ======  ======
lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     6       6       6       6       6       6       6       6
1     6       6       6       6       6       6       6       6
2     6       6       6       6       6       6       6       6
3     6       6       6       6       6       6       6       6
====  ======  ======  ======  ======  ======  ======  ======  ======

Worst read latency in cycles, four lanes fetching 8 words each from one bank:

====  ======  ======  ======  ======  ======  ======  ======  ======
lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     27      27      27      27      27      27      27      27
1     28      28      28      28      28      28      28      28
2     29      29      29      29      29      29      29      29
3     30      30      30      30      30      30      30      30
====  ======  ======  ======  ======  ======  ======  ======  ======

Under contention the bank serves the 32 reads one a cycle, so the last read
of each lane waits 21 to 24 cycles in the lane's ingress queue. The round
robin serves the lanes in lane order, so each lane's last read returns one
cycle after the previous lane's.

Worst read latency in cycles in the testbench's ``sustained`` and
``bank_contention`` runs, with a dash where the lane read nothing from the
bank:

====  ======  ======  ======  ======  ======  ======  ======  ======
lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     6       \-      \-      \-      6       17      \-      \-
1     \-      6       \-      \-      \-      18      \-      \-
2     \-      \-      6       \-      \-      18      6       \-
3     \-      \-      \-      6       \-      \-      \-      6
====  ======  ======  ======  ======  ======  ======  ======  ======

In ``sustained`` every lane decodes the contexts of its own two banks, so no
read meets another lane's and each takes 6 cycles. The 17 and 18 cycles come
from ``bank_contention``, where three lanes fetch from bank 5 at once.

To see the check fail, we delayed ``rd_data_valid`` in a copy of the RTL by
two more registers, which makes every read 8 cycles::

    mkdir -p build/checks/broken_latency && cp -r rtl build/checks/broken_latency/rtl
    sed -i -e 's/  logic \[7:0\]  select;/  logic [7:0]  select;\n  logic [1:0]  late_valid;/' \
        -e "s/      rd_data_valid <= select != '0;/      {rd_data_valid, late_valid} <= {late_valid, select != '0};/" \
        build/checks/broken_latency/rtl/read_return.sv
    make check-latency CHECK_RTL_DIR=build/checks/broken_latency/rtl CHECKS=build/checks/broken_latency

It failed with ``lane 0 bank 0: 8 cycles, over the bound of 7`` and the same
line for the 31 other pairs. The testbench's runs failed as well (``BENCH
FAIL`` on the first packet), because the lanes took the late flag with the
wrong words. Their fastest read took 8 cycles, as the driven reads did.

Four-state reset
----------------

``make check-reset-x`` runs ``tests/reset_x_tb.sv`` on the RTL in the
four-state simulator, where every register and SRAM word starts unknown. Both
resets start unknown and fall 2 ns into the run, are held for 10 ``clk``
cycles and are released. After the sweep each lane sends one header block of
8 SF7 symbols with random magnitudes, and the register port reads IDENTITY,
writes TABLE_ADDRESS and reads TABLE_DATA. Each block ends as one last
word on ``out_``, almost always a zero word for a failed header checksum. The run lasts about
1,500 ``clk`` cycles.

From the second rising edge of each clock after the resets fall, the bench
samples these outputs at every falling edge of either clock, whatever the
state of ``valid``:

========================  ==========================================
level                     outputs
========================  ==========================================
top                       ``bin<l>_ready``, ``out_valid``, ``out_last``,
                          ``out_crc_ok``, ``reg_ack``, ``scan_out``
each lane (by hierarchy)  ``wr_valid``, ``blk_ready``, ``rd_valid``,
                          ``done_valid``, ``pkt_valid``
========================  ==========================================

Any X or Z fails the check. The run also fails if a lane made no read or no
payload beat, if fewer than four last words came out or if IDENTITY read
wrong, so that a design stuck at constants cannot pass.
``scripts/check_reset_x.py`` lists each unknown output with its count and
first cycle.

The last run, on the RTL of release 2.2, passed. It lasted 1,484 ``clk``
cycles with 1,738 samples and four last words out, and every lane made
8 reads and one payload beat.

The check was seen to fail on the RTL of commit cb0f5a5:

==========  ===============  ===============
output      samples unknown  first clk cycle
==========  ===============  ===============
out_last    1025             9
out_crc_ok  1025             9
==========  ===============  ===============

``out_last`` and ``out_crc_ok`` travel in the data word of the output merge's
``stream_register``, which has no reset, so they are unknown from reset until
the first word leaves. ``out_valid`` is low all that time, and the interface
description defines ``out_crc_ok`` with ``out_last`` only, but logic at the
chip that decodes ``out_last`` without ``out_valid`` would see X. Every other
output was known in every sample. In a copy of the RTL in which
``stream_register.sv`` resets ``out_data`` as well
(``CHECK_RTL_DIR=build/checks/fixed_reset/rtl``), the check passed, with all
four lanes reading 8 words and sending a payload beat. The RTL has reset
``out_data`` in this way since.

To see the check fail on a known fault, we removed the reset of ``rd_valid``
in ``lane_decoder.sv`` in that corrected copy and ran
``make check-reset-x CHECK_RTL_DIR=build/checks/broken_reset/rtl
CHECKS=build/checks/broken_reset``. It failed with ``u_lane0.rd_valid`` to
``u_lane3.rd_valid`` unknown in about 990 samples each, from cycle 9 until each
lane's first descriptor.

Reset cut at a symbol's end
---------------------------

``make check-reset-cut`` runs ``tests/reset_cut_tb.sv`` on the RTL of the
whole pool with the kit's SRAM models, and ``make ci`` runs it too. The
bench reads the symbols and words of contexts 48 to 51 of the case
``phy_packets`` (a 1-byte packet with a CRC at SF7 and each of the four
rates, one last word each) and computes their bins as the top-level
testbench does. Lane l sends context 48 + l. For each offset of 1 to 100
``clk`` cycles it makes one cut:

- all four lanes start the first symbol of their packet at once, with no
  gaps;
- ``rst_n`` falls the given number of cycles after the falling edge that
  saw lane 0's first beat taken, a quarter period after a falling edge, and
  stays low for 6 cycles; beats not taken by then are never sent;
- after the release and 300 cycles for the table sweep, every lane sends
  its whole packet, and its words must come out exact (data, ``out_last``,
  and ``out_crc_ok`` on the last word) within 6,000 cycles, with no word of
  any other context and no word beyond the list in the next 300 cycles.

The verdict on each cut is taken at the pool's ports. The bench also looks at
one register inside each lane, the demapper's flag that it forms a word
from the finished symbol in the next cycle, and records the cuts that fell
while it was high. The run fails unless such a cut came on every lane, so
that a change of the pipeline's depth cannot move the cuts off that cycle
unseen. ``scripts/check_reset_cut.py`` reads the log, fails on a missing
or unparsed line, a missing pass line, a cut with a wrong or stray word, or
a lane with no such cut, and lists the offsets at which each lane formed a
word.

The last run, on the RTL of release 2.2 (``rtl/`` unchanged since commit
6d9c816), passed in 3.4 s: 100 cuts, four words exact after each, lanes 0 and 1
forming a word at the cut at offset 68, and lanes 2 and 3, whose bins pass
one more skid station, at offset 69.

The check was seen to fail on a copy of the RTL in which the demapper's
flag keeps its value through the reset (line 142 of ``lane_demapper.sv``,
``finishing <= 1'b0;``, made an empty statement), with ``make
check-reset-cut CHECK_RTL_DIR=build/checks/mutant_finishing/rtl
CHECKS=build/checks/mutant_finishing``:

======  =======  ==================================================
offset  context  finding
======  =======  ==================================================
68      48       word 00000000, crc_ok 0; expected 00000085, crc_ok 1
68      49       no word within 6,000 cycles; expected 000000c4
69      50       word 00000000, crc_ok 0; expected 000000bf, crc_ok 1
69      51       word 00000000, crc_ok 0; expected 000000d8, crc_ok 1
======  =======  ==================================================

With the flag held high through the reset, the demapper raises its word
valid at the first edge after the release, with the maxima of the cut
symbol, and the crossbar writes that word as the first column of the next
packet's header block. The header check then fails, or the block runs one
column ahead of its symbols and the packet never ends.

No other check showed this fault. On the same faulty copy, the top-level
testbench's reset_clk run passed in the project's simulator (``+read_clear
+period_ns=6.25``): its one reset during traffic falls when no demapper is
forming a word, and its 240 other resets come after the traffic. The
four-state reset check cannot show it: from an unknown start the flag stays
unknown through the reset, the simulator takes an unknown ``if`` condition
as false, so the word's valid stays low, and the first edge after the
release loads the flag with a known 0.

What this check does not cover: it cuts only SF7 symbols, with the four
lanes in step and the output always ready, and only the symbol's end is
judged by the look inside; a register that misbehaves only at another SF,
with one lane cut alone, or with the output stalled at the cut is not
sought here.

Scan shift
----------

``make check-scan`` runs ``tests/scan_shift_tb.sv`` on the top's netlist with
the lane's netlist in all four places, the kit's cell and SRAM models, and no
timing. By default it takes the top's ECO-stage netlist
``build/flow/decoder_pool/7_eco.v``, and ``SCAN_STAGE`` names another stage
(``3_place``, ``5_route``). The lane's netlist
is ``build/flow/decoder_lane/6_final.v`` unless ``SCAN_LANE_NETLIST`` names
another.

The bench holds ``test_mode`` and ``scan_en`` high and ``rst_n`` and
``reg_rst_n`` high, and runs ``clk`` and ``reg_clk`` together at 25 MHz. On all
20 chains at once it shifts 2,048 zeros, a single one followed by 2,047 zeros,
2,112 bits of 0011 repeated and 2,048 zeros again. Each chain's length is the
cycle at which the one comes out, and from there on every bit of the chain's
output must equal its input that many cycles earlier, with no X. A reset fired
by shift data would clear the flip-flops of its domain and break the pattern,
so this covers finding R7 of the design review.

``scripts/check_scan.py`` then traces every chain through the two netlists
under test (``scripts/scan_chains.py``), from each ``scan_in`` port through
the scan flip-flops, buffers, inverters and lane instances to its
``scan_out`` port, and compares three lengths for each chain: the traced
one, the one that the flow printed when it stitched the chains (``scan:
chain ...`` in each level's placement log) and the shifted one. Chain 4l + c
must have the length of the lane's chain c. The placement log must belong to
the placement netlist beside it, which the check confirms by the checksum
that the log printed when it wrote that netlist. All of this is judged by
content, so a copied or restored build folder gives the same verdict. The
script also counts the flip-flops in each netlist, which must all be scan
flip-flops and must add up to the chains' lengths. The spare flip-flops
(``spare_*``) stay off the chains and are left out of that count.

The last run was ``make check-scan`` on the final netlists of lane-r8 and
pool-r16 (release 2.2) with the top's ECO stage, and passed. Every chain
came out as on lane-r5 and pool-r13:

=======  ================  ========  ========  =======
chain    through           stitched  shifted   pattern
=======  ================  ========  ========  =======
0 to 15  lanes 0 to 3      496 each  496 each  intact
16       top, ``clk``      1,970     1,970     intact
17       top, ``clk``      1,970     1,970     intact
18       top, ``clk``      1,970     1,970     intact
19       top, ``reg_clk``  55        55        intact
=======  ================  ========  ========  =======

The lane has 1,984 scan flip-flops and the top 5,965 (spares left out), and
neither has a flip-flop without scan. The simulation took about 10 seconds.

The kit's cell models ran the netlists correctly in our simulator, clock
trees and clock gates included, so we did not need models written from
Liberty.

To see the check fail, we made a copy of the lane's netlist in which the scan
input of ``u_decoder.active`` takes the net before ``u_decoder.done_state[9]``,
so that one flip-flop drops out of lane chain 1, and ran
``make check-scan SCAN_STAGE=3_place
SCAN_LANE_NETLIST=build/checks/broken_scan/decoder_lane.v
CHECKS=build/checks/broken_scan``. The pattern still came out intact, and the
check failed on the length, with ``chain 1: 495 flip-flops shifted, the flow
stitched 496`` and the same for chains 5, 9 and 13.

The content judgement was seen to fail on two doctored copies of the lane's
placement log: one whose printed checksum of ``3_place.v`` had one digit
changed failed with ``build/flow/decoder_lane/3_place.v is not the netlist
that ... wrote``, and one that listed chain 1 with 495 cells failed with the
traced chains differing from the log's and ``chain 1: 496 flip-flops
shifted, the flow stitched 495`` for chains 1, 5, 9 and 13.

Block time
----------

The requirements give a lane 32 cycles at P = 2 to read and decode a block,
and a block counts as decoded when its block-done beat is out ("Block
schedule" in the specification). ``make check-block-time`` measures it on the
RTL of one ``decoder_lane``, run by ``tests/block_time_tb.sv``. The bench
answers the lane's reads as the hub does when no other request competes:
every request is taken at once, and its word reaches the lane's read-data
input register 6 cycles after the lane loaded the request (edges 0 and 6 in
"Read pipeline" of the specification). Every other ready is high and the bin
stream is idle.

For every SF from 7 to 12 the bench sends the header block (SF - 2 rows,
8 columns, decoded at rate 4/8 whatever its tag says) and a payload block at
each of the four rates, 30 formats in all. Each format goes to the lane as
four blocks in a row, each to its own context, and the next descriptor waits
on ``blk_`` while the lane is busy:

=====  =================================  ===========================================
block  words                              descriptor state
=====  =================================  ===========================================
1      random LLRs                        zero
2      random LLRs                        a packet open at a random index
3      coded nibbles, LLRs of the         header: an open packet, closed by a header
       right sign and random size         of length 1. Payload: a packet of 3 bytes
                                          with CRC, one byte in, whose payload ends
                                          inside the block
4      coded nibbles                      header: zero, and a header of length 255
                                          with CRC. Payload: the last word held for
                                          its CRC nibbles
=====  =================================  ===========================================

Blocks 3 and 4 decode to known nibbles, and the bench compares every one of
them (546 in the run) with what it sent, so the times below belong to a
correct decode. Blocks 3 and 4 also make the lane send payload and last words.

Every time counts from the edge that takes the descriptor (``blk_valid`` and
``blk_ready`` high) to the edge that loads the register of the event:

==================  =============================================
event               register (in the lane)
==================  =============================================
first word in       ``u_decoder.read_valid``
fetch-done beat     ``done_valid`` with ``done_block`` low
last nibble         ``u_decoder.nibble_valid`` with
decoded             ``u_decoder.nibble_last``, the output
                    register of the soft decoder
block-done beat     ``done_valid`` with ``done_block`` high
next descriptor     taken back to back
==================  =============================================

The figures should follow the edges given under "Block schedule": the first
word at 6, the fetch-done beat at cols + 6, the last nibble at cols + rows + 9,
the block-done beat at cols + rows + 11 and the next descriptor at
cols + rows + 14. The bound is held against the block-done beat, and the last
nibble and the interval between descriptors are reported beside it. At the
read pipeline's own bound of 7 cycles the worst block would take 32 cycles,
still inside.

``scripts/check_block_time.py`` fails when a block-done beat is over the
bound (``--bound``, from ``BLOCK_TIME_BOUND``, 32 by default), when one of the
30 formats is missing, when a ``block_time`` line does not parse, when the
first word did not take 6 cycles, when the log has no end line or when the
bench saw a wrong nibble or a missing event. The bench prints the lowest and
highest figure over each format's four blocks, and the script notes any
difference. It writes the tables, with the worst figure of each, to
``build/checks/block_time/table.rst``.

The first run on the RTL of release 2.1 failed with 354 nibbles decoded
wrongly, because the bench's own encoder still sent the old codeword order
(d3 first). With the encoder sending d0 first, the PHY's order and now that
of "Hamming codewords" in the specification, the check passed with the
table below. Every figure came out exactly as on the RTL of commit 8584d1d,
and was the same for all four blocks of each format. On 8584d1d the run
took about a second of simulation, and the figures were the same again with
``SIM_SEED=7`` and ``SIM_SEED=1234``, so the block time does not depend on
the data. With every ready high the decoder has no stall that data could
cause: payload words go straight to a free ``pkt_`` port, and the
block-done beat waits only for the fetch-done beat, which left long before.

Cycles from the descriptor to the block-done beat:

==  ======  ===  ===  ===  ===
SF  header  4/5  4/6  4/7  4/8
==  ======  ===  ===  ===  ===
7   24      23   24   25   26
8   25      24   25   26   27
9   26      25   26   27   28
10  27      26   27   28   29
11  28      27   28   29   30
12  29      28   29   30   31
==  ======  ===  ===  ===  ===

The last nibble comes two cycles before the block-done beat in every format,
from 21 cycles at SF7 4/5 to 29 at SF12 4/8. Back to back, a lane takes a new
descriptor every cols + rows + 14 cycles, from 26 at SF7 4/5 to 34 at SF12
4/8.

The check was seen to fail on the RTL of a5e3697, before the lane's schedule
was shortened. There the block-done beat waited for the nibble assembler's
block end, two edges after the last nibble, and was loaded one edge later
still, at cols + rows + 13. The decode also started one edge after the last
word had reached the read-data register. SF12 at 4/8 came out one cycle over
the bound::

    Worst: block-done beat 33, last nibble 30, interval 35 cycles
    block time: SF12 4/8: block-done beat after 33 cycles, over the bound of 32
    check-block-time: FAIL

The run can be repeated on a copy of that RTL::

    out=build/checks/broken_block_time
    mkdir -p $out/a5e3697 && git archive a5e3697 rtl | tar -x -C $out/a5e3697
    make check-block-time CHECK_RTL_DIR=$out/a5e3697/rtl CHECKS=$out/a5e3697

Every figure there was higher than in the tables above: the last nibble and
the interval by one cycle and the block-done beat by two.

We also gave the script doctored copies of the passing log::

    log=build/checks/block_time/simulation.log
    sed 's/\(sf 12 payload rate 4\/8 .*block_done 31\) 31/\1 33/' $log > $out/over.log
    sed 's/rows 9 cols 6/rows 9 cols six/' $log > $out/garbled.log
    grep -v '^block_time sf 10 header' $log > $out/missing.log
    grep -v '^block_time end' $log > $out/no_end.log
    python3 scripts/check_block_time.py $out/over.log --bound 32

Each failed: ``over.log`` with ``SF12 4/8: block-done beat after 33 cycles,
over the bound of 32`` (and a note that the figure varied), ``garbled.log``
with ``unparsed line`` and the format missing, ``missing.log`` with ``SF10
header: missing from the log`` and ``no_end.log`` with ``the log has no end
line``. Last, we made a copy of the RTL whose fetch waits for each word to
return before it requests the next::

    cp -r rtl $out/rtl
    sed -i "s/    end else if (rd_valid \&\& rd_ready) begin/    end else if (!rd_valid \&\& read_valid \&\& \
    !fetch_complete) begin\n      rd_valid <= 1'b1;\n    end else if (rd_valid \&\& rd_ready) begin\n      \
    rd_valid <= 1'b0;/" $out/rtl/lane_decoder.sv
    make check-block-time CHECK_RTL_DIR=$out/rtl CHECKS=$out/serial

It failed on all 30 formats, with block-done beats from 47 cycles at SF7 4/5
to 73 at SF12 4/8, while every decoded nibble was still right.

Antenna ratios at the lanes' pins
---------------------------------

The sign-off's antenna check and the kit's deck both count a net as
protected when any diffusion joins it, even one that only a higher metal
reaches. A lane's input gate is then judged with the top's whole route to
the lane pin while the diode that the top placed beside the pin may join
that route only above the layer being judged. ``make check-antenna`` runs a
stricter copy of the kit's antenna deck on the top's ECO-stage GDS, which
sees such faults. The copy is made from the kit's deck at every run with
three edits: at each layer a diode counts only if the metal up to that
layer already joins it to the gate, no net is marked as diode-protected
as a whole, and the script folder is set to the kit's. The target checks
that exactly those lines changed, so a new release of the kit's deck stops
it instead of passing unnoticed.

``scripts/check_antenna.py`` reads the deck's report. Each marker carries
the cumulative ratios of its gate, and the check judges the one that the
marker's rule names. A metal ratio up to 220 against the kit's 200 may stand,
and a via ratio must stay within the kit's 20. It fails on any ratio over
that, on a marker that carries no ratio, on a rule missing from the report,
and when the deck's log does not show its last rule or the deck does not end
within 90 minutes.

The last run was ``make check-antenna`` on the top's GDS of pool-r16
(release 2.2) with its ECO stage (``build/flow/decoder_pool/7_eco.gds``),
and passed with no marker at all, in 16 minutes on four threads beside two
DRC runs. The GDS of
releases 1.0 to 1.4.1 gave the same result:

.. code-block:: text

   0 markers at or over the deck's limits
   check-antenna: PASS

To see it fail we gave it a copy of the lane's final GDS with a
100 x 100 um Metal4 plate outside the die, joined to the ``bin_valid`` pin by
a neck of the pin's width, and ran ``make check-antenna
ANTENNA_GDS=lane_plate.gds ANTENNA_TOP=decoder_lane
CHECKS=build/checks_bad``. It failed on the input buffer's gate::

    antenna: Ant.b_Metal4 at 464.6 4.5: ratio 46920.5 over 220
    check-antenna: FAIL

A first plate, 12 um wide and joined to the pin directly, touched the
neighbouring nets' Metal4 as well, and one of them has a driver, so the
deck took the joined net as protected and the check passed. That is the
rule working as intended.

DRC inside the lanes of the assembled top
-----------------------------------------

The top's sign-off takes each lane as a black box once the lane's own run
has passed drc and lvs on the same GDS. It draws the box from part of the
lane's shapes and counts no marker inside it, so no run of the command
reads the assembled top with the lanes' insides (design review C24).
``make check-drc-assembled`` stands in for that part. ``scripts/clip_boxes.py``
cuts the assembled GDS around each lane instance of the top's DEF, with
5 um of the top around the lane's box, and the kit's extra rule deck
(``sg13g2_maximal.drc``) runs on the four clips side by side, each on one
core. ``scripts/drc_markers.py`` then reads the four reports. A marker
inside a lane's box fails the check. A marker in the 5 um margin is listed
and not judged, since the cut can make it there and the sign-off's own run
judges that part of the top. The check also fails when a deck run fails or
ends after 90 minutes, when a report holds no rule category, and when a
deck's log lacks its last line.

To see it fail, a Metal3 square of 0.2 by 0.2 um was put into a copy of the
assembled GDS inside ``u_lane1``'s box and the check ran on that lane alone
(``LANE_INSTANCES=u_lane1``). It failed on the square and listed twelve
markers of the margin::

    u_lane1.lyrdb: M3.d at 249.900 292.900 (u_lane1)
    drc_markers: 13 markers in 1 reports, 1 judged
    drc_markers: FAIL 1 markers

An earlier form of the check ran the deck on the whole assembled GDS. On
the lane's GDS with the same square it failed alike after 20 minutes, but
on the top of release 1.2 it had not ended when it was stopped after 1 hour
and 52 minutes on one core. It also reads the banks'
and the table's layouts, which the sign-off takes as the kit's black boxes.

The last run was on the top of pool-r16 (release 2.2, ``7_eco.gds``), and
passed in 10 minutes, each clip on one core. Of its 42 markers none lies
inside a lane's box. 35 lie within 0.42 um of a clip's edge, where the cut
leaves pieces of the top's wires and straps, and one (M3.d beside
``u_lane1``) 0.59 um from it, in the margin. The other six (four of M3.c1,
one of M5.c1 and one of M5.d) lie near 0, 0, in no clip's area. They are
the corner of a via's pads in the via's own frame, as on pool-r15 (47
markers, 0 judged), pool-r13 (38), pool-r12 (34) and pool-r11 (49), and
were not traced further::

    drc_markers: 42 markers in 4 reports, 0 judged

The top's own DRC with the kit's extra rules (``make pool-drc-extra``) on
the same layout passed in 21 minutes, with no marker at all in its marker
files, inside or outside the lanes' boxes.

Spare cells
-----------

``make check-spares`` lists the spare cell groups of both final layouts
from their DEF (``scripts/spare_cells.py``): each group's cells by kind,
its tie cells, the box that the group covers and its area from the cell
LEF. It fails when a level has another number of groups, when a group has
another number of spares or not one tie cell for each, and when a cell
named ``spare_`` does not follow the naming rule. Seen to fail when asked
for five groups in the lane. The groups themselves are given in the
integration notes.

A spare counts as taken when one of its pins is on a net other than its own
tie net (a flip-flop's clock pin aside). On an ECO layout the check gets
the change list (``SPARE_CHANGES``), lists every taken spare, and fails
when a taken spare is not in the list or a spare of the list is not taken;
on a released layout without a list it fails on any taken spare. For
release 1.5 it was seen to fail on the layout of release 1.4.1 against the
change list of metal revision 1, and on that release's ECO layout the 14
groups were complete and 19 spares were taken, each named in the list.

On the layouts of lane-r8 and pool-r16 (release 2.2), released layouts
without a change list, the check passed. The lane has its 4 groups and the
top its 14, each of 25 spares (6 NAND2, 6 NOR2, 6 inverters, 4 MUX2 and
3 flip-flops) with 25 tie cells, and no spare is taken. The groups' cells
take 2,322.4 um2 in the lane and 8,128.5 um2 in the top.

Registers that an ECO changes
-----------------------------

``make eco-cones ECO=NAME`` compares the level's released synthesis with
that of the patched RTL, registers paired by name, by the equivalence
tool's sweep of the compare points (``tools/hooks/changed_registers.sh``),
and lists the registers whose next state differs. It fails when a point is
not decided or when the sweep finds no difference, as on two copies of one
netlist, where it was seen to fail. For metal revision 1 in release 1.5 it
listed 129 registers.

Flat timing and IR-drop sum
---------------------------

``make pool-flat`` times the whole design flat: the top's and the lane's
final netlists from their sign-off runs, the top linked, and each lane's
parasitics read under its instance path, in both modes at the slow and the
fast corner, one corner a session. It fails when a slack is negative or a
slack line is missing (seen on a copy of the log with the setup slack set
to -0.120 ns, and on one with the hold line removed). Each run also prints
the worst slack of the paths that ``clk`` and ``reg_clk`` capture, writes
the budget table of the integration notes ("Partition budgets") and the
five worst paths of each path group (kept in ``runs/``). Given a file of
register names in ``FLAT_CHANGED_REGISTERS`` (one a line, such as the list
that ``make eco-cones`` writes), it also gives the worst setup and hold
slack at each register's data pins, and fails when one of them has no data
pin or no path (seen on a list with a register name that does not exist).
Release 1.5 used it for the 129 registers of metal revision 1, on the
released and the ECO layout alike. On the layouts of lane-r8 and pool-r16
(release 2.2), with ``clk`` at 6.25 ns:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  reg_clk setup    reg_clk hold
=====  ======  ==========  =========  ===============  ==============
func   slow    +0.180      +0.219     +18.972          +0.475
func   fast    +1.895      +0.096     +19.474          +0.165
shift  slow    +4.065      +0.219     +18.972          +0.475
shift  fast    +5.228      +0.096     +19.474          +0.165
=====  ======  ==========  =========  ===============  ==============

The worst setup path runs inside the block manager, from a dispatch
slot's context register into the dispatch registers
(``u_block_dispatch.slot_context[0]``). The worst hold is a bank
arbiter's address into its SRAM at the fast corner (+0.096 ns), just ahead
of the paths inside the lanes from the deinterleaver into the block buffer
of each lane's decoder (+0.102 ns). In functional mode release 2.1 gave
+0.153 ns setup and +0.097 ns hold, release 2.0 +0.192 ns and +0.096 ns,
and release 1.4.1 (lane-r5 and pool-r13, with ``clk`` at 7.142 ns)
+0.232 ns and +0.106 ns. Release 1.3 gave
+0.135 ns setup and +0.019 ns hold, on the top's own output port
``scan_out[16]``, release 1.2 +0.199 ns and +0.095 ns, release 1.1
+0.315 ns and +0.101 ns, and release 1.0 +0.313 ns and +0.049 ns.

``make check-ir-sum`` adds the static IR drop of the two whole sign-off
runs and holds the sum to 3% per rail. It fails when a run has no drop
figure, when its own ir check did not pass, and when the run ended neither
SIGNOFF PASS nor SIGNOFF OPEN, the verdict of a run whose only failures are
on the pending list (seen on a copy of the top's report with its drop set
to 2.95%, on one set to OPEN with its ir check failed, and on the top's
report of a run that failed its sdc check). Last result, on lane-r8 and
pool-r16 (release 2.2): lane 0.138% + top 0.095% = 0.233% (release 2.1:
0.221%, release 1.4.1: 0.199%). Both drops are taken with the supplies fed over every pin shape of
the grid's top layer, so they leave out the drop in the chip's grid above.

Partition budgets
-----------------

``make check-budgets`` judges the four budget tables that ``make
pool-flat`` writes. For every lane instance ``u_lane0`` to ``u_lane3``,
port group, mode, corner and check (setup, hold), both the top's and the
lane's margin against the lane's budgets must be zero or more (the
integration notes, "Partition budgets", give the split and how each side's
margin is measured). The check also fails on everything that the table
fails on: a run missing or in two files, a row missing, duplicated or
unreadable, a group without a path. It prints each negative margin with
its pin. It is part of ``make checks``.

It was seen to fail on the layouts of release 1.0 (lane-r3, pool-r7), where
the top's side overran its share in every group but ``rst_n``:

.. code-block:: text

   budget_table: overrun func slow u_lane0 wr setup: top side -2.012 ns at wr_valid
   budget_table: overrun func slow u_lane2 done setup: top side -2.565 ns at done_valid
   budget_table: FAIL, 38 negative margin(s) over 4 runs, 4 lanes and 8 port groups

On the layouts of lane-r8 and pool-r16 (release 2.2) it passes: the top's
side keeps at least +0.238 ns for setup and +0.103 ns for hold, the lane's
side +0.447 ns and +0.084 ns (release 2.1: +0.515, +0.043, +0.492 and
+0.065 ns; release 2.0: +0.238, +0.085, +0.598 and
+0.094 ns; release 1.4.1: +0.586, +0.045, +1.373 and +0.088 ns; release
1.4: +0.487, +0.093, +1.376 and +0.090 ns; release 1.3: +0.286, +0.166,
+1.382 and +0.101 ns; release 1.2: +0.634, +0.092, +1.443 and +0.090 ns).
The top side's hold margin is least at ``u_lane3/blk_state[52]`` in
functional mode at the fast corner, and at the lanes' scan inputs it is
+0.127 ns (``u_lane1/scan_in[2]``, shift mode), which the lanes' capture
with the top's registers keeps small (design review C30). The lane side's
setup margin is least at ``u_lane1/pkt_ready`` in functional mode at the
slow corner.

.. code-block:: text

   budget_table: 480 rows from 4 runs, wrote build/checks/budgets/flat_budgets.rst
   budget_table: PASS, both sides keep their share in 4 runs, 4 lanes and 8 port groups, setup and hold

Abstracts against an earlier release
------------------------------------

A spin that keeps an earlier release's floorplan must keep its abstracts'
outlines and pins, so that the chip's floorplan and routing to the blocks
do not change. ``make check-abstracts ABSTRACT_REFERENCE=FOLDER`` compares
each level's hand-off LEF with the one in another release's hand-off
folder: the outline, the pin names, each pin's direction and use, and the
layer and rectangles of every pin shape. Antenna figures are left out,
since they follow the wiring behind a pin. It fails on any difference, on a
file with no outline or no pin, and when no reference folder is given.

It was seen to fail on a copy of the lane's abstract with ``rd_valid``
moved by 0.42 um, and on the lane's abstract against the top's. Release
2.0's abstracts equal release 1.4.1's: 399 pins of the lane on 588.96 by
593.46 um and 362 of the top on 2,268 by 1,890 um, each with the same
shapes. The last run compared release 2.2's abstracts with release 2.1's
hand-off views and passed at both levels, with the same outlines and none
of the 399 and 362 pins missing, added or given other shapes.

Checks in CI
------------

CI runs the testbenches of both levels directly on the RTL, through the
sign-off command's specification lock, design, bench, coverage and mutant
checks. The top-level testbench carries metal revision 1. CI also compares
the committed cases, the two trial ECO folders aside, with the generator's
output (``diff -r``, seen failing on a copy with one digit of
``sustained/expected.hex`` changed), and holds the placed lane to the
floorplan targets with ``scripts/check_floorplan.py``, which was seen
failing on a DEF with ``bin_valid`` moved to the west edge and on the top's
pool-r5 DEF, whose aspect was 1.198. On release 2.2 it found no fault in
the lane's placement, at a utilization of 0.614 placed against 0.585
expected, with 246 pins on the east edge and 151 on the south edge, four
chains of 496 cells and 12 spare flip-flops off the chains.
