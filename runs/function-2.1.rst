function-2.1: codeword order, payload CRC and a request raised in reset
=======================================================================

Release 2.0's function was read against the cited PHY and against the rule
that no port takes a transfer while the logic behind it is in reset. Three
faults of the RTL came out of it (design review C42 to C44), and two
reasons in the constraints and flow that held only at 7.142 ns (C45). This
record gives each fault, its fix and the bench runs before and after. The
layouts that follow are lane-r7 and pool-r15.

Codeword bit order
------------------

The PHY sends a nibble as d0 d1 d2 d3 and then the parity bits. The
specification, the model and the soft decoder had d3 first, so nibble 0011,
sent at 4/8 as 1100 0101, was decided as 0100. Every header from a LoRa
transmitter then failed its checksum, and each such packet came out as one
zero word with ``out_crc_ok`` = 0. The soft decoder's pair sums now take
c[0] to c[3] as d0 to d3. The parity equations did not change.

Payload CRC
-----------

The PHY's transmitter sends CRC16(b[0] .. b[N-3]) XOR (b[N-2] << 8 |
b[N-1]), and the pool compared the plain CRC of all N bytes. For the payload
0x12 0x34 0x56 the sent value is 0x0625 and the pool expected 0xDE61, so
every standard packet with a CRC was reported as failed. The sent value is
the plain CRC times x^-16 modulo the polynomial, so the nibble assembler now
divides the plain CRC by x sixteen times as the state enters ``wait_crc``.
The decoder state gains no bit. The lane's synthesis came out 9,969 cells
and 170,723 um2 against 9,959 and 170,724 before, and the layout netlist is
proved equal to the RTL.

A request raised during reg_rst_n
---------------------------------

The register port's request flop sampled ``reg_req`` at every ``reg_clk``
edge, reset or not, so the ``clk`` side performed a request raised while
``reg_rst_n`` was asserted. The flop now rises only outside the port's
synchronized reset and keeps a request that was up when the reset came.

Tests
-----

The model sends the PHY's CRC by the direct formula and checks it by the
mapping, so each checks the other, and its unit tests hold the examples
above and the mapping against the formula for 1 to 11 bytes (54 tests). All
cases were written again. With the old codeword and CRC switched back in a
scratch copy of the generator, the 17 folders came out byte for byte as
committed before, so the new ones differ by the two changes alone:

=================  =========================================================
case               what changed
=================  =========================================================
14 cases           peak bins only
sf_rate_sweep      peak bins, and 10 words of its noisy packets, since the
                   new codewords correct other bit errors
table_state        the crc field of 18 of its 20 ``wait_crc`` states
lane_rotation      its tie search redraws until the columns allow a tie,
                   which depends on the codebook, so every draw from context
                   9 on moved (counters 90 good and 58 failed, against 91
                   and 57); its kinds of packet are unchanged
lane_llr           the weak bit pairs, chosen among those the codebook
                   allows
=================  =========================================================

The new case phy_packets runs behind sf_rate_sweep at the top: at every SF
and rate a 1-byte packet with a CRC and a packet with a CRC whose payload
fills two payload blocks and whose CRC nibbles run into a third, on clean
bins. The lane's bench is locked and maps its runs to fixed cases, so the
lane sees the new coding through the existing cases only. Those hold 1-byte
packets with a CRC at SF7 (every rate), SF8 (4/5, 4/7, 4/8) and SF12 (4/7),
and no 1-byte packet at SF9 to SF11.

The top's reset_reg run raises a read of ILLEGAL_TAGS (at a count of 3)
and a write of 0x5A to TABLE_ADDRESS (at 0x21) one edge after ``reg_rst_n``
falls, holds them three edges and withdraws them two edges before the
release, five times each at the five phases that 6.25 ns gives. The next
read must return 3 and 0x21, and ``reg_ack`` must stay low.

The benches were run with ``signoff run ... --only design,bench``:

=============================================  ======================  ========================
RTL                                            lane bench (12 runs)    top bench (12 runs)
=============================================  ======================  ========================
release 2.0 (079eaba)                          12 fail                 12 fail
new soft decoder, old CRC check                12 fail (``crc_ok``)    12 fail (``crc_ok``)
release 2.0 with only the new register port    not run                 12 pass on the old cases
this release                                   12 pass                 12 pass
=============================================  ======================  ========================

On release 2.0 every run fails at a header, for example::

    BENCH FAIL ... context 0 word 0: expected data 00000022 last 1 crc_ok 1, seen 00000000 last 1 crc_ok 0

With the new decoder and the old CRC check the data are right and
``crc_ok`` is not (sf_rate_sweep, context 28: data 0064c795, 1 expected, 0
seen), and table_state fails on the ``wait_crc`` crc field. phy_packets on
its own fails on both. The new reset_reg step on release 2.0's port, with
the cases of release 2.0, fails at its first read, and the other eleven
runs pass::

    BENCH FAIL: ILLEGAL_TAGS read 0 after a read of it raised and withdrawn during reg_rst_n, which must leave the count of 3 (request 2.675 ns after a clk edge) (cycle 42765, 267283.3 ns)

With the read's check taken out of a copy of the bench, the write fails
too (TABLE_ADDRESS read 0x5A, which must stay 0x21). The ``reg_ack`` check
cannot fail on either port. It failed on a copy of the port whose
acknowledge ignores ``reg_rst_n``, with the step moved ahead of the
register reset sweep and the bench's own ``reg_clk`` monitor switched off.

The twelve top runs took 9.4 s of simulation together, against 7.0 s
before, and reset_reg ends at 285 us instead of 268 us.

Not covered
-----------

- No lane case holds a 1-byte packet at SF9 to SF11, or at SF8 4/6 and
  SF12 4/5, 4/6 and 4/8, since the lane's bench is locked. The top's
  phy_packets holds them all.
- No request of the reset test rises in the last ``reg_clk`` cycle before
  the release, where the reset synchronizer delays the release, and none is
  held through the release. The test meets a pool with no traffic and
  ``rst_n`` high.
