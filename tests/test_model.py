"""Unit tests of the reference model in model/."""

import random
import sys
import unittest
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from case_format import (  # noqa: E402
    ExpectedWord,
    SymbolLine,
    read_expected,
    read_symbols,
)
from channel import noise_magnitudes, symbol_magnitudes  # noqa: E402
from registers import Counter  # noqa: E402
from coding import (  # noqa: E402
    bin_of_value,
    block_shape,
    codebook,
    codeword,
    crc16,
    crc16_phy,
    crc16_phy_of_plain,
    deinterleave,
    gray,
    header_checksum,
    header_is_valid,
    header_nibbles,
    interleave,
    inverse_gray,
    soft_decode,
    value_of_bin,
    whitening_sequence,
)
from context_engine import ContextFill  # noqa: E402
from decoder import DecoderState, OutputWord, decode_block  # noqa: E402
from demapper import bit_maxima, pack_llrs, symbol_llrs, symbol_word, unpack_llrs  # noqa: E402
from pool import DecoderPool  # noqa: E402
from transmitter import Packet, packet_blocks, packet_symbols, payload_nibbles  # noqa: E402

CONTEXT = 9


def clean_lines(packet, peak=4000, noise=600, seed=1):
    rng = random.Random(seed)
    return [SymbolLine(lane=0, context=packet.context, sf=packet.sf, rate=packet.rate,
                       header=symbol.header, peak_bin=symbol.peak_bin, peak=peak, noise=noise,
                       seed=rng.getrandbits(32) or 1)
            for symbol in packet_symbols(packet, rng)]


def words_of(payload, crc_ok=True):
    data = payload + bytes(-len(payload) % 4)
    words = [OutputWord(int.from_bytes(data[i:i + 4], "little")) for i in range(0, len(data), 4)]
    words[-1] = OutputWord(words[-1].data, last=True, crc_ok=crc_ok)
    return words


def failed():
    return OutputWord(0, last=True, crc_ok=False)


def hard_llrs(bits, magnitude=8):
    return [magnitude if b else -magnitude for b in bits]


class Codes(unittest.TestCase):
    PARITY = {
        0: lambda d: [d[0] ^ d[1] ^ d[2] ^ d[3]],
        1: lambda d: [d[0] ^ d[1] ^ d[2], d[1] ^ d[2] ^ d[3]],
        2: lambda d: [d[0] ^ d[1] ^ d[2], d[1] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[3]],
        3: lambda d: [d[0] ^ d[1] ^ d[2], d[1] ^ d[2] ^ d[3], d[0] ^ d[1] ^ d[3],
                      d[0] ^ d[2] ^ d[3]],
    }

    def test_codebooks(self):
        for rate, parity in self.PARITY.items():
            for nibble in range(16):
                d = [(nibble >> i) & 1 for i in range(4)]
                self.assertEqual(codeword(nibble, rate), d + parity(d))

    def test_data_bits_least_significant_first(self):
        # Nibble 0011: d0 = d1 = 1, sent as c[0..7] = 1100 0101 at 4/8
        self.assertEqual(codeword(0b0011, 3), [1, 1, 0, 0, 0, 1, 0, 1])
        self.assertEqual(codeword(0b0011, 0), [1, 1, 0, 0, 0])
        self.assertEqual(codeword(0b0001, 2), [1, 0, 0, 0, 1, 0, 1])

    def test_rate_4_5_is_plain_parity(self):
        self.assertEqual(codeword(0x8, 0), [0, 0, 0, 1, 1])
        for nibble in (0x7, 0x8, 0x9):
            self.assertEqual(soft_decode(hard_llrs(codeword(nibble, 0)), 0), nibble)

    def test_every_codeword_decodes(self):
        for rate in range(4):
            for nibble, bits in enumerate(codebook(rate)):
                self.assertEqual(soft_decode(hard_llrs(bits), rate), nibble)

    def test_minimum_distance(self):
        for rate, distance in enumerate([2, 2, 3, 4]):
            book = codebook(rate)
            smallest = min(sum(a != b for a, b in zip(book[x], book[y]))
                           for x in range(16) for y in range(x))
            self.assertEqual(smallest, distance)

    def test_single_errors_corrected(self):
        for rate in (2, 3):
            for nibble, bits in enumerate(codebook(rate)):
                for flipped in range(len(bits)):
                    llrs = hard_llrs(bits)
                    llrs[flipped] = -llrs[flipped]
                    self.assertEqual(soft_decode(llrs, rate), nibble)

    def test_weak_bit_flipped_at_4_5(self):
        llrs = hard_llrs(codeword(0x8, 0))
        llrs[1] = 1
        self.assertEqual(soft_decode(llrs, 0), 0x8)

    def test_tie_goes_to_lowest_nibble(self):
        self.assertEqual(soft_decode([0] * 8, 3), 0)
        # 0x0 and 0x8 differ in two bits at 4/5 (c[3] and the parity), so erasing both leaves a tie
        llrs = hard_llrs(codeword(0x8, 0))
        llrs[3] = llrs[4] = 0
        self.assertEqual(soft_decode(llrs, 0), 0x0)


