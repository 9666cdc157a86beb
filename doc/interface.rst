Decoder pool interface
======================

This is what the decoder pool shows at its ports and registers. A testbench
or an integrator can check the pool against it without reading the RTL.
The function behind the ports (demapping, decoding, packet outcomes) is in
the specification. The lane partition, handed off on its own, is described
the same way in the last section.

Every stream below is valid/ready: a beat moves on a rising edge of ``clk``
at which both ``valid`` and ``ready`` are high. The pool's own outputs keep
a beat and its ``valid`` unchanged until it moves. The pool accepts input
beats whatever the source does between transfers.

Clocks and resets
-----------------

==============  ===  =====  ==================================================
port            dir  width  meaning
==============  ===  =====  ==================================================
``clk``         in   1      main clock, 160 MHz (6.25 ns; 140 MHz grade 7.142 ns);
                            25 MHz in scan shift
``rst_n``       in   1      reset of the ``clk`` domain, active low, asserted
                            asynchronously, released through a synchronizer
``reg_clk``     in   1      register port clock, 25 MHz, asynchronous to ``clk``
``reg_rst_n``   in   1      reset of the ``reg_clk`` domain, as ``rst_n``
``scan_en``     in   1      scan shift enable
``test_mode``   in   1      test mode: clock gates open, reset synchronizers
                            bypassed
``scan_in``     in   20     scan chain inputs
``scan_out``    out  20     scan chain outputs
==============  ===  =====  ==================================================

``scan_in[4l+c]`` and ``scan_out[4l+c]`` are chain c of lane l (l, c = 0 to
3). Bits 16 to 18 are the top's ``clk`` chains and bit 19 its ``reg_clk``
chain. ``scan_en`` and ``test_mode`` are low in functional operation.

Bin streams
-----------

There is one bin stream for each lane, l = 0 to 3, all on ``clk``. With
P = 2 bins a beat:

=======================  ===  =====  ===========================================
port                     dir  width  meaning
=======================  ===  =====  ===========================================
``bin<l>_valid``         in   1      beat valid
``bin<l>_ready``         out  1      beat accepted
``bin<l>_magnitude``     in   32     P magnitudes of 16 bits, unsigned, the
                                     lower bin index in bits 15 to 0
``bin<l>_first``         in   1      first beat of a symbol; the tag is valid
``bin<l>_context``       in   7      packet context
``bin<l>_sf``            in   4      spreading factor, 7 to 12
``bin<l>_rate``          in   2      coding rate 4/(5 + rate)
``bin<l>_header``        in   1      the symbol belongs to its packet's header
                                     block
=======================  ===  =====  ===========================================

A symbol of spreading factor SF is 2^SF / P beats, bins in increasing order,
the first beat flagged by ``first``. The tag (context, SF, rate, header) is
read on the first beat only.

Rules for the source:

- the symbols of one packet use one context and arrive in order, with one
  SF and one rate;
- symbols of different packets may interleave freely on a stream, and a
  packet may move to another stream between symbols;
- a context's next symbol, of the same packet or of a new one, does not
  start on any stream before the context's previous symbol's last beat has
  been accepted. Its first beat may move at the edge that accepts that beat.

What the pool does with other input:

=============================================  ================================
input                                          outcome
=============================================  ================================
a beat without ``first`` where a symbol        dropped (ready high)
should start
``first`` on a beat inside a symbol            ignored: the beat is part of the
                                               current symbol
a tag with SF outside 7 to 12                  the symbol's beats are dropped up
                                               to the next ``first`` beat, and
                                               ILLEGAL_TAGS counts it
a payload symbol of a context that has had     discarded, and DISCARDED_SYMBOLS
no header block since reset, or whose header   counts it
block was cut short
a header symbol while a payload block of the   the partial block is discarded
same context is partly filled                  and a new header block starts
                                               with this symbol
a payload symbol while a header block is       the partial block and this
partly filled                                  symbol are discarded, and the
                                               context waits for a header
a new packet's header symbols while a header   taken as the block's next
block of the same context is partly filled     columns, since header symbols
(a packet cut inside its header)               carry no packet number; the
                                               block mixes two packets and
                                               most often fails its header
                                               checksum
=============================================  ================================

Ready falls:

- while ``rst_n`` is asserted, and after its release until the context table
  has been cleared (at least 256 cycles);
