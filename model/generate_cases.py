#!/usr/bin/env python3
"""Testbench case generator"""

import itertools
import random
import sys
from pathlib import Path

# Keep the source tree free of bytecode, since only cases may be generated into it
sys.dont_write_bytecode = True

from case_format import (  # noqa: E402
    ILLEGAL_TAG,
    NORMAL,
    RESET_MARKER,
    STRAY_BEATS,
    ExpectedWord,
    SymbolLine,
    write_expected,
    write_symbols,
)
from channel import symbol_magnitudes  # noqa: E402
from coding import CODEBOOKS, bin_of_value, header_checksum, kept_bit_of, value_of_bin  # noqa: E402
from demapper import symbol_llrs  # noqa: E402
from pool import DecoderPool, line_word  # noqa: E402
from transmitter import Packet, packet_symbols  # noqa: E402

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
LANES = 4


# Channel profiles

def quiet(rng, sf):
    return dict(peak=4000, noise=600)


def noisy(rng, sf):
    # One symbol in ten has a noise amplitude above the peak
    draw = rng.random()
    if draw < 0.70:
        noise = rng.randrange(500, 3000)
    elif draw < 0.90:
        noise = rng.randrange(3000, 4000)
    else:
        noise = rng.randrange(4000, 6000)

    settings = dict(peak=4000, noise=noise)
    if rng.random() < 0.3:
        settings["interferer_shift"] = rng.randrange(1, 4)
        settings["interferer_bin"] = rng.randrange(1 << sf)
    return settings


# Case building

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.packets = []

    def seed(self):
        return self.rng.getrandbits(32) or 1

    def packet(self, context, sf, rate, length, crc=True, payload=None, **faults):
        if payload is None:
            payload = bytes(self.rng.getrandbits(8) for _ in range(length))
        packet = Packet(context, sf, rate, payload, crc, **faults)
        self.packets.append(packet)
        return packet

    def lines(self, packet, lane, channel=quiet, gaps=None):
        lines = []
        for s, symbol in enumerate(packet_symbols(packet, self.rng)):
            settings = channel(self.rng, packet.sf)
            lines.append(SymbolLine(
                lane=lane[s] if isinstance(lane, list) else lane,
                gap=gaps(self.rng) if gaps else 0,
                context=packet.context, sf=packet.sf, rate=packet.rate,
                header=symbol.header, peak_bin=symbol.peak_bin, seed=self.seed(),
                **settings))
        return lines

    def illegal(self, lane, context, sf, beats):
        return SymbolLine(lane=lane, kind=ILLEGAL_TAG, context=context, sf=sf,
                          peak_bin=beats << 4, noise=900, seed=self.seed())

    def stray(self, lane, beats):
        return SymbolLine(lane=lane, kind=STRAY_BEATS, peak_bin=beats << 4, noise=900,
                          seed=self.seed())


def round_robin(streams):
    streams = [list(stream) for stream in streams]
    order = []
    while any(streams):
        for stream in streams:
            if stream:
                order.append(stream.pop(0))
    return order


def check(condition, message):
    if not condition:
        raise RuntimeError(message)


def decode(lines):
    pool = DecoderPool().run(lines)

    # Bits 3 to 1 of header nibble 3 are left out of the check, so keep cases clear of
    # headers that pass only because of that
    for nibbles in pool.headers:
        received = (nibbles[3] & 1) << 4 | nibbles[4]
        if received == header_checksum(*nibbles[:3]):
            check(nibbles[3] >> 1 == 0, f"header {nibbles} passes on bit 0 of nibble 3 only")
    return pool


def expected_words(outputs, group=0):
    return [ExpectedWord(context, w.data, w.last, w.last and w.crc_ok, group)
            for context in sorted(outputs) for w in outputs[context]]


def clean_words(packets):
    """Words of the packets when every symbol decodes correctly"""
    outputs = {}
    for packet in packets:
        data = packet.payload + bytes(-len(packet.payload) % 4)
        words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
        crc_ok = not packet.crc_error
        entries = [(w, False, False) for w in words[:-1]] + [(words[-1], True, crc_ok)]
        outputs.setdefault(packet.context, []).extend(entries)
    return outputs


