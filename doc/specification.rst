Cowslip-DEC decoder pool specification
======================================

The decoder pool turns the bin magnitudes of four dechirp FFT engines into
decoded payload words. Each of the four lanes demaps chirp symbols into soft
bits (LLRs) and writes one 64-bit word per symbol into eight shared banks.
When every symbol of a block has been written, the block is queued, and the
first free lane fetches it, decodes it and sends its payload words to a
single output stream. Up to 128 packets (contexts) are in flight at once,
and a packet may change lanes between symbols.

The pool is built on IHP SG13G2 as two levels: the lane partition
``decoder_lane``, hardened once and placed four times, and the top
``decoder_pool``, which holds the bin stations, the crossbar, the eight
banks, the context engine with its table, the ready-block queue, the output
merge and the register port. From release 2.0 both run on ``clk`` at
160 MHz (6.25 ns). Releases 1.0 to 1.5 are the 140 MHz grade (7.142 ns). A
part signed off at 6.25 ns also meets the limits of that grade, so one
database serves both. The register port runs on ``reg_clk`` at 25 MHz, asynchronous to
``clk``.

The ports and registers, with every ordering rule seen from outside, are
given in the interface description, "Decoder pool interface". This document gives
the function, the formats and the structure.

Sizing
------

``BINS_PER_CYCLE`` (P) is the number of bin magnitudes per beat. It is a
parameter of the top, taken from the package ``decoder_pkg``, which the lane
reads too, so that the hardened lane is instantiated with no override. P is
2. The choice is recorded with the first synthesis in the run records.

At P = 2 a lane demaps an SF12 symbol in 2,048 cycles and an SF7 symbol in
64.

PHY facts used
--------------

The modulation and coding follow the LoRa PHY as described by Tapparel,
Afisiadis, Mayoraz, Balatsoukas-Stimming and Burg in *An Open-Source LoRa
Physical Layer Prototype on GNU Radio* (2020), section II, "LoRa PHY".
The pool implements the receiver's half from the FFT magnitudes onward. The
figures below are those the RTL and the reference model use, so that the
model can be checked against this text alone.

Symbols and bins
~~~~~~~~~~~~~~~~

A symbol of spreading factor SF (7 to 12) has N = 2^SF bins. Bin k carries
the magnitude of the dechirped FFT output at index k. The transmitted value
is the index of the bin with the peak.

Symbol offset and Gray mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter adds one to the value after inverse Gray mapping, so the
receiver maps bin k to the demapped value

    g(k) = gray((k - 1) mod N),   gray(x) = x XOR (x >> 1)

Every bit b (0 = least significant) of g(k) is a coded bit.

Reduced rate of the first block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first block of every packet (the header block) carries SF - 2 bits per
symbol. The transmitter places them in the upper SF - 2 bits of the value,
with the two low bits zero, so the receiver keeps bits 2 to SF - 1 of g.
The header block always has 8 symbols (rate 4/8). Every later block
(payload block) keeps all SF bits and has 4 + CR symbols, where CR (1 to 4)
is the coding rate 4/(4 + CR).

In the tag, ``rate`` is CR - 1, so rate 0 is 4/5 and rate 3 is 4/8.

Block shape
~~~~~~~~~~~

A block has ``rows`` codewords and ``cols`` symbols:

=============  ===========  ===========
block          rows         cols
=============  ===========  ===========
header block   SF - 2       8
payload block  SF           4 + CR
=============  ===========  ===========

Each symbol of the block is one column. Columns are numbered 0 to cols - 1
in the order in which the context's symbols arrive.

Diagonal interleaver
~~~~~~~~~~~~~~~~~~~~

Write the kept value of column i as ``rows`` bits, most significant first,
v_i[0] to v_i[rows-1]. Codeword k (0 to rows - 1) has ``cols`` bits c_k[0]
to c_k[cols-1], and

    c_k[i] = v_i[(i - k - 1) mod rows]

In terms of bit numbers of the kept value (0 = least significant), bit i of
codeword k is bit ``rows - 1 - ((i - k - 1) mod rows)`` of column i.

Hamming codewords
~~~~~~~~~~~~~~~~~

A nibble d (bits d3 d2 d1 d0, d3 the most significant) is sent as the
codeword c[0..cols-1] = d0 d1 d2 d3, least significant data bit first,
followed by the parity bits:

=======  ==========================================================
rate     parity bits c[4] onward
=======  ==========================================================
4/5      p = d0 ^ d1 ^ d2 ^ d3
4/6      p0 = d0 ^ d1 ^ d2, p1 = d1 ^ d2 ^ d3
4/7      p0, p1, p2 = d0 ^ d1 ^ d3
4/8      p0, p1, p2, p3 = d0 ^ d2 ^ d3
=======  ==========================================================