- at a symbol's last beat, until the context engine has granted the
  symbol's column. The grant is made while the symbol streams, so in normal
  operation ready does not fall here. It waits only while both halves of the
  context are full (the decoders are behind) or the ready-block queue is
  full (the output is stalled);
- when the station's buffers are full for the same reasons.

No symbol whose beats were accepted with a legal tag is lost except as
listed above.

Output stream
-------------

=================  ===  =====  =================================================
port               dir  width  meaning
=================  ===  =====  =================================================
``out_valid``      out  1      word valid
``out_ready``      in   1      word accepted
``out_data``       out  32     payload word, byte j in bits 8j+7 to 8j
``out_context``    out  7      the word's packet context
``out_last``       out  1      last word of the packet
``out_crc_ok``     out  1      with ``out_last``: the packet passed its checks
=================  ===  =====  =================================================

A packet of L bytes gives ceil(L / 4) words, the last zero-padded. Its words
leave in order. Words of packets in different contexts can interleave, but
only at block boundaries: the merge forwards one lane's block whole before it
takes another lane's. The order in which different contexts' words leave is
otherwise free, and a checker must compare each context's words in order,
not the stream as a whole.

``out_crc_ok`` is defined with ``out_last`` only:

==========================================  ==================================
packet                                      last word
==========================================  ==================================
CRC flag clear, payload complete            data, ``out_crc_ok`` = 1
CRC flag set, received CRC equal to the     data, ``out_crc_ok`` = 1
PHY's (specification, "CRC")
CRC flag set, received CRC different        data, ``out_crc_ok`` = 0
header checksum wrong, or length 0          one word of zero, ``out_crc_ok`` = 0
a new header block arrives before the       one word of zero, ``out_crc_ok`` = 0,
packet is complete                          ahead of the new packet's words
==========================================  ==================================

``out_valid`` is low while ``rst_n`` is asserted and until the table sweep
after it ends.

Register port
-------------

=====================  ===  =====  ==============================================
port                   dir  width  meaning
=====================  ===  =====  ==============================================
``reg_req``            in   1      request, held until ``reg_ack``
``reg_write``          in   1      write when high, read when low
``reg_address``        in   8      register address
``reg_write_data``     in   32     write data
``reg_ack``            out  1      acknowledge
``reg_read_data``      out  32     read data, valid while ``reg_ack`` is high
=====================  ===  =====  ==============================================

All are on ``reg_clk``. The handshake has four phases:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_address`` and
   ``reg_write_data`` stable.
#. The pool performs the access in the ``clk`` domain and raises
   ``reg_ack``, with ``reg_read_data`` valid for a read.
#. The requester lowers ``reg_req``. The inputs may then change.
#. The pool lowers ``reg_ack``. The next request may start.

An access takes at most 12 ``reg_clk`` cycles in each direction of the
handshake, outside ``rst_n``, its sweep and ``reg_rst_n``, since each edge
crosses a two-flop synchronizer.

Register map
~~~~~~~~~~~~

This is the map of releases 1.5 and 2.0 (metal revision 1). The parts of
release 1.4.1 and earlier differ at two points, given after the table.

==========  =====================  ======  ==========  ==========================================
address     name                   access  reset       content
==========  =====================  ======  ==========  ==========================================
0x00        IDENTITY               RO      0x434F5744  fixed identification
0x01        REVISION               RO      0x00000001  revision of the register map
0x02        PACKETS_GOOD           RO/RC   0           last words sent with ``out_crc_ok`` = 1
0x03        PACKETS_FAILED         RO/RC   0           last words sent with ``out_crc_ok`` = 0
0x04        ILLEGAL_TAGS           RO/RC   0           symbols dropped for an illegal tag
0x05        DISCARDED_SYMBOLS      RO/RC   0           symbols discarded by the context engine
0x08        TABLE_ADDRESS          RW      0           bits 7 to 0: context table word address
0x09        TABLE_DATA             RO      \-          context table word at TABLE_ADDRESS
==========  =====================  ======  ==========  ==========================================

DISCARDED_SYMBOLS counts symbols that were accepted and then discarded by
the rules under "Bin streams". The earlier columns of a partial block that
is dropped were written and are not counted. A discarded symbol is counted
when the context engine takes its tag, a few cycles after its first beat
moves, so a first beat alone is counted.