class Mapping(unittest.TestCase):
    def test_gray(self):
        self.assertEqual([gray(x) for x in range(8)], [0, 1, 3, 2, 6, 7, 5, 4])
        for x in range(1 << 12):
            self.assertEqual(gray(inverse_gray(x)), x)
            self.assertEqual(inverse_gray(gray(x)), x)

    def test_offset(self):
        for sf in range(7, 13):
            n = 1 << sf
            self.assertEqual(value_of_bin(1, sf), 0)
            self.assertEqual(value_of_bin(0, sf), gray(n - 1))
            self.assertEqual(bin_of_value(0, sf), 1)
            self.assertEqual(sorted(value_of_bin(k, sf) for k in range(n)), list(range(n)))
            for value in range(n):
                self.assertEqual(value_of_bin(bin_of_value(value, sf), sf), value)


class Interleaver(unittest.TestCase):
    def shapes(self):
        for sf in range(7, 13):
            yield sf, 0, True
            for rate in range(4):
                yield sf, rate, False

    def test_round_trip(self):
        rng = random.Random(3)
        for sf, rate, header in self.shapes():
            rows, cols = block_shape(sf, rate, header)
            self.assertEqual(rows, sf - 2 if header else sf)
            self.assertEqual(cols, 8 if header else 5 + rate)
            codewords = [[rng.getrandbits(1) for _ in range(cols)] for _ in range(rows)]
            columns = interleave(codewords, rows, cols)
            self.assertTrue(all(0 <= value < 1 << rows for value in columns))
            self.assertEqual(deinterleave(columns, rows, cols), codewords)

    def test_diagonal(self):
        rows, cols = 7, 5
        codewords = [[0] * cols for _ in range(rows)]
        codewords[0][0] = 1
        codewords[2][3] = 1
        columns = interleave(codewords, rows, cols)
        # c_k[i] = v_i[(i - k - 1) mod rows], v_i[0] the most significant bit
        self.assertEqual(columns[0], 1 << (rows - 1 - 6))
        self.assertEqual(columns[3], 1 << (rows - 1 - 0))
        self.assertEqual(columns[1] | columns[2] | columns[4], 0)