The 4/5 code is a single parity over all four data bits, not a shortened
(8,4) code. The nibbles of a block are codewords 0 to rows - 1 in that order.
For example, nibble 0011 at rate 4/8 is sent as c[0..7] = 1100 0101.

Nibble stream
~~~~~~~~~~~~~

The nibble stream of a packet is the concatenation of its blocks' nibbles.
Its first five nibbles are the header:

======  =========================================================
nibble  content
======  =========================================================
0       payload length, bits 7 to 4
1       payload length, bits 3 to 0
2       coding rate (bits 3 to 1, 1 to 4) and CRC flag (bit 0)
3       header checksum bit 4 (bit 0 of the nibble; bits 3 to 1 are
        sent as zero and ignored)
4       header checksum bits 3 to 0
======  =========================================================

The checksum is computed over the 12 bits h of nibbles 0 to 2, with n0, n1
and n2 written as their bits (n0[3] the most significant of nibble 0):

    c4 = n0[3] ^ n0[2] ^ n0[1] ^ n0[0]
    c3 = n0[3] ^ n1[3] ^ n1[2] ^ n1[1] ^ n2[0]
    c2 = n0[2] ^ n1[3] ^ n1[0] ^ n2[3] ^ n2[1]
    c1 = n0[1] ^ n1[2] ^ n1[0] ^ n2[2] ^ n2[1] ^ n2[0]
    c0 = n0[0] ^ n1[1] ^ n2[3] ^ n2[2] ^ n2[1] ^ n2[0]

The payload bytes follow, each as its low nibble and then its high nibble,
and then, with the CRC flag set, the CRC as four nibbles, least significant
first. Nibbles after the CRC (or after the payload without CRC) up to the end
of the last block are padding and are ignored.

A header block at SF7 holds the five header nibbles only. At SF8 to SF12 it
also holds the first SF - 7 payload nibbles.

Whitening
~~~~~~~~~

Payload byte j is sent XORed with W[j], where W[0] = 0xFF and

    W[j+1] = ((W[j] << 1) | (W[j][7] ^ W[j][5] ^ W[j][4] ^ W[j][3])) & 0xFF

so W starts 0xFF, 0xFE, 0xFC, 0xF8, 0xF0, 0xE1, 0xC2, 0x85. Header and CRC
nibbles are not whitened. The lane derives W from the byte index, because
the decoder state stores no whitening register. The low nibble of byte j is
dewhitened with W[j] bits 3 to 0 and the high nibble with bits 7 to 4.

CRC
~~~

The payload CRC is CRC-16 with polynomial 0x1021, initial value 0x0000, no
reflection and no final XOR. For a payload of N bytes b[0] to b[N-1], as
they are before whitening, the transmitter sends

    R = CRC16(b[0] .. b[N-3]) XOR (b[N-2] << 8 | b[N-1])

as four nibbles, least significant first. A missing byte and the CRC of no
bytes count as zero, so a 1-byte payload sends R = b[0]. For example, the
payload 0x12 0x34 0x56 sends R = 0x3273 XOR 0x3456 = 0x0625 (nibbles 5, 2,
6, 0).

The decoder does not keep the last two bytes apart, because a block
boundary can separate them from the rest and the decoder state has no room
for them. It keeps the plain CRC C of all N bytes, CRC16(b[0] .. b[N-1]),
which it can update one byte at a time. R is the one value whose own CRC
over its two bytes (high byte first) equals C, so R = C x^-16 modulo the
polynomial. When the last payload byte is complete the decoder forms R from
C by 16 divisions by x, each of which shifts right by one and, if bit 0 was
set, XORs in 0x1021 first and sets bit 15. In the example C = 0xDE61, which
is also the CRC of the bytes 0x06 0x25.

Soft demapping
--------------

For a symbol with N bins, for every bit b of g (0 to SF - 1):

    M1[b] = max of magnitude(k) over bins k with bit b of g(k) = 1
    M0[b] = max of magnitude(k) over bins k with bit b of g(k) = 0
    LLR[b] = sat5((M1[b] - M0[b]) >>> LLR_SHIFT)

with ``>>>`` an arithmetic shift (rounding toward minus infinity),
LLR_SHIFT = 8 and sat5 clamping to -16 to 15. A positive LLR favours a one.
The maxima start at zero for every symbol.

The symbol's word holds the kept LLRs, kept bit i in word bits 5i+4 to 5i
as two's complement, and zero above them. For a payload symbol kept bit i is
bit i of g. For a header symbol it is bit i + 2 of g, and only SF - 2 LLRs
are kept.

Soft decoding
-------------