The four RO/RC counters count up and wrap at 2^32. A read returns the count
and restarts it from the events of the read's own cycle, so a series of
reads counts every event exactly once: an event is either in the value that
a read returns or in the count that the read leaves behind. A write of any
value clears a counter in the same way, with the events of its cycle
counted. One cycle brings at most one event to PACKETS_GOOD, PACKETS_FAILED
and DISCARDED_SYMBOLS, and 0 to 4 to ILLEGAL_TAGS (one for each lane). An
access takes effect at the ``clk`` edge at which the register file performs
it, one edge for each access, before the acknowledge rises. Reads and writes
are performed the same number of ``clk`` edges after their request is seen
through the synchronizer. Other addresses read zero, and writes to them, to
IDENTITY, REVISION and TABLE_DATA are ignored. Unused bits read zero.

For example, with PACKETS_FAILED at 5 and a failed packet's last word sent
in the cycle of a read, the read returns 5 and the counter holds 1 after it.
The next read with no event in between returns 1.

REVISION gives the revision of the register map, which is 1 for counters
that clear on read. It reads 1 in both grades, the 140 MHz part (``clk`` at
7.142 ns) and the 160 MHz part (6.25 ns), because their registers are the
same. Software and the chip team tell the grades apart by the part's marking
and by the hand-off views of its release (the Liberty and SDC files), not by
a register.

Release 1.4.1 and earlier (metal revision 0) read 0 at 0x01, and their
counters are RO/WC: a read leaves the count as it is, a write of any value
clears it to 0, and an event in the cycle of that write is lost. Software
that serves both reads REVISION once after reset and picks the rule.

TABLE_DATA is the word of the context table at TABLE_ADDRESS, which is
state bits 31 to 0 of context ``address >> 1`` for an even address, and bits
63 to 32 for an odd one (see "Decoder state" in the specification). A read
that meets the table's state write at the same word returns the new word.
The value is a snapshot: a context being decoded can change right after.
Reads of TABLE_DATA, TABLE_ADDRESS, IDENTITY and REVISION clear nothing.

Accesses to one address meet only in the order that the requester gives
them, because the port carries one access at a time: a read and a write
of the same counter are performed in the order of their requests, each
after the previous acknowledge has fallen. Scan shift moves the counters
along their chains like any flip-flop, and no access is performed during
it; functional operation restarts from ``rst_n``, which clears them.

Registers are in the ``clk`` domain and are reset by ``rst_n``.

Resets
------

===========================  ===================================================
event                        outcome
===========================  ===================================================
``rst_n`` asserted           every packet in flight is dropped, ``out_valid`` and
                             every ``bin<l>_ready`` fall, the counters and
                             TABLE_ADDRESS clear. After release the table is
                             cleared, then the streams open.
                             Every context then waits for a header block.
a register request during    not acknowledged until the sweep ends, then
``rst_n`` or the sweep       performed. A request already acknowledged stays so.
``rst_n`` asserted while an  the order is free. Either the acknowledge still
access's acknowledge is on   reaches ``reg_ack``, during the reset or the sweep,
its way to ``reg_clk``       and a read returns the value it read before the
                             reset, or the access is performed again after the
                             sweep. A write made before the reset is cleared
                             by it, so TABLE_ADDRESS then reads 0 in the first
                             case and the written value in the second. A
                             counter read returns the count k that it read in
                             the first case. In the second it returns the
                             events counted since the sweep ended (0 with no
                             traffic), since the reset clears the counters.
                             Either way k is reported at most once.
a counter read after the     returns the events counted since the sweep ended,
sweep                        and restarts the count as any read does.
``reg_rst_n`` asserted       ``reg_ack`` falls and stays low until release.
                             Decoding goes on. A request raised while
                             ``reg_rst_n`` is asserted is not taken before the
                             release. An access that the ``clk`` domain
                             has seen is performed once, even if ``reg_req``
                             falls during the reset; one that it has not seen
                             when ``reg_req`` falls is not performed, and which
                             of the two happens is free near that point. The
                             acknowledge of a performed access is lost unless
                             ``reg_req`` is still high after release, and then
                             it is acknowledged with the value it read, without
                             a second perform. A
                             lost acknowledge of a counter read loses the
                             count k that it read, since the read has already
                             restarted the counter: the next read of that
                             counter returns the events after it. If the read
                             was not performed, the next read returns k and
                             the later events. Software that must not lose
                             counts keeps ``reg_req`` high through a
                             ``reg_rst_n`` reset, or else takes the counter as
                             unknown up to its next read. If ``rst_n`` also
                             meets a request held through a ``reg_rst_n``
                             reset, the request is performed again after the
                             sweep, as any request during ``rst_n``, and
                             acknowledged with that value.