class Checks(unittest.TestCase):
    def test_whitening_start(self):
        self.assertEqual(whitening_sequence(8), [0xFF, 0xFE, 0xFC, 0xF8, 0xF0, 0xE1, 0xC2, 0x85])

    def test_crc_check_value(self):
        self.assertEqual(crc16(b"123456789"), 0x31C3)
        self.assertEqual(crc16(b""), 0)

    def test_phy_crc(self):
        # CRC16 of all bytes but the last two, XORed with those two
        self.assertEqual(crc16(b"\x12"), 0x3273)
        self.assertEqual(crc16_phy(b"\x12\x34\x56"), 0x3273 ^ 0x3456)
        self.assertEqual(crc16_phy(b"\x12\x34\x56"), 0x0625)
        self.assertEqual(crc16_phy(b"\x12\x34"), 0x1234)
        # A missing byte and the empty CRC count as zero
        self.assertEqual(crc16_phy(b"\xB6"), 0x00B6)
        self.assertEqual(crc16_phy(b""), 0)

    def test_phy_crc_from_plain_crc(self):
        # The plain CRC of the bytes equals the plain CRC from zero over the PHY's CRC
        self.assertEqual(crc16(b"\x12\x34\x56"), 0xDE61)
        self.assertEqual(crc16(b"\x06\x25"), 0xDE61)
        self.assertEqual(crc16_phy_of_plain(0xDE61), 0x0625)
        self.assertEqual(crc16(b"\xB6"), 0xC71D)
        self.assertEqual(crc16_phy_of_plain(0xC71D), 0x00B6)
        self.assertEqual(crc16_phy_of_plain(0), 0)

        rng = random.Random(17)
        for length in range(1, 12):
            for _ in range(50):
                data = bytes(rng.getrandbits(8) for _ in range(length))
                sent = crc16_phy(data)
                self.assertEqual(crc16_phy_of_plain(crc16(data)), sent, data.hex())
                self.assertEqual(crc16(sent.to_bytes(2, "big")), crc16(data), data.hex())

    def test_crc_nibbles_sent(self):
        # Four nibbles of the PHY's CRC, least significant first, after the whitened payload
        self.assertEqual(payload_nibbles(Packet(0, 7, 0, b"\x12\x34\x56"))[6:], [5, 2, 6, 0])
        self.assertEqual(payload_nibbles(Packet(0, 7, 0, b"\xB6"))[2:], [6, 0xB, 0, 0])
        self.assertEqual(payload_nibbles(Packet(0, 7, 0, b"\xB6", crc_error=0x0100))[2:],
                         [6, 0xB, 1, 0])
        self.assertEqual(len(payload_nibbles(Packet(0, 7, 0, b"\xB6", crc=False))), 2)

    def test_header_checksum(self):
        # Length 0x12, 4/5, CRC on: n0 = 1, n1 = 2, n2 = 3, checksum 10100
        self.assertEqual(header_checksum(1, 2, 3), 0b10100)
        self.assertEqual(header_nibbles(0x12, 0, True), [1, 2, 3, 1, 4])
        self.assertEqual(header_nibbles(0xFF, 3, False), [15, 15, 8] + [
            header_checksum(15, 15, 8) >> 4, header_checksum(15, 15, 8) & 15])

    def test_header_check_sees_every_single_error(self):
        good = header_nibbles(0x12, 0, True)
        self.assertTrue(header_is_valid(good))
        for nibble in (0, 1, 2, 4):
            for bit in range(4):
                bad = list(good)
                bad[nibble] ^= 1 << bit
                self.assertFalse(header_is_valid(bad), (nibble, bit))
        bad = list(good)
        bad[3] ^= 1
        self.assertFalse(header_is_valid(bad))


