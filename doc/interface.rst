Decoder pool interface
======================

This is what the decoder pool shows at its ports and registers. A testbench
or an integrator can check the pool against it without reading the RTL.
The function behind the ports (demapping, decoding, packet outcomes) is in
the specification.

Every stream below is valid/ready: a beat moves on a rising edge of ``clk``
at which both ``valid`` and ``ready`` are high. The pool's own outputs keep
a beat and its ``valid`` unchanged until it moves. The pool accepts input
beats whatever the source does between transfers.

Clocks and resets
-----------------

==============  ===  =====  ==================================================
port            dir  width  meaning
==============  ===  =====  ==================================================
``clk``         in   1      main clock, 140 MHz (7.142 ns); 25 MHz in scan shift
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
- a packet's next symbol does not start, on any stream, before its previous
  symbol's last beat has been accepted.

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
- at a symbol's last beat, until the context engine has reserved the
  symbol's column. This is the only wait in normal operation. It lasts a few
  cycles, unless both halves of the context are full (the decoders are
  behind) or the ready-block queue is full (the output is stalled);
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
CRC flag set, CRC equal                     data, ``out_crc_ok`` = 1
CRC flag set, CRC different                 data, ``out_crc_ok`` = 0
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

An access takes up to about 12 ``reg_clk`` cycles in each direction of the
handshake, since each edge crosses a two-flop synchronizer.

Register map
~~~~~~~~~~~~

==========  =====================  ======  ==========  ==========================================
address     name                   access  reset       content
==========  =====================  ======  ==========  ==========================================
0x00        IDENTITY               RO      0x434F5744  fixed identification
0x02        PACKETS_GOOD           RO/WC   0           last words sent with ``out_crc_ok`` = 1
0x03        PACKETS_FAILED         RO/WC   0           last words sent with ``out_crc_ok`` = 0
0x04        ILLEGAL_TAGS           RO/WC   0           symbols dropped for an illegal tag
0x05        DISCARDED_SYMBOLS      RO/WC   0           symbols discarded by the context engine
0x08        TABLE_ADDRESS          RW      0           bits 7 to 0: context table word address
0x09        TABLE_DATA             RO      \-          context table word at TABLE_ADDRESS
==========  =====================  ======  ==========  ==========================================

DISCARDED_SYMBOLS counts symbols that were accepted and then discarded by
the rules under "Bin streams". The earlier columns of a partial block that
is dropped were written and are not counted.

RO/WC counters count up and wrap at 2^32. A write of any value clears one.
A count event in the cycle of its clear is lost. Other addresses read zero,
and writes to them and to RO registers are ignored. Unused bits read zero.

TABLE_DATA is the word of the context table at TABLE_ADDRESS, which is
state bits 31 to 0 of context ``address >> 1`` for an even address, and bits
63 to 32 for an odd one (see "Decoder state" in the specification). A read
that meets the table's state write at the same word returns the new word.
The value is a snapshot: a context being decoded can change right after.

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
``reg_rst_n`` asserted       ``reg_ack`` falls and stays low until release.
                             Decoding goes on. An access that the ``clk`` domain
                             had already seen has been performed once; its
                             acknowledge is lost unless ``reg_req`` is still high
                             after release.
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