===========================  ===================================================

After ``rst_n`` is released, beats of a symbol whose first beat was sent
before the reset are dropped, because the station waits for a ``first``
beat, and the later symbols of packets cut by the reset are discarded until
their context's next header block.

Scan
----

In scan shift (``test_mode`` and ``scan_en`` high) both clocks run at
25 MHz and each chain shifts one bit a cycle from ``scan_in`` to
``scan_out``. ``rst_n`` and ``reg_rst_n`` are held high, and in test mode
the reset synchronizers pass the pins straight through, so shift data in
their flip-flops never resets the design.

Functional operation starts from a reset with ``test_mode`` low, and
``test_mode`` stays low while the pool takes traffic. In test mode ``rst_n``
acts on the top's flip-flops at once, while the lanes take their reset from
a station flop at the next ``clk`` edge. A pulse that falls between two
edges therefore frees the top's port stages one edge before the lanes are
cleared, and the stages can take a beat that a lane presented before the
pulse.

Lane partition
--------------

The lane ``decoder_lane`` is hardened once, placed four times and handed off
on its own. This section gives what it shows at its own ports, so that a
testbench can play the top's side of every port and check the lane without
reading the RTL. What the lane computes is in the specification, section
Lane. In the pool the station of ``bin<l>`` drives lane l's bin stream and
the hub holds the other end of every other port.

Figures count rising edges of ``clk``. An output that rises at edge E is
high in the cycle after E, so a beat presented at E can move at E + 1 at
the earliest.

Handshake
~~~~~~~~~

Every lane stream is valid/ready: a beat moves at a rising edge of ``clk``
at which both ``valid`` and ``ready`` are high. The read data has no ready
and is described with the reads. These rules hold for every stream:

- An output beat keeps its ``valid`` and every field unchanged until it
  moves. Only a reset takes it back.
- No output depends on an input in the same cycle, and a ready output does
  not wait for the input's ``valid``.
- The lane reads an input beat's fields only at its transfer, so the source
  may change or withdraw a beat that has not moved.
- The fields of a stream are undefined while its ``valid`` is low. The lane
  lets its own output fields change then (``pkt_context``, ``done_context``
  and ``rd_row`` follow ``blk_context`` and ``blk_half`` while the lane
  holds no block, for example), so a checker must look at them only while
  ``valid`` is high.

The top may hold any ready low for as long as it likes. The lane waits
without limit, and only the bin stream backs up behind ``wr_ready`` as
given below.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==================================================
port            dir  width  meaning
==============  ===  =====  ==================================================
``clk``         in   1      main clock, 160 MHz (140 MHz grade), 25 MHz in
                            scan shift
``rst_n``       in   1      reset, active low, sampled at each rising edge of
                            ``clk``
``scan_en``     in   1      scan shift enable
``test_mode``   in   1      test mode, opens the block buffer's clock gates
``scan_in``     in   4      scan chain inputs, chain c on bit c
``scan_out``    out  4      scan chain outputs, chain c on bit c
==============  ===  =====  ==================================================

``scan_en`` and ``test_mode`` are low in functional operation. The chains
are stitched in the layout. In the RTL ``scan_out`` is tied to zero and
``scan_in`` and ``scan_en`` are not connected, so a testbench of the RTL
sees zero on ``scan_out``.

Bin stream
~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  meaning
==================  ===  =====  ==============================================
``bin_valid``       in   1      beat valid
``bin_ready``       out  1      beat accepted
``bin_magnitude``   in   32     P = 2 magnitudes of 16 bits, unsigned, the
                                lower bin index in bits 15 to 0
``bin_first``       in   1      first beat of a symbol
``bin_sf``          in   4      spreading factor, 7 to 12, read on the first
                                beat
``bin_header``      in   1      header symbol, read on the first beat
==================  ===  =====  ==============================================