class Demapper(unittest.TestCase):
    def test_clean_symbol_saturates(self):
        for sf in range(7, 13):
            for value in (0, 1, (1 << sf) - 1, 0x555 & ((1 << sf) - 1)):
                magnitudes = [0] * (1 << sf)
                magnitudes[bin_of_value(value, sf)] = 4000
                llrs = symbol_llrs(magnitudes, sf)
                self.assertEqual(llrs, [15 if (value >> b) & 1 else -16 for b in range(sf)])

    def test_header_symbol_keeps_upper_bits(self):
        sf = 9
        value = 0b101100100
        magnitudes = [0] * (1 << sf)
        magnitudes[bin_of_value(value, sf)] = 4000
        word = symbol_word(magnitudes, sf, header=True)
        self.assertEqual(unpack_llrs(word, sf - 2), [15 if (value >> b) & 1 else -16
                                                     for b in range(2, sf)])
        self.assertEqual(word >> (5 * (sf - 2)), 0)

    def test_shift_rounds_down(self):
        sf = 7
        magnitudes = [0] * (1 << sf)
        for difference, llr in [(-1, -1), (-256, -1), (-257, -2), (255, 0), (256, 1), (511, 1)]:
            magnitudes[bin_of_value(0, sf)] = 1000
            magnitudes[bin_of_value(1, sf)] = 1000 + difference
            self.assertEqual(symbol_llrs(magnitudes, sf)[0], llr)

    def test_maxima_match_definition(self):
        rng = random.Random(5)
        for sf in (7, 8, 10):
            for _ in range(20):
                magnitudes = [rng.randrange(1 << rng.choice([4, 12, 16])) for _ in range(1 << sf)]
                expected = []
                for b in range(sf):
                    m = [0, 0]
                    for k, magnitude in enumerate(magnitudes):
                        polarity = (value_of_bin(k, sf) >> b) & 1
                        m[polarity] = max(m[polarity], magnitude)
                    expected.append(tuple(m))
                self.assertEqual(bit_maxima(magnitudes, sf), expected)

    def test_word_packing(self):
        llrs = [-16, 15, -1, 0, 7, -8]
        word = pack_llrs(llrs)
        self.assertEqual(word & 0x1F, 0x10)
        self.assertEqual((word >> 5) & 0x1F, 0x0F)
        self.assertEqual((word >> 10) & 0x1F, 0x1F)
        self.assertEqual(word >> 30, 0)
        self.assertEqual(unpack_llrs(word, len(llrs)), llrs)

    def test_noise_formula(self):
        # xorshift32 from seed 1 gives 270369, 67634689, 2647435461, 307599695, 2398689233
        sequence = [270369, 67634689, 2647435461, 307599695, 2398689233]
        self.assertEqual(noise_magnitudes(5, 1 << 16, 1), [x >> 16 for x in sequence])
        self.assertEqual(noise_magnitudes(5, 600, 1), [((x >> 16) * 600) >> 16 for x in sequence])
        magnitudes = symbol_magnitudes(7, 10, 4000, 600, 2, 10, 77)
        self.assertEqual(magnitudes[10], 4000)
        magnitudes = symbol_magnitudes(7, 10, 4000, 600, 2, 11, 77)
        self.assertEqual(magnitudes[11], 1000)
        self.assertTrue(all(m < 600 for k, m in enumerate(magnitudes) if k not in (10, 11)))