For codeword k of a block, the decoder takes the LLRs L[0..cols-1] of its
bits through the interleaver above and, for each of the 16 nibbles d,
computes the correlation

    score(d) = sum over i of (c_d[i] ? L[i] : -L[i])

with c_d the codeword of d at the block's rate. The decoded nibble is the d
with the largest score. On a tie the lowest d wins.

Lane
----

The lane has three parts: the demapper, which turns bins into words; the
fetch unit, which reads a block's words back; and the decoder, which turns a
block into payload words. They run independently, so a lane demaps one
context's symbols while it decodes another context's block.

Lane ports
~~~~~~~~~~

Every lane output comes straight from a flip-flop, except the four unused
word bits and the scan outputs, which are tied low in the RTL. The data
inputs go straight into registers, while the valid and ready inputs pass
through the accept and enable logic of their interface first (for example
``pkt_ready`` enables the packet queue's port register and moves its ring
pointers), so the lane's share of an input budget holds a few gates. Every
stream is valid/ready as at the top. The rules and timing of every lane port
are given in the interface description, section Lane partition.

=====================  ===  =====  ==================================================
port                   dir  width  meaning
=====================  ===  =====  ==================================================
``clk``                in   1      main clock
``rst_n``              in   1      reset from the top's reset station, synchronous here
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``bin_valid``          in   1      bin beat valid
``bin_ready``          out  1      bin beat accepted
``bin_magnitude``      in   16P    P magnitudes, lower bin index in the low bits
``bin_first``          in   1      first beat of a symbol
``bin_sf``             in   4      SF, on the first beat
``bin_header``         in   1      header symbol, on the first beat
``wr_valid``           out  1      symbol word valid
``wr_ready``           in   1      symbol word accepted
``wr_data``            out  64     symbol word (LLRs)
``blk_valid``          in   1      block descriptor valid
``blk_ready``          out  1      block descriptor accepted
``blk_context``        in   7      the block's context
``blk_half``           in   1      the half that holds it
``blk_sf``             in   4      SF
``blk_rate``           in   2      coding rate
``blk_header``         in   1      header block
``blk_state``          in   64     the context's decoder state
``rd_valid``           out  1      read request valid
``rd_ready``           in   1      read request accepted
``rd_bank``            out  3      bank
``rd_row``             out  8      row
``rd_data_valid``      in   1      returned word valid
``rd_data``            in   64     returned word
``done_valid``         out  1      done beat valid
``done_ready``         in   1      done beat accepted
``done_block``         out  1      0: fetch done (frees the half); 1: block done
``done_context``       out  7      context
``done_half``          out  1      half
``done_state``         out  64     with ``done_block``: the new decoder state
``pkt_valid``          out  1      payload beat valid
``pkt_ready``          in   1      payload beat accepted
``pkt_data``           out  32     payload word
``pkt_context``        out  7      context
``pkt_word``           out  1      the beat carries a word
``pkt_last``           out  1      last word of the packet
``pkt_crc_ok``         out  1      with ``pkt_last``: the packet passed its checks
``pkt_block_end``      out  1      last beat of the block
=====================  ===  =====  ==================================================

The top returns read words to the lane in the order of the lane's
requests. The lane takes a new descriptor only after the previous block's
block-done beat and block-end beat have both been accepted at its ports.

Demapper
~~~~~~~~

The bin stream enters a two-entry skid buffer. At P = 2 the demapper pairs
bins 2p + 1 and 2p + 2, whose demapped values differ only in bit 0 because
of the symbol offset. Every other bit then takes the larger magnitude of the
pair as its candidate, so the maxima loop is one 16-bit compare and a mux.
Bin 0 is paired with bin N - 1 after the symbol's last beat. A beat is taken
every cycle, across symbol boundaries too: in the cycle after a symbol's last
pair the maxima still hold it, and its LLRs are formed, saturated and packed
straight into the word register, while the next symbol's first candidate
loads each maximum without a compare. The word register is the second
buffer. It leaves on the ``wr_`` port, and if it has not left when the next
symbol ends (at least 64 cycles later) the bin input stalls, so no word is
lost. The interface description, section Lane partition, gives the stall's
timing.

The lane only sees legal symbols: the top's station drops beats that do not
belong to a symbol with a legal tag.

Fetch
~~~~~

The lane takes a descriptor from the ``blk_`` port and reads the block's
cols words on the ``rd_`` port, at bank ``context[2:0]`` and row
``{context[6:3], half, column}``, into its block buffer (8 words of 64
bits). When every word has returned it reports the fetch done on the
``done_`` port, which frees the half at the top.

Decoder
~~~~~~~