A symbol of spreading factor SF is 2^SF / 2 beats, and beat j carries bins
2j and 2j + 1. A beat with ``bin_first`` starts a symbol and gives its tag
(``bin_sf`` and ``bin_header``). The lane counts the symbol's beats itself
and ignores ``bin_first``, ``bin_sf`` and ``bin_header`` on its other beats.
Where a symbol should start (after reset, or after a symbol's last beat) a
beat without ``bin_first`` is accepted and dropped. Symbols may follow one
another with no idle cycle, and any gap between beats is allowed.

The top sends only whole symbols with a legal tag, because its station
drops the rest. The lane's behaviour for ``bin_sf`` outside 7 to 12 is not
defined.

Symbol words
~~~~~~~~~~~~

==============  ===  =====  ==================================================
port            dir  width  meaning
==============  ===  =====  ==================================================
``wr_valid``    out  1      symbol word valid
``wr_ready``    in   1      symbol word accepted
``wr_data``     out  64     the symbol's word of LLRs
==============  ===  =====  ==================================================

The lane sends one word for every symbol whose beats it accepted, in symbol
order. Kept LLR i is in bits 5i + 4 to 5i as a 5-bit two's complement
value. A payload symbol keeps SF LLRs, LLR i being that of bit i of g. A
header symbol keeps SF - 2, LLR i being that of bit i + 2 of g. The bits
above the kept LLRs are zero, bits 63 to 60 included. The LLRs and g
are defined in the specification, sections Soft demapping and Symbol offset
and Gray mapping.

Let L be the edge at which a symbol's last beat moves, and W the edge at
which the previous symbol's word moves on ``wr_``. The demapper must find
the word register empty in the cycle after L + 2, or it stops.

- If W is at or before L + 2, or there is no previous word, ``wr_valid``
  rises at L + 4 and ``bin_ready`` stays high.
- Otherwise the demapper stops from the cycle after L + 2 until W. Beats
  that move at edges L + 2 to W wait in its two-entry input buffer.
  ``bin_ready`` falls at the edge that accepts the second of them (L + 3 at
  the earliest) and rises at W + 1. ``wr_valid`` rises at W + 2.

The word therefore rises at the later of L + 4 and W + 2, and ``bin_ready``
is low for at most W - L - 2 cycles. Outside such a stall ``bin_ready`` is
low only in reset and in the cycle after it.

Block descriptors
~~~~~~~~~~~~~~~~~

================  ===  =====  ================================================
port              dir  width  meaning
================  ===  =====  ================================================
``blk_valid``     in   1      descriptor valid
``blk_ready``     out  1      descriptor accepted
``blk_context``   in   7      the block's context
``blk_half``      in   1      the half of the context's rows that holds the
                              block
``blk_sf``        in   4      spreading factor, 7 to 12
``blk_rate``      in   2      coding rate 4/(5 + rate) of a payload block,
                              ignored for a header block
``blk_header``    in   1      header block
``blk_state``     in   64     the context's decoder state
================  ===  =====  ================================================

A header block has SF - 2 rows and 8 columns at rate 4/8, whatever
``blk_rate`` says. A payload block has SF rows and 5 + ``blk_rate`` columns.
The state is laid out as in the specification, section Decoder state.

``blk_ready`` is high whenever the lane holds no block. It falls at the
descriptor's transfer and rises at the edge at which the later of the
block's block-done beat and block-end beat moves, so the next descriptor can
move at the edge after that.

Reads
~~~~~

===================  ===  =====  =============================================
port                 dir  width  meaning
===================  ===  =====  =============================================
``rd_valid``         out  1      read request valid
``rd_ready``         in   1      read request accepted
``rd_bank``          out  3      bank, ``context[2:0]``
``rd_row``           out  8      row, ``{context[6:3], half, column}``
``rd_data_valid``    in   1      returned word valid, one cycle a word, no
                                 ready
``rd_data``          in   64     returned word, read with ``rd_data_valid``
===================  ===  =====  =============================================

When a descriptor moves at edge E, ``rd_valid`` rises at E. The lane then
requests columns 0 to cols - 1 of the block in order, one at each transfer,
without waiting for the words, and ``rd_valid`` falls at the transfer of the
last column. A block therefore makes exactly cols requests, at most 8 of
them outstanding.

The top returns the words to the lane in the order of the requests, each
with ``rd_data_valid`` high for one cycle and ``rd_data`` valid in that
cycle. Words may come in consecutive cycles. The word of a request that
moved at edge T may be presented from the cycle after T, so the lane takes
it at T + 1 at the earliest, and any later edge is allowed, because the lane
waits for every word. The lane puts the nth word returned after a
descriptor into column n and does not check the words. A missing word stops
the lane, and an extra or reordered one can corrupt a block, so
``rd_data_valid`` must be high only for words of requests that moved after
the last reset.

In the pool the ingress register takes the request at the transfer, which
is edge 1 of the table in the specification, section Read pipeline, when
the request does not wait. Without contention ``rd_data_valid`` is then
high in the cycle after T + 4 and the lane takes the word at T + 5, six
edges after its request register. The pool's latency check bounds that
figure at 7, and contention for a bank adds more. The lane depends on none
of these figures.

Done beats
~~~~~~~~~~

=================  ===  =====  ===============================================
port               dir  width  meaning
=================  ===  =====  ===============================================
``done_valid``     out  1      done beat valid
``done_ready``     in   1      done beat accepted
``done_block``     out  1      low for the fetch-done beat, high for the
                               block-done beat
``done_context``   out  7      the block's context
``done_half``      out  1      the block's half
``done_state``     out  64     with ``done_block`` high, the context's new
                               decoder state
=================  ===  =====  ===============================================

Each block gives exactly two done beats, in this order:

#. The fetch-done beat rises at the edge after the one at which the lane
   takes the block's last word on ``rd_``. It frees the half at the top.
   Its ``done_state`` repeats the descriptor's ``blk_state`` and has no
   other meaning.
#. The block-done beat carries the state after the block, which the top
   writes to its context table. It rises when decoding ends, and never
   before the edge after the fetch-done beat moved.

While ``done_ready`` holds the fetch-done beat back, decoding and the
``pkt_`` beats go on, and only the block-done beat waits.

Payload beats
~~~~~~~~~~~~~

===================  ===  =====  =============================================
port                 dir  width  meaning
===================  ===  =====  =============================================
``pkt_valid``        out  1      payload beat valid
``pkt_ready``        in   1      payload beat accepted
``pkt_data``         out  32     payload word, byte j in bits 8j + 7 to 8j
``pkt_context``      out  7      the block's context
``pkt_word``         out  1      the beat carries a payload word
``pkt_last``         out  1      last word of the packet
``pkt_crc_ok``       out  1      with ``pkt_last``, the packet passed its
                                 checks
``pkt_block_end``    out  1      last beat of the block
===================  ===  =====  =============================================

A block's beats carry its words in order and end with exactly one block-end
beat:

============  =================  =============================================
``pkt_word``  ``pkt_block_end``  beat
============  =================  =============================================
1             0                  a payload word that is not the block's last
                                 beat
1             1                  the block's last word, which ends the block
0             1                  the end of a block that gave no word, with
                                 ``pkt_data``, ``pkt_last`` and
                                 ``pkt_crc_ok`` zero
0             0                  never sent
============  =================  =============================================

``pkt_last`` comes only on a beat with a word, and ``pkt_crc_ok`` is low on
every beat without ``pkt_last``. Which words a packet gives, and the zero
last words of failed or cut packets, are as in the specification, section
Packet outcomes, and as on the pool's output. A packet's words come from
several blocks in general, and its last word can wait in the decoder state
for the CRC nibbles of a later block.

Order between the interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin and symbol-word streams run apart from the other four, so the lane
demaps symbols while it fetches or decodes a block. For one block:

- The descriptor moves first, and the first request can move at the edge
  after it.
- The fetch-done beat and every ``pkt_`` beat of the block come after the
  lane has taken the block's last read word.
- The block-done beat comes after the fetch-done beat has moved.
- The block-done beat and the block-end beat are independent, and either
  may move first.
- The next descriptor moves only after both the block-done beat and the
  block-end beat have moved.

Reset
~~~~~

``rst_n`` is a synchronous reset inside the lane. In the pool it comes from
a register of the top's reset station, which releases it at an edge. A
single edge with ``rst_n`` low resets the lane.

=============================  ===============================================
event                          outcome
=============================  ===============================================
an edge with ``rst_n`` low     no beat moves on any port, whatever ``valid``
                               and ``ready`` are. An output beat still
                               presented is dropped and an input beat is
                               ignored. After the edge every output ``valid``
                               and both ``bin_ready`` and ``blk_ready`` are
                               low.
the first edge with ``rst_n``  ``bin_ready`` and ``blk_ready`` rise, so they
high (R)                       are low in the cycle before R and a beat
                               presented then moves at R + 1 at the earliest.
                               The output ``valid`` signals stay low until
                               the lane has something to send.
=============================  ===============================================

A reset drops the block in the lane with its outstanding reads and unsent
beats, the symbol being received and a word that waits on ``wr_``. After it
the lane waits for a ``bin_first`` beat and for a descriptor. The top must
forget the reads too, and return no word for a request made before the
reset. Output fields are undefined until their ``valid`` first rises.