def as_tuples(outputs):
    return {c: [(w.data, w.last, w.last and w.crc_ok) for w in words]
            for c, words in outputs.items() if words}


def write_table(path, checks):
    with open(path, "w") as output:
        for line, context, state in checks:
            output.write(f"{line << 96 | context << 64 | state:032X}\n")
        output.write("F" * 32 + "\n")


def write_case(name, lines, expected, root=CASES_DIRECTORY, checks=None):
    directory = root / name
    directory.mkdir(parents=True, exist_ok=True)
    write_symbols(directory / "symbols.hex", lines)
    write_expected(directory / "expected.hex", expected)
    if checks is not None:
        write_table(directory / "table.hex", checks)

    beats = [0] * LANES
    for line in lines:
        beats[line.lane] += line.beats
    symbols = sum(1 for line in lines if line.kind != RESET_MARKER)
    per_lane = " ".join(str(b) for b in beats)
    print(f"{name}: {symbols} symbols, beats per lane {per_lane}, {len(expected)} expected words")


def finish(case, lines, clean=True):
    pool = decode(lines)
    if clean:
        check(as_tuples(pool.outputs) == clean_words(case.packets), f"{case.name} decodes wrongly")
    return {case.name: (lines, expected_words(pool.outputs))}


# Cases

def sustained():
    case = Case("sustained", 1)
    streams = []
    for c in range(128):
        sf, length = (7, 1) if c < 64 else (8, 2)
        packet = case.packet(c, sf, (c >> 2) % 4, length)
        streams.append(case.lines(packet, c % LANES))

    lines = round_robin(streams)
    check(len(lines) == 1856, "sustained symbol count")
    return finish(case, lines)


def balanced(packets):
    """Packets on lanes, longest first to the lightest lane"""
    load = [0] * LANES
    lanes = [[] for _ in range(LANES)]
    sized = [(len(packet_symbols(p)) << p.sf, p) for p in packets]
    for beats, packet in sorted(sized, key=lambda entry: -entry[0]):
        lane = load.index(min(load))
        load[lane] += beats
        lanes[lane].append(packet)
    return lanes


def sf_rate_sweep():
    case = Case("sf_rate_sweep", 2)
    # Picks per rate, then lengths and CRC flags
    lengths = {
        7: (4, [(1, True), (6, False), (13, True), (20, False)]),
        8: (3, [(4, True), (9, False), (17, True)]),
        9: (2, [(3, True), (11, False), (20, True)]),
        10: (1, [(7, True), (2, False), (14, True)]),
        11: (1, [(3, True), (2, False)]),
        12: (1, [(5, True), (2, False), (1, True), (3, False)]),
    }
    packets = []
    context = 0
    for sf, (count, choices) in lengths.items():
        for rate in range(4):
            for i in range(count):
                length, crc = choices[(rate + i) % len(choices)]
                packets.append(case.packet(context, sf, rate, length, crc))
                context += 1

    def gaps(rng):
        return rng.randrange(1, 4) if rng.random() < 0.2 else 0

    streams = []
    for lane, lane_packets in enumerate(balanced(packets)):
        lane_streams = [case.lines(p, lane, noisy, gaps) for p in lane_packets]
        streams.append(round_robin(lane_streams))
    return finish(case, round_robin(streams), clean=False)