class State(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            state = DecoderState(rng.getrandbits(10), rng.getrandbits(8), bool(rng.getrandbits(1)),
                                 rng.getrandbits(16), rng.getrandbits(28),
                                 bool(rng.getrandbits(1)))
            word = state.pack()
            self.assertLess(word, 1 << 64)
            self.assertEqual(DecoderState.unpack(word), state)

    def test_field_positions(self):
        self.assertEqual(DecoderState(index=0x3FF).pack(), 0x3FF)
        self.assertEqual(DecoderState(length=0xFF).pack(), 0xFF << 10)
        self.assertEqual(DecoderState(crc_enabled=True).pack(), 1 << 18)
        self.assertEqual(DecoderState(crc=0xFFFF).pack(), 0xFFFF << 19)
        self.assertEqual(DecoderState(carry=0xF << 24).pack(), 0xF << 59)
        self.assertEqual(DecoderState(carry=0xF).pack(), 0xF << 35)
        self.assertEqual(DecoderState(wait_crc=True).pack(), 1 << 63)


class EndToEnd(unittest.TestCase):
    def decode(self, *packets, lines=None, **channel):
        if lines is None:
            lines = [line for packet in packets for line in clean_lines(packet, **channel)]
        return DecoderPool().run(lines)

    def test_every_sf_and_rate(self):
        rng = random.Random(11)
        for sf in range(7, 13):
            for rate in range(4):
                for length, crc in [(1 + rng.randrange(20), True), (1 + rng.randrange(9), False)]:
                    payload = bytes(rng.getrandbits(8) for _ in range(length))
                    pool = self.decode(Packet(CONTEXT, sf, rate, payload, crc))
                    self.assertEqual(pool.outputs[CONTEXT], words_of(payload),
                                     (sf, rate, length, crc))
                    self.assertEqual(pool.states[CONTEXT], 0)

    def test_nibble_stream(self):
        # A 1-byte payload sends the byte itself as its CRC
        blocks = packet_blocks(Packet(0, 7, 0, b"\x12"))
        self.assertEqual(blocks[0], header_nibbles(1, 0, True))
        self.assertEqual(blocks[1], [0xD, 0xE] + [2, 1, 0, 0] + [0])
        self.assertEqual(len(blocks), 2)

        blocks = packet_blocks(Packet(0, 9, 1, b"\x00\x00\x00", crc=False))
        self.assertEqual(blocks[0][5:], [0xF, 0xF])
        self.assertEqual(blocks[1], [0xE, 0xF, 0xC, 0xF] + [0] * 5)

    def test_block_counts(self):
        # Header block at SF7 is five nibbles; SF8 adds one payload nibble
        self.assertEqual(len(packet_blocks(Packet(0, 7, 0, b"\x01"))), 2)
        self.assertEqual(len(packet_symbols(Packet(0, 7, 0, b"\x01"))), 8 + 5)
        self.assertEqual(len(packet_symbols(Packet(0, 8, 3, b"\x01\x02"))), 8 + 8)
        self.assertEqual(len(packet_symbols(Packet(0, 12, 1, b"\x01\x02", crc=False))), 8)

    def test_wait_crc(self):
        # SF8, 4 bytes and CRC: 1 payload nibble in the header block, 7 and the first CRC
        # nibble in the next, 3 CRC nibbles in the last. Nibble 7 of the word is zero.
        payload = bytes([0x5A, 0xC3, 0x71, 0x0E])
        packet = Packet(CONTEXT, 8, 1, payload)
        lines = clean_lines(packet)
        self.assertEqual(len(lines), 8 + 6 + 6)

        pool = self.decode(lines=lines[:14])
        self.assertEqual(pool.outputs[CONTEXT], [])
        state = DecoderState.unpack(pool.states[CONTEXT])
        self.assertTrue(state.wait_crc)
        self.assertEqual(state.index, 1)
        self.assertEqual(state.length, 0)
        self.assertEqual(state.carry, 0xE71C35A)
        # The CRC that the PHY sends, XORed with the first CRC nibble received
        sent = crc16_phy(payload)
        self.assertEqual(state.crc, sent ^ (sent & 0xF))

        pool.run(lines[14:])
        self.assertEqual(pool.outputs[CONTEXT], words_of(payload))
        self.assertEqual(pool.states[CONTEXT], 0)

    def test_crc_state_entering_wait_crc(self):
        for payload, sent in [(b"\x12\x34\x56", 0x0625), (b"\xB6", 0x00B6)]:
            for crc_nibbles, ok in [(sent, True), (crc16(payload), False)]:
                state = DecoderState()
                state.start(len(payload), True)
                outputs = []
                for nibble in payload_nibbles(Packet(0, 7, 0, payload, crc=False)):
                    state.consume(nibble, outputs)
                self.assertTrue(state.wait_crc)
                self.assertEqual(state.crc, sent, payload.hex())
                for n in range(4):
                    state.consume((crc_nibbles >> (4 * n)) & 0xF, outputs)
                    if n < 3:
                        self.assertEqual(state.crc, sent ^ (crc_nibbles & ((1 << (4 * n + 4)) - 1)))
                self.assertEqual(outputs, words_of(payload, crc_ok=ok), (payload.hex(), ok))
                self.assertEqual(state.pack(), 0)

    def test_every_sf_and_rate_1_byte_and_multi_block(self):
        for sf in range(7, 13):
            for rate in range(4):
                for length in (1, 3 * sf // 2):
                    payload = bytes(range(0xA0, 0xA0 + length))
                    packet = Packet(CONTEXT, sf, rate, payload)
                    if length > 1:
                        self.assertGreaterEqual(len(packet_blocks(packet)), 3)
                    pool = self.decode(packet)
                    self.assertEqual(pool.outputs[CONTEXT], words_of(payload), (sf, rate, length))
                    self.assertEqual(pool.states[CONTEXT], 0)

    def test_crc_failure(self):
        payload = b"\x10\x20\x30\x40\x50"
        pool = self.decode(Packet(CONTEXT, 9, 2, payload, crc_error=0x0400))
        self.assertEqual(pool.outputs[CONTEXT], words_of(payload, crc_ok=False))

    def test_header_failure(self):
        bad = Packet(CONTEXT, 7, 1, b"\x01\x02\x03\x04\x05\x06", checksum_error=2)
        good = Packet(CONTEXT, 7, 1, b"\x07")
        pool = self.decode(bad, good)
        self.assertEqual(pool.outputs[CONTEXT], [failed()] + words_of(good.payload))

    def test_length_zero(self):
        empty = Packet(CONTEXT, 8, 0, b"", extra_blocks=1)
        pool = self.decode(empty)
        self.assertEqual(pool.outputs[CONTEXT], [failed()])

    def test_header_while_unfinished(self):
        first = Packet(CONTEXT, 8, 0, bytes(range(1, 13)))
        second = Packet(CONTEXT, 8, 0, b"\xAA\xBB")
        lines = clean_lines(first)[:8 + 5] + clean_lines(second)
        pool = self.decode(lines=lines)
        self.assertEqual(pool.outputs[CONTEXT], [OutputWord(0x04030201), failed()]
                         + words_of(second.payload))

    def test_header_while_waiting_for_crc(self):
        first = Packet(CONTEXT, 8, 1, b"\x01\x02\x03\x04")
        second = Packet(CONTEXT, 8, 1, b"\x05")
        pool = self.decode(lines=clean_lines(first)[:14] + clean_lines(second))
        self.assertEqual(pool.outputs[CONTEXT], [failed()] + words_of(second.payload))

    def test_payload_block_after_end(self):
        first = Packet(CONTEXT, 7, 2, b"\x01", crc=False, extra_blocks=2)
        second = Packet(CONTEXT, 7, 2, b"\x02")
        pool = self.decode(first, second)
        self.assertEqual(pool.outputs[CONTEXT], words_of(first.payload) + words_of(second.payload))

    def test_lost_symbol_is_corrected(self):
        for rate in range(4):
            payload = bytes(range(30, 46))
            lines = clean_lines(Packet(CONTEXT, 8, rate, payload))
            lines[10].noise = 12000
            magnitudes = symbol_magnitudes(8, lines[10].peak_bin, 4000, 12000, 0, 0, lines[10].seed)
            self.assertNotEqual(max(range(256), key=magnitudes.__getitem__), lines[10].peak_bin)
            pool = self.decode(lines=lines)
            self.assertEqual(pool.outputs[CONTEXT], words_of(payload), rate)


class ContextRules(unittest.TestCase):
    def test_payload_without_header_is_discarded(self):
        fill = ContextFill()
        for _ in range(6):
            self.assertIsNone(fill.take(0, 7, 0, header=False))
        self.assertEqual(fill.discarded, 6)
        self.assertEqual(fill.column, 0)

    def test_header_block_completes(self):
        fill = ContextFill()
        blocks = [fill.take(n, 7, 2, header=True) for n in range(8)]
        self.assertEqual(blocks[:7], [None] * 7)
        self.assertEqual(blocks[7].words, list(range(8)))
        self.assertTrue(blocks[7].header)
        blocks = [fill.take(n, 7, 2, header=False) for n in range(7)]
        self.assertEqual(blocks[6].words, list(range(7)))
        self.assertFalse(blocks[6].header)
        self.assertEqual(fill.discarded, 0)

    def test_payload_inside_header_block(self):
        fill = ContextFill()
        for n in range(3):
            fill.take(n, 7, 0, header=True)
        self.assertIsNone(fill.take(9, 7, 0, header=False))
        self.assertTrue(fill.awaiting_header)
        self.assertEqual((fill.column, fill.words, fill.discarded), (0, [], 1))
        self.assertIsNone(fill.take(9, 7, 0, header=False))
        self.assertEqual(fill.discarded, 2)

    def test_header_inside_payload_block(self):
        fill = ContextFill()
        for n in range(8):
            fill.take(n, 7, 0, header=True)
        fill.take(100, 7, 0, header=False)
        fill.take(101, 7, 0, header=False)
        blocks = [fill.take(200 + n, 7, 0, header=True) for n in range(8)]
        self.assertEqual(blocks[7].words, list(range(200, 208)))
        self.assertEqual(fill.discarded, 0)

    def test_repeated_header_symbols_continue(self):
        fill = ContextFill()
        for n in range(4):
            fill.take(n, 7, 0, header=True)
        self.assertEqual(fill.column, 4)


class RegisterCounters(unittest.TestCase):
    def run_cycles(self, revision, seed, cycles=2000):
        rng = random.Random(seed)
        counter = Counter(revision)
        total = reported = 0
        for _ in range(cycles):
            events = rng.choice([0, 0, 1, 2, 4])
            total += events
            if rng.random() < 0.05:
                reported += counter.cycle(events, read=True)
            else:
                counter.cycle(events)
        reported += counter.cycle(0, read=True)
        return total, reported

    def test_reads_count_every_event_once(self):
        for seed in range(5):
            total, reported = self.run_cycles(1, seed)
            self.assertEqual(reported, total)

    def test_revision_0_reads_count_again(self):
        total, reported = self.run_cycles(0, 1)
        self.assertGreater(reported, total)

    def test_event_in_read_cycle_starts_new_count(self):
        counter = Counter(1)
        counter.cycle(1)
        counter.cycle(1)
        self.assertEqual(counter.cycle(4, read=True), 2)
        self.assertEqual(counter.cycle(0, read=True), 4)
        self.assertEqual(counter.cycle(0, read=True), 0)

    def test_write_clear_keeps_its_cycle_in_revision_1_only(self):
        for revision, left in ((0, 0), (1, 1)):
            counter = Counter(revision)
            counter.cycle(3)
            counter.cycle(1, write=True)
            self.assertEqual(counter.cycle(0, read=True), left)

    def test_revision_0_read_keeps_the_count(self):
        counter = Counter(0)
        counter.cycle(2)
        self.assertEqual(counter.cycle(1, read=True), 2)
        self.assertEqual(counter.cycle(0, read=True), 3)

    def test_counter_wraps(self):
        counter = Counter(1)
        counter.value = (1 << 32) - 1
        counter.cycle(2)
        self.assertEqual(counter.cycle(0, read=True), 1)


class CommittedCases(unittest.TestCase):
    """The committed cases must be what the model gives for their symbols."""

    CASES = ["sustained", "sf_rate_sweep", "lane_hop", "backpressure", "bank_contention",
             "errors", "reset_reg", "registers", "bank_hopping", "lane_rotation", "table_state",
             "lane_llr", "pool_halves", "pool_contention", "pool_tags", "pool_words", "phy_packets"]

    def test_cases_match_model(self):
        for name in self.CASES:
            directory = ROOT / "tests" / "cases" / name
            pool = DecoderPool().run(read_symbols(directory / "symbols.hex"))
            expected = read_expected(directory / "expected.hex")
            decoded = [ExpectedWord(c, w.data, w.last, w.last and w.crc_ok)
                       for c in sorted(pool.outputs) for w in pool.outputs[c]]
            self.assertEqual(decoded, expected, name)

    def test_table_states_match_model(self):
        directory = ROOT / "tests" / "cases" / "table_state"
        lines = read_symbols(directory / "symbols.hex")
        text = (directory / "table.hex").read_text().split()
        self.assertEqual(text[-1], "F" * 32)
        checks = [int(entry, 16) for entry in text[:-1]]
        self.assertTrue(checks)

        pool = DecoderPool()
        done = 0
        for entry in checks:
            line, context, state = entry >> 96, (entry >> 64) & 0x7F, entry & (1 << 64) - 1
            self.assertEqual(lines[line].context, context)
            pool.run(lines[done:line + 1])
            done = line + 1
            self.assertEqual(pool.states[context], state, f"context {context} after line {line}")

    def test_reset_clk_groups(self):
        directory = ROOT / "tests" / "cases" / "reset_clk"
        expected = read_expected(directory / "expected.hex")
        whole = read_expected(ROOT / "tests" / "cases" / "reset_reg" / "expected.hex")
        self.assertTrue(any(word.group == 1 for word in expected))
        self.assertEqual([(w.context, w.data, w.last, w.crc_ok) for w in expected],
                         [(w.context, w.data, w.last, w.crc_ok) for w in whole])


if __name__ == "__main__":
    unittest.main()