The deinterleaver gives one codeword of cols LLRs per cycle from the block
buffer. It starts in the cycle in which the block's last word is in the
read-data register, and takes that column of the first codeword from the
register, because the buffer has not stored the word yet. The soft decoder
scores each codeword against the 16 codewords of the block's rate and gives
a nibble. The nibble assembler then:

- in a header block, collects nibbles 0 to 4 as the header and checks it,
  then goes on with the payload nibbles of that block;
- dewhitens payload nibbles by the byte index, updates the CRC at each
  completed byte and packs the nibbles into a 32-bit word, byte j of the
  word in bits 8j+7 to 8j, each byte's low nibble first;
- sends each completed word on the ``pkt_`` port, except the packet's last
  word, which is held until the packet's CRC is complete;
- after the last payload nibble (and the CRC nibbles when the CRC flag is
  set) sends the last word, zero-padded, with ``last`` and ``crc_ok``.

Once the state holds the block's last nibble, the lane sends the new decoder
state on ``done_``. The block-end beat on ``pkt_`` follows one cycle later,
flagged on the block's last word when it has one, or as a beat with no word
otherwise, because the packet queue must hold that word before it can flag
it.

Block schedule
~~~~~~~~~~~~~~

At P = 2 a lane must read and decode a block within 32 cycles of taking its
descriptor. The block counts as decoded when its block-done beat is loaded.
By then every payload word and the CRC result have been formed, and the
context's new state leaves with the beat. With every ready high and each
read answered in the 6 cycles of the read pipeline, the lane loads its
registers at these edges, counted from the edge that takes the descriptor:

==============================================  ====================
event                                           edge
==============================================  ====================
read request of column n                        n
word of column n in the read-data register      n + 6
fetch-done beat                                 cols + 6
codeword k in the LLR register                  cols + 6 + k
last nibble out of the soft decoder             cols + rows + 9
state holds the last nibble                     cols + rows + 10
block-done beat                                 cols + rows + 11
block-end beat                                  cols + rows + 12
next descriptor taken                           cols + rows + 14
==============================================  ====================

The soft decoder has four stages (pair sums, scores, groups of four and the
final choice). The worst case is a payload block at SF12 and rate 4/8, with
12 rows and 8 columns: its block-done beat is loaded at edge 31, and the
lane can take a new descriptor every 34 cycles. A read that takes 7 cycles,
the read pipeline's bound, delays every event after the fetch by one cycle.

Packet outcomes
~~~~~~~~~~~~~~~

=================================  ============================================
case                               output
=================================  ============================================
payload complete, no CRC           last word with ``last``, ``crc_ok`` = 1
payload and CRC complete           last word with ``last``, ``crc_ok`` = 1 when
                                   the received CRC equals the computed one
header checksum fails, or          one zero word with ``last``, ``crc_ok`` = 0,
length 0                           and the packet's later blocks are discarded
header block while a packet is     one zero word with ``last``, ``crc_ok`` = 0
unfinished in that context         for the old packet, then the new header
payload block with no packet       discarded: a block-end beat only
in progress
=================================  ============================================

The header's coding-rate field is not checked. The block's rate comes from
the tags, so a header whose rate field disagrees decodes normally.

Decoder state
~~~~~~~~~~~~~

Each context's decoder state is 64 bits, stored as two 32-bit words of the
context table, bits 31 to 0 at address ``{context, 0}`` and bits 63 to 32 at
``{context, 1}``.

=========  ======  ===============================================================
bits       width   field
=========  ======  ===============================================================
9:0        10      ``index``: payload nibbles consumed; while ``wait_crc``, CRC
                   nibbles received
17:10      8       ``length``: payload length in bytes, 0 when no packet is in
                   progress; while ``wait_crc``, bits 13:10 hold nibble 7 of the
                   held last word and bits 17:14 are zero
18         1       ``crc_enabled``
34:19      16      ``crc``: CRC register, updated at every payload byte whether
                   or not the CRC flag is set; while ``wait_crc``, the CRC that
                   the transmitter's rule expects (R under "CRC") XORed with
                   the CRC nibbles received so far
62:35      28      ``carry``: nibbles 0 to 6 of the unfinished word, nibble n in
                   bits 4n+38 to 4n+35, zero beyond the word's fill
63         1       ``wait_crc``: the payload is complete and its last word is
                   held for the CRC
=========  ======  ===============================================================

While ``wait_crc`` is clear, the word's fill is ``index mod 8`` nibbles and
the byte index is ``index >> 1``. When the last payload nibble is consumed
with the CRC flag set, the state enters ``wait_crc``: the held word is the
zero-padded last word, its nibbles 0 to 6 in ``carry`` and nibble 7 in
``length[3:0]``, ``crc`` takes the expected CRC R formed from the plain CRC
as under "CRC", ``index`` counts CRC nibbles from 0, and each CRC nibble n
received is XORed into ``crc`` at bits 4n+3 to 4n. After the fourth,
``crc_ok`` is ``crc == 0``. A packet that ends sets the whole state to zero,
so later payload blocks of that context are discarded.