def lane_hop():
    case = Case("lane_hop", 3)
    streams = []

    def hops(packet):
        lanes = [case.rng.randrange(LANES)]
        while len(lanes) < len(packet_symbols(packet)):
            lanes.append(case.rng.choice([n for n in range(LANES) if n != lanes[-1]]))
        return lanes

    long_packets = [(9, 1, 20, True), (9, 3, 15, False), (10, 2, 12, True),
                    (10, 0, 9, False), (11, 3, 10, True), (12, 0, 8, True)]
    for i, (sf, rate, length, crc) in enumerate(long_packets):
        packet = case.packet(16 + i, sf, rate, length, crc)
        streams.append(case.lines(packet, hops(packet)))

    # Word held for the CRC, nibble 7 zero
    waiting = case.packet(24, 8, 1, 4, payload=bytes([0x5A, 0xC3, 0x71, 0x0E]))
    streams.append(case.lines(waiting, hops(waiting)))

    for i in range(16):
        packet = case.packet(32 + i, 7 + i % 2, i % 4, 1 + (3 * i) % 7)
        streams.append(case.lines(packet, i % LANES))
    return finish(case, round_robin(streams))


def backpressure():
    case = Case("backpressure", 4)

    # Groups of four, blocks completing together
    lanes = [[] for _ in range(LANES)]
    for g, (sf, rate, length, crc) in enumerate([(7, 0, 12, True), (8, 2, 10, False),
                                                 (9, 3, 6, True)]):
        for lane in range(LANES):
            lanes[lane] += case.lines(case.packet(64 + 4 * g + lane, sf, rate, length, crc), lane)

    # Long SF12 packet among short ones
    for lane in range(LANES):
        streams = []
        if lane == 0:
            streams.append(case.lines(case.packet(0, 12, 0, 8), 0))
        for i in range(4):
            context = 4 * (i + 1) + lane
            count = 2 if lane == 0 else 4
            packets = [case.packet(context, 7, case.rng.randrange(4), case.rng.randrange(1, 9),
                                   case.rng.random() < 0.8) for _ in range(count)]
            streams.append([line for p in packets for line in case.lines(p, lane)])
        lanes[lane] += round_robin(streams)
    return finish(case, round_robin(lanes))


def bank_contention():
    case = Case("bank_contention", 5)
    lanes = [[] for _ in range(LANES)]
    for i in range(16):
        context = 5 + 8 * i
        packets = [case.packet(context, case.rng.choice([7, 8]), case.rng.randrange(4),
                               case.rng.randrange(2, 9)) for _ in range(2)]
        lanes[i % LANES].append([line for p in packets for line in case.lines(p, i % LANES)])
    return finish(case, round_robin(round_robin(streams) for streams in lanes))


def errors():
    case = Case("errors", 6)
    streams = []

    def sent(lane, first, *later, keep=None):
        """Of the first packet, only the symbols in keep are sent."""
        lines = case.lines(first, lane)
        if keep is not None:
            lines = [lines[s] for s in keep]
        for packet in later:
            lines += case.lines(packet, lane)
        return lines

    # Illegal tag inside a good packet
    good = sent(0, case.packet(1, 7, 0, 3))
    streams.append(good[:3] + [case.illegal(1, 1, 5, 16)] + good[3:])

    streams.append(sent(1, case.packet(2, 8, 1, 3, crc_error=0x0100)))
    streams.append(sent(2, case.packet(3, 7, 2, 5, checksum_error=1), case.packet(3, 7, 2, 2)))
    streams.append(sent(3, case.packet(4, 7, 1, 0, extra_blocks=1), case.packet(4, 8, 0, 2)))

    # Header block while a packet is unfinished
    streams.append(sent(0, case.packet(5, 9, 0, 14), case.packet(5, 9, 0, 3), keep=range(13)))
    streams.append(sent(1, case.packet(10, 8, 1, 4), case.packet(10, 8, 3, 5), keep=range(14)))
    streams.append(sent(2, case.packet(12, 8, 2, 9), case.packet(12, 8, 2, 3, checksum_error=4),
                        keep=range(14)))

    # No header since reset
    streams.append(sent(1, case.packet(6, 7, 3, 4), case.packet(6, 7, 3, 1), keep=range(8, 24)))

    # Header flag changes inside a block
    streams.append(sent(2, case.packet(7, 8, 1, 6), case.packet(7, 8, 1, 2),
                        keep=[0, 1, 2] + list(range(8, 20))))
    streams.append(sent(3, case.packet(8, 8, 2, 6), case.packet(8, 8, 2, 4), keep=range(10)))

    # Payload block after the end
    streams.append(sent(0, case.packet(11, 7, 0, 1, crc=False, extra_blocks=1),
                        case.packet(11, 7, 0, 2)))

    streams.append([case.illegal(2, 9, 13, 32)])
    lines = round_robin(streams)
    lines.insert(20, case.stray(0, 5))
    lines.insert(45, case.stray(3, 1))
    return finish(case, lines, clean=False)


def reset_cases():
    case = Case("reset", 7)
    lanes = [[] for _ in range(LANES)]
    cut = set()

    # Packets cut by the reset
    for lane in range(LANES):
        streams = []
        for n in range(2):
            streams.append(case.lines(case.packet(20 + lane + 4 * n, 9, 1, 12), lane))
            cut.update(id(line) for line in streams[-1])
        lanes[lane] = round_robin(streams)

    # Marker halfway through lane 0
    middle = len(lanes[0]) // 2
    fresh = case.lines(case.packet(30, 7, 2, 3), 0)
    lanes[0] = (lanes[0][:middle] + [SymbolLine(lane=0, kind=RESET_MARKER)]
                + round_robin([lanes[0][middle:], fresh]))

    # New packets after the reset
    for lane in range(LANES):
        streams = [case.lines(case.packet(20 + lane + 4 * n, 7 + n, lane, 2 + lane + n), lane)
                   for n in range(2)]
        streams.append(case.lines(case.packet(31 + lane, 8, 3 - lane, 5), lane))
        lanes[lane] += round_robin(streams)

    lines = round_robin(lanes)
    cut_lines = [line for line in lines if id(line) in cut]
    later_lines = [line for line in lines if id(line) not in cut]
    cut_words = expected_words(decode(cut_lines).outputs, group=1)
    later_pool = decode(later_lines)

    # Cut packets' late symbols must change nothing
    words = {id(line): line_word(line) for line in lines if line.kind == NORMAL}
    for context in {line.context for line in cut_lines}:
        own_cut = [line for line in cut_lines if line.context == context]
        own_later = [line for line in later_lines
                     if line.context == context and line.kind == NORMAL]
        for start in range(1, len(own_cut)):
            pool = DecoderPool()
            for line in own_cut[start:] + own_later:
                pool.receive(line.context, line.sf, line.rate, line.header, words[id(line)])
            check(pool.outputs[context] == later_pool.outputs[context],
                  f"context {context} changes when cut before symbol {start}")

    whole = decode(lines).outputs
    check(as_tuples(whole) == clean_words(case.packets), "reset traffic decodes wrongly")
    reset_clk = sorted(cut_words + expected_words(later_pool.outputs),
                       key=lambda word: word.context)
    reset_reg = expected_words(whole)
    return {"reset_clk": (lines, reset_clk), "reset_reg": (lines, reset_reg)}


def rotate(packets, lanes_of):
    """Symbols step by step, symbol s of packet n on lane lanes_of(n, s)"""
    order = []
    for step in range(max(len(lines) for lines in packets)):
        for number, lines in enumerate(packets):
            if step < len(lines):
                lines[step].lane = lanes_of(number, step)
                order.append(lines[step])
    return order


def marginal(case, lines):
    # Payload symbols whose noise nearly reaches the peak give LLRs of a few units, where
    # one unit changes the decision
    for line in lines:
        if not line.header:
            line.noise = case.rng.randrange(3400, 4200)
    return lines


def tied(case, context, lane):
    """SF7 packet whose first payload block has soft-decision ties in codewords 1 and 3

    In codeword j the bit from column j (bit 0 of its value) is received wrong and the bit
    from column j - 1 (bit 1 of its value) right, both with an LLR of exactly 8, so the two
    candidates tie and the lower nibble wins. A demapper whose maxima are off by a few units
    at bit 0 breaks the tie the other way.
    """
    while True:
        packet = case.packet(context, 7, 0, 6)
        lines = case.lines(packet, lane)
        block = lines[8:13]
        values = [value_of_bin(line.peak_bin, 7) for line in block]
        if all(values[j] & 1 != values[j - 1] >> 1 & 1 for j in (1, 3)):
            break
        case.packets.pop()

    for j in (1, 3):
        wrong, right = block[j], block[j - 1]
        wrong.peak_bin = bin_of_value(values[j] ^ 1, 7)
        wrong.interferer_bin = bin_of_value(values[j], 7)
        right.interferer_bin = bin_of_value(values[j - 1] ^ 2, 7)
        for line in (wrong, right):
            line.peak, line.noise, line.interferer_shift = 4096, 0, 1
    return lines