The table holds zero for every context after the sweep that follows a
``clk`` reset.

Top
---

Bin stations
~~~~~~~~~~~~

Each top bin port has a station at the west edge. The east lanes' streams
pass one more skid station as they cross the hub. A station:

- counts beats: a symbol of SF has 2^SF / P beats, the first flagged by
  ``first``;
- drops beats until a ``first`` beat when it expects one (after reset, and
  after a symbol with an illegal tag), and ignores ``first`` on any other
  beat;
- takes a tag as illegal when SF is outside 7 to 12, drops that symbol's
  beats up to the next ``first`` beat and counts it;
- sends a legal tag to the context engine as a reservation on the symbol's
  first beat, and holds the symbol's last beat at the port (ready low)
  until the reservation is granted;
- pushes each grant (half, column, discard flag, block format) into the
  lane's grant queue at the crossbar ingress, which the lane's words consume
  in order.

Holding the last beat at the port itself, and not in the lane, keeps the
grant order equal to the symbol order: a context's next symbol cannot start
on any port before its previous symbol's last beat has been accepted there,
and that needs its grant.

Context engine
~~~~~~~~~~~~~~

For every context the engine keeps, in flip-flops:

=================  =====  ======================================================
field              width  meaning
=================  =====  ======================================================
fill_half          1      half that the context's next symbol goes to
fill_column        3      column that the context's next symbol goes to
fill_header        1      the block being filled is a header block
awaiting_header    1      symbols are discarded until a header symbol
write_pending      1      a granted word is not yet written
half_busy[1:0]     2      the half holds a block not yet fetched
=================  =====  ======================================================

The in-flight state is kept by the four dispatch slots, each of which holds
its block's context, rather than one bit for each context.

A reservation for context c with tag (SF, rate, header) is granted when:

- c has no write pending, so that c's words are written in symbol order
  and rule 3 never frees a half that a write still goes to;
- the fill column is not 0, or the fill half is free;
- for the block's last column, a ready-queue entry can be reserved, so that
  a completing write never waits for the queue and blocks are pushed in
  symbol order.

The grant follows these rules, in order:

#. ``awaiting_header`` is set and the symbol is a payload symbol: discard.
#. The symbol is a header symbol and the block being filled is not a header
   block, or is one at column 0: the fill restarts at column 0 of the fill
   half as a header block.
#. The symbol is a payload symbol and the block being filled is a header
   block past column 0: the columns are discarded, the fill returns to
   column 0 and its half is freed, the context awaits a header and the
   symbol is discarded.
#. Otherwise the symbol takes the fill column. A symbol that takes column 0
   starts a block of its own kind, so ``fill_header`` follows its header
   flag.

The engine runs in three stages: it picks one station round robin and
registers its tag, looks the context up in the next cycle, and decides the
grant in the third. It makes at most one grant a cycle, so two last-column
grants never compete for one queue entry, and a station whose request is in
the pipeline is not picked again. ``half_busy`` is set
by the grant of column 0. The grant of a block's last column moves the fill
to column 0 of the other half, and no other grant changes ``fill_half``. A
discarded symbol sets no write pending and needs no queue entry. A
discarded symbol still gets a grant, flagged, so the station releases its
last beat. Its word is dropped at the ingress and it counts as a discarded
symbol. The block's format (rows and cols) comes from the tag of its last
symbol. A header block always has 8 columns at rate 4/8, so the rate that
its tags and descriptor carry has no meaning. Every symbol of a block must
carry the same SF and rate; the pool does not check this.

When a block's last column is written the block is pushed into the ready
queue with its context, half, SF, rate and header flag.

After a ``clk`` reset every context awaits a header, its halves are free and
its fill is at half 0, column 0.

Ready-block queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has 32 entries, kept in age order, and four push ports, one for
each lane's writes. The four decoder slots read it. A free slot is offered
the oldest entry whose context has no block in flight and no older entry in
the queue. Each dispatch reads the context's two state words through port A
of the table, so dispatch takes at most one block every second cycle, and
the lowest-numbered free slot takes it. Two slots therefore never pop in the
same cycle, which settles the check of pops against each other. The
descriptor is presented on the lane's ``blk_`` port. A lane holds one block
at a time, and its slot records the block's context, so a context is in
flight while a slot holds it. It stays in flight until the lane's new state
has been written through port B and the block's end has left the output
merge.

Context table
~~~~~~~~~~~~~

``u_context_ram`` is a two-port 256x32 SRAM. Port A reads state at dispatch
and serves register reads. Port B writes state at block done and writes
zeros during the sweep after a ``clk`` reset. Dispatch never reads a
context whose write is pending. Dispatch has port A first, and a register
read waits for a free cycle. Port A's read data goes into a plain register
placed beside the SRAM, because the data leaves the SRAM 5.26 to 5.57 ns
after its clock at the slow corner and has to cross the hub ("Clocks and
test" gives the margin). A register read at the address that port B writes
in the same cycle is delayed by one cycle and returns the new value.

Read pipeline
~~~~~~~~~~~~~

A read takes 6 cycles from the lane's request register to its read-data
input register when no other request competes:

====  ==========================================  ===============================
edge  register                                    planned place
====  ==========================================  ===============================
0     lane request register                       lane, inner corner
1     crossbar ingress register                   hub, the lane's corner
2     bank request register, after the arbiter    mouth of the bank's pin channel
3     SRAM address latch                          bank
4     bank output register                        beside the bank's data pins
5     return register (8 to 1 for each lane)      hub, the lane's corner
6     lane read-data input register               lane, inner corner
====  ==========================================  ===============================

The layout holds no register to its planned place. The placer puts the
ingress and return registers where the lane's port budgets and the paths to
the banks let it, up to about 1.4 mm from the lane's corner in pool-r9. Edge
1 is the transfer on the lane's ``rd_`` port when the request does not wait,
so the word reaches the lane five edges after the transfer. The bound is 7
cycles from the request register. It is the pool's own figure, since the
lane waits for a word as long as it takes (the interface description,
section Lane partition). Each bank's arbiter serves the four lanes' reads
and writes round robin. Each lane's ingress keeps reads in an eight-entry
queue apart from its write register, so a read never waits behind a write.

Output merge
~~~~~~~~~~~~

The merge grants one lane at a time for a whole block, round robin, and
forwards that lane's words to ``out_`` until the block-end beat. Packets in
different contexts can therefore interleave at block boundaries.

Stations at the lane ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane port meets a station register of the top, and the top keeps its
own logic at each port short, so that the wire between them has most of the
top's share of the port budget (integration notes, "Partition budgets"). A lane's valid or ready reaches only the flag and count
registers of its station, and never the load enable of a wide register. To
do that, a station's data register loads in every cycle in which it is
free, whatever the lane presents. Every top output into a lane comes from a
register, and the bin beat fields pass one 2:1 multiplexer after it.

=================  ============================================================
station            lane side
=================  ============================================================
bin station        A two-entry buffer, whose entries are used in turn and load
                   whenever they are free. ``bin_ready`` moves the read
                   pointer, which picks the beat for the lane. The east lanes'
                   skid station is the same buffer.
crossbar ingress   The head grant moves into the write register as soon as the
                   register is empty, and ``wr_ready`` is the flag that it
                   waits there. ``wr_valid`` sets ``write_valid``, and the
                   data register follows ``wr_data`` while ``wr_ready`` is
                   high. The read queue's first free entry loads ``rd_bank``
                   and ``rd_row`` in every cycle, and ``rd_valid`` only counts.
done stage and     A one-entry stage that loads while it is empty, with a
merge inputs       registered ready. It takes a beat every second cycle at
                   most.
block dispatch     The descriptor registers of the lane's slot, with a context
                   register for the port apart from the one that the ready
                   queue compares.
read return        The return register.
=================  ============================================================

``wr_ready`` rises at the edge after the one at which the write register
empties, or at which a grant enters an empty queue. A grant is pushed at
least five cycles before the lane can present its word, so no word waits
for its grant.

Register port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port takes a four-phase request on ``reg_clk`` and passes it to
the register file in the ``clk`` domain through a two-flop synchronizer,
with address and data held by the requester. The acknowledge returns the
same way. The register map is in the interface description.

The register file performs an access at one ``clk`` edge and then raises
its acknowledge. Its four counters add the event pulses of the output merge
(a last word sent with a good or failed CRC), the bin stations (an illegal
tag, up to one a lane) and the context engine (a discarded symbol). In
metal revision 1 a read of a counter returns the count before that edge and
restarts the counter from the events of the same cycle, and a write does the
same without returning it, so that a series of reads sees every event once.
A counter at 5 that meets a failed packet in its read's cycle is read as 5
and holds 1 after it. REVISION at 0x01 reads 1. In revision 0 (release 1.4.1
and earlier) only a write clears, to 0, and an event in its cycle is lost,
and 0x01 reads 0. The model of both revisions is ``model/registers.py``.

Release 1.5 brought revision 1 as a metal-only ECO on the routed top of
release 1.4.1 (integration notes, "Metal revision 1"). From release 2.0 it is
in the RTL, and both levels are synthesized with it.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. In ``test_mode`` the
synchronizer passes the reset pin straight through, so that scan shift never
fires a reset. Functional operation starts from a reset with ``test_mode``
low, and ``test_mode`` stays low while the pool takes traffic (interface
description, "Scan").

A reset of ``clk`` alone clears every packet in flight, drops ``out_valid``
and every ``bin`` ready, reruns the table sweep, and holds register requests
unacknowledged until the sweep ends. An access whose acknowledge was already
on its way to ``reg_clk`` can still be acknowledged during the reset, with
the value it read (interface description, "Resets"). A reset of ``reg_clk``
alone clears the register port's handshake only, and decoding goes on.

Floorplan
---------

The top is a rectangle of aspect 1.2 to 1.4. The lanes sit at the four
corners: ``u_lane0`` north-west as drawn (R0), ``u_lane1`` south-west (MX),
``u_lane2`` north-east (MY) and ``u_lane3`` south-east (R180). The banks are
turned by 90 degrees and placed in face-to-face pairs, two pairs in a north
row and two in a south row, each pair sharing one vertical pin channel. The
band between the rows holds the bin stations at its west end, the hub
(crossbar ingress, arbiters, return registers, context engine and queue) in
the middle, and the output merge and register port at its east end. The
hub spreads into the column between the pairs, and the context table
stands in that column's north part.

The lane is near-square, its side set by its cell area at 62% utilization
after the clock tree and repair. Its pins lie on its two inner edges only:
everything that talks to the hub near the inner corner, and the bin stream
on the edge that faces the middle band. Each mirror maps the inner corner
onto the hub, so one pin plan and one set of port budgets serve all four
placements.

Outline of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The macros take 2,239,806 um2: four lanes of 588.96 by 593.46 um
(349,524 um2 each), eight banks of 784.48 by 118.78 um (93,180 um2 each)
and the table, 702.83 by 136.97 um (96,267 um2). The top's own cells in the
sign-off of pool-r11 were 793,825 um2, which filled 29.8% of the
2,668,073 um2 that the release 1.3 die leaves around the macros.

The height is still two bank lengths and the hub band, and the aspect's
lower limit sets the width. With a band of 320 um the die is 2,268.00 by
1,890.00 um (aspect 1.200, 4.29 mm2, 12.7% under release 1.3). The macros
leave 2,046,714 um2, and pool-r11's cell area fills 38.8% of it. The
column between the pairs is then 295 um wide.

Two changes make the smaller band routable. In the 450 um band the table
lay across the middle of the band, in front of the four channel mouths.
With a band of 250 to 324 um that left about 60 to 90 um above and below
it for every wire between the hub and the banks, and the global route
overflowed by 10,000 to 15,000 tracks at the mouths. The table is now
turned by 90 degrees (its supply pins then run east to west like the
banks', so TopMetal1 joins them directly) and stands 20 um from the north
west pair, its pins facing east into the column. The pin channels are
140 um wide instead of 100, because the remaining overflow ran up Metal2 and
Metal4 in the first 200 um of each channel. Each bank's pins face its
channel. Metal5 runs east to west over the banks, at right angles to their
pin edges, so wires from the column and the band reach any point of a
channel over the inner bank of each pair. The TopMetal1 straps' via stacks
to the banks' Metal4 supply pins take some of those Metal5 tracks.

===============================  ======================  ======================
place                            x (um)                  y (um)
===============================  ======================  ======================
lanes, inner corners             588.96 and 1,679.04     593.46 and 1,296.54
west pair, its channel           608.96 to 986.52,       0 to 784.48 and
                                 727.74 to 867.74        1,105.52 to 1,890.00
east pair, its channel           1,281.48 to 1,659.04,   as above
                                 1,400.26 to 1,540.26
column between the pairs         986.52 to 1,281.48      0 to 1,890.00
hub band                         608.96 to 1,659.04      784.48 to 1,105.52
context table (R90)              1,006.52 to 1,143.49    1,115.52 to 1,818.35
bin stations                     0 to 588.96             593.46 to 1,296.54
output merge, register port      1,679.04 to 2,268.00    593.46 to 1,296.54
===============================  ======================  ======================

A read crosses the die once each way. From a lane's inner corner to the
mouth of the farthest channel, at the far side of the band, is 881 um across
and 512 um up or down, 1,393 um in all, against 1,705 um in release 1.3.
The farthest pin lies a further 784 um along the channel. The read
pipeline gives that hop one cycle with repeaters, so the latency stays at 6
cycles for every lane and bank and the 7-cycle bound keeps its spare cycle.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. The freeze
outline follows from the measured lane: the lane is 588.96 by 593.46 um,
which its cells fill to 61.6% after the clock tree and repair, and the top
is 2,426.88 by 2,022.30 um (aspect 1.20, 4.91 mm2), two bank lengths and a
450 um hub band high. That outline is the locked die-area goal, and
releases 1.0 to 1.3 are built on it. Release 1.4 is a derivative outline of
2,268.00 by 1,890.00 um (4.29 mm2), because the top's cells fill under a
third of what the freeze die leaves around the macros. The RTL and the
lane's layout do not change with it. After the freeze, an RTL change needs
a reason from a report, a review or a failing test. Release 2.0 keeps the
outlines, floorplans and pin plans of release 1.4.1, and its one RTL change
is metal revision 1 of the register file.

Clocks and test
---------------

``clk`` enters at the middle of the west edge. The top's tree runs a trunk
to the hub and branches to the four lane clock pins, the bank channels and
the port registers. The banks' clock pins are taken about 0.5 ns earlier
than the channel registers, because the SRAM inputs need about 1.0 ns of
hold at the slow corner while their address setup is negative. Each SRAM
clock pin is taken from an upper net of the tree through a branch buffer
placed at that net's driver, so the long wire to the SRAM never loads the
tree net and the registers below it stay balanced. Each lane clock pin gets
a delay buffer beside it, so that the lane's registers, at the pin's
arrival plus the insertion delay that the lane's budget figures give, clock
with the mean of the top's registers at the slow corner; the lanes' outputs
and inputs are budgeted from that instant. ``reg_clk`` has its own small
tree at the east end.

At 6.25 ns the period is tightest at the ports and at the SRAMs. The figures
below are at the slow corner, with the 0.2 ns setup uncertainty taken off the
period. The port delays keep their absolute values from the 140 MHz grade,
so a bin input has 3.15 ns from its pin to the west station register
(6.25 - 0.2 - 2.9), and the east output register has 2.45 ns to an ``out_``
pin (6.25 - 0.2 - 3.6).

==================================  ==========================  =======================
SRAM path                           data out after the clock    margin before the lead
==================================  ==========================  =======================
bank ``A_DOUT`` to the bank output  5.15 to 5.46 ns             0.32 to 0.64 ns
register
table ``A_DOUT`` to its read        5.26 to 5.57 ns             0.21 to 0.53 ns
register
==================================  ==========================  =======================

The data-out times run from light to full load on ``A_DOUT`` and include the
5% late derate. The SRAM clocks' lead of 0.5 ns comes on top of these
margins. On the inputs the lead is paid once more: the SRAMs need a setup of
-0.74 to -0.20 ns at ``A_ADDR`` and +0.32 to +0.97 ns at ``A_MEN`` and
``A_WEN``, so the bank request register has 6.25 - 0.2 - 0.5 - 0.97 =
4.58 ns to the slowest pin. The lead therefore stays at 0.5 ns in release
2.0.

Every flip-flop is scanned. Each lane has four chains on ``scan_in[3:0]``
and ``scan_out[3:0]``. The top has three chains on ``clk`` and one on
``reg_clk``. No chain mixes clocks or ends on a synchronizer's first stage.
Clock gates are the kit's gate with a test enable, forced open by
``test_mode``.

Sustained workload
------------------

The sustained run sends 128 packets at once, one in each context:

- contexts 0 to 63 are SF7 with a 1-byte payload and CRC (6 nibbles after
  the header);
- contexts 64 to 127 are SF8 with a 2-byte payload and CRC (8 payload and
  CRC nibbles, the first in the header block);
- the rate of context c is ``(c >> 2) mod 4`` (4/5 to 4/8), so each SF has
  16 packets at each rate and each lane 4;
- each packet is its header block of 8 symbols and one payload block of
  4 + CR symbols;
- context c is sent on lane ``c mod 4``, which gives every lane 16 SF7 and
  16 SF8 packets and the same number of bins;
- each lane sends one symbol of each of its packets in turn, in context
  order, until all are sent, with no idle beat.

That is 1,856 symbols and 178,176 beats at P = 2, 44,544 cycles a lane. The
run measures the cycles from the first accepted beat to the last output word
and prints ``FIGURE sustained_cycles N``. The target is 50,000. The run also
reads the discarded-symbol counter at the end and prints
``FIGURE dropped_symbols N``, whose target is 0.

Verification
------------

The reference model in model/ is the function above in Python. It encodes
packets as a transmitter for this pool would, turns them into bin
magnitudes, and decodes the magnitudes bit-exactly as the RTL does. The
testbench is written from this document and the interface description, and
checks every output word against the model's words for the same context, in
order. The order across contexts is free.