def bank_hopping():
    case = Case("bank_hopping", 9)
    contexts = [6 + 8 * i for i in range(16)]

    # Waves of four equal packets on bank 6, two waves at a time, so that four fetches
    # start together while the other wave's words are written
    lines = []
    shapes = [(7, 3, 11), (7, 0, 9), (7, 2, 14), (8, 3, 10)]
    for pair in range(2):
        packets = []
        for w in range(2):
            sf, rate, length = shapes[2 * pair + w]
            for k in range(4):
                context = contexts[4 * (2 * pair + w) + k]
                error = 1 << (4 * k + 2 * w + pair) if k != 3 else 0
                packet = case.packet(context, sf, rate, length, crc_error=error)
                packets.append(case.lines(packet, 0))
        lines += rotate(packets, lambda number, step: (number % 4 + step) % LANES)
    return finish(case, lines, clean=False)


def lane_rotation():
    case = Case("lane_rotation", 10)

    # Every context on every lane, single-bit CRC errors at each position, marginal payloads
    packets = []
    ties = []
    for c in range(128):
        sf = 7 if c % 4 != 3 else 8
        error = 1 << (c // 4 % 16) if c % 4 == 1 else 0
        if c % 16 == 7:
            # A header block that cuts a packet in its payload, with the byte index past 0
            lines = case.lines(case.packet(c, sf, 1, 12), 0)[:14]
            lines += case.lines(case.packet(c, sf, 2, 3), 0)
        else:
            lines = case.lines(case.packet(c, sf, (c >> 2) % 4, 1 + c % 9, crc_error=error), 0)
        if c % 8 == 2:
            lines = marginal(case, lines)
        if c % 16 == 0:
            # A second packet right behind, which fills the other half
            lines += case.lines(case.packet(c, sf, 3 - (c >> 2) % 4, 5), 0)
        if c % 32 == 9:
            tie_lines = tied(case, c, 1)
            ties += tie_lines
            lines += tie_lines
        packets.append(lines)
    lines = rotate(packets, lambda number, step: (number + step) % LANES)

    # The tied packets stay on lane 1
    for line in ties:
        line.lane = 1
    return finish(case, lines, clean=False)


def table_state():
    case = Case("table_state", 11)

    # Each wave is four equal packet sequences that reach their block ends together, so all
    # four lanes decode, and the table is read between blocks. The last wave cuts a packet in
    # its payload with the next packet's header block.
    waves = [
        [(7, 1, 2, None)],
        [(8, 2, 4, None)],
        [(9, 3, 4, None)],
        [(8, 0, 3, None)],
        [(7, 0, 12, None)],
        [(10, 2, 9, None)],
        [(8, 1, 12, 14), (8, 2, 3, None)],
    ]
    lines = []
    checks = []
    pool = DecoderPool()
    context = 40
    for shapes in waves:
        members = []
        for _ in range(LANES):
            blocks = []
            for sf, rate, length, keep in shapes:
                packet_lines = case.lines(case.packet(context, sf, rate, length), 0)[:keep]
                blocks.append(packet_lines[:8])
                rest = packet_lines[8:]
                while rest:
                    blocks.append(rest[:5 + rate])
                    rest = rest[5 + rate:]
            members.append((context, blocks))
            context += 1

        for number in range(len(members[0][1])):
            step_lines = [member_blocks[number] for _, member_blocks in members]
            sent = rotate(step_lines, lambda k, step: (k + step + number) % LANES)
            lines += sent
            pool.run(sent)
            if number == len(members[0][1]) - 1:
                continue
            for member_context, _ in members:
                last = max(i for i, line in enumerate(lines) if line.context == member_context)
                checks.append((last, member_context, pool.states[member_context]))

    check(all(state != 0 for _, _, state in checks), "table_state reads an idle context")
    return {case.name: (lines, finish(case, lines, clean=False)[case.name][1], checks)}


def registers():
    case = Case("registers", 8)
    streams = [
        case.lines(case.packet(0, 7, 0, 4), 0),
        case.lines(case.packet(1, 7, 1, 2, crc_error=0x8000), 1),
        case.lines(case.packet(2, 7, 2, 6, crc=False), 2),
        case.lines(case.packet(3, 7, 3, 1), 3),
        case.lines(case.packet(9, 7, 1, 3), 0),
    ]
    return finish(case, round_robin(streams))


def weak_pair(case, context, sf, rate):
    """Packet whose first payload block holds one codeword decided by a score margin of 2

    In that codeword the bit from column i is received wrong with an LLR of exactly 1 and the bit from column j
    right with an LLR of exactly 2. The sent codeword and the one with both bits flipped differ in just these two
    bits, so the sent nibble wins by 2. An LLR of 1 read as 3 (bit 9 of M1 - M0 set) turns the decision. Both
    columns have a peak of 640 and no noise, and column i has its peak on the wrong value and an interferer of 320
    on the sent one, so their other bits stay right with LLRs of 2 or -3. At SF12 the weak wrong bit is bit 11 of
    the value, the LLR that only SF12 symbols have.
    """
    while True:
        packet = case.packet(context, sf, rate, sf - 4)
        lines = case.lines(packet, 0)
        block = lines[8:13 + rate]
        values = [value_of_bin(line.peak_bin, sf) for line in block]
        pairs = []
        for k in range(sf):
            bits = [values[i] >> kept_bit_of(k, i, sf) & 1 for i in range(5 + rate)]
            for i, j in itertools.permutations(range(5 + rate), 2):
                flipped = list(bits)
                flipped[i] ^= 1
                flipped[j] ^= 1
                top = sf < 12 or kept_bit_of(k, i, sf) == 11
                if top and bits[i] == 0 and bits[j] == 1 and flipped in CODEBOOKS[rate]:
                    pairs.append((k, i, j))
        if pairs:
            break
        case.packets.pop()

    k, i, j = pairs[case.rng.randrange(len(pairs))]
    wrong, right = block[i], block[j]
    wrong.peak_bin = bin_of_value(values[i] ^ 1 << kept_bit_of(k, i, sf), sf)
    wrong.interferer_bin = bin_of_value(values[i], sf)
    wrong.interferer_shift = 1
    right.interferer_shift = 0
    for line in (wrong, right):
        line.peak, line.noise = 640, 0

    llrs = [symbol_llrs(symbol_magnitudes(line.sf, line.peak_bin, line.peak, line.noise, line.interferer_shift,
                                          line.interferer_bin, line.seed), sf) for line in (wrong, right)]
    check(llrs[0][kept_bit_of(k, i, sf)] == 1 and llrs[1][kept_bit_of(k, j, sf)] == 2,
          f"context {context}: weak LLRs {llrs}")
    return lines


def lane_llr():
    case = Case("lane_llr", 12)

    # One weak decision at every SF, at the rates whose codes have codewords two bits apart
    lines = []
    for number, (sf, rate) in enumerate([(7, 0), (8, 1), (9, 1), (10, 0), (11, 1), (12, 1)]):
        lines += weak_pair(case, 48 + number, sf, rate)
    return finish(case, lines)


def pool_halves():
    case = Case("pool_halves", 13)

    # One SF8 packet a lane whose payload block gives a word, so that with the output held low
    # every decoder ends up holding a block
    streams = [case.lines(case.packet(100 + lane, 8, 0, 2), lane) for lane in range(LANES)]

    # Contexts 48 to 59, three a lane, each with a header block and two payload blocks sent side
    # by side. Both halves fill while no decoder is free, and the third block waits.
    for lane in range(LANES):
        packets = [case.packet(context, 7, (context >> 2) % 4, 4)
                   for context in range(48 + lane, 60, LANES)]
        streams[lane] += round_robin([case.lines(packet, lane) for packet in packets])
    return finish(case, round_robin(streams))


def pool_contention():
    case = Case("pool_contention", 14)

    # As bank_contention, with every block at rate 4/6, whose code corrects no wrong bit, so that
    # one word read from a wrong row of the bank changes the decoded payload
    lanes = [[] for _ in range(LANES)]
    for i in range(16):
        context = 5 + 8 * i
        packets = [case.packet(context, case.rng.choice([7, 8]), 1, case.rng.randrange(2, 9))
                   for _ in range(2)]
        lanes[i % LANES].append([line for p in packets for line in case.lines(p, i % LANES)])
    return finish(case, round_robin(round_robin(streams) for streams in lanes), clean=False)


def pool_tags():
    case = Case("pool_tags", 15)

    # Every SF outside 7 to 12 on every lane, between the symbols of a good packet
    illegal_sfs = list(range(7)) + [13, 14, 15]
    streams = []
    for lane in range(LANES):
        good = case.lines(case.packet(120 + lane, 7, lane, 3), lane)
        order = illegal_sfs[lane:] + illegal_sfs[:lane]
        tags = [case.illegal(lane, 124 + lane, sf, case.rng.randrange(1, 40)) for sf in order]
        streams.append(round_robin([good, tags]))
    return finish(case, round_robin(streams))


def pool_words():
    case = Case("pool_words", 16)

    # SF11 packets of 13 bytes without CRC, four a lane sent side by side. The last block of each
    # gives three words, the last two a cycle apart, so a decoder's words queue up while the merge
    # forwards another lane's block.
    streams = []
    for lane in range(LANES):
        packets = [case.packet(1 + 8 * (4 * k + lane), 11, (k + lane) % 4, 13, crc=False)
                   for k in range(4)]
        streams.append(round_robin([case.lines(packet, lane) for packet in packets]))
    return finish(case, round_robin(streams))


def phy_packets():
    case = Case("phy_packets", 17)

    # At every SF and rate a 1-byte packet with CRC (contexts 48 to 71) and one with CRC whose payload
    # spans two payload blocks and whose CRC nibbles straddle the boundary into a third (contexts 72 to
    # 95), clean bins
    packets = []
    for sf in range(7, 13):
        for rate in range(4):
            number = 4 * (sf - 7) + rate
            packets.append(case.packet(48 + number, sf, rate, 1))

            # Payload nibble p is in payload block m for sf - 7 + (m - 1) sf <= p < sf - 7 + m sf, so block 2
            # ends before p = 3 sf - 7. The CRC nibbles, p = 2 length to 2 length + 3, straddle that end when 1
            # to 3 of them come before it.
            boundary = 3 * sf - 7
            length = case.rng.choice([n for n in range(boundary) if boundary - 3 <= 2 * n < boundary])
            packets.append(case.packet(72 + number, sf, rate, length))

    streams = []
    for lane, lane_packets in enumerate(balanced(packets)):
        streams.append(round_robin([case.lines(p, lane) for p in lane_packets]))
    return finish(case, round_robin(streams))


CASES = [sustained, sf_rate_sweep, lane_hop, backpressure, bank_contention, errors, reset_cases,
         registers, bank_hopping, lane_rotation, table_state, lane_llr, pool_halves, pool_contention,
         pool_tags, pool_words, phy_packets]


def main():
    root = CASES_DIRECTORY
    if len(sys.argv) == 3 and sys.argv[1] == "--output":
        root = Path(sys.argv[2])
    elif len(sys.argv) != 1:
        sys.exit("usage: generate_cases.py [--output DIRECTORY]")
    root.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        for name, (lines, expected, *checks) in build().items():
            write_case(name, lines, expected, root, *checks)


if __name__ == "__main__":
    main()
