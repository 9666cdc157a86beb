"""Lines of symbols.hex and expected.hex"""

from dataclasses import dataclass

NORMAL = 0
ILLEGAL_TAG = 1
RESET_MARKER = 2
STRAY_BEATS = 3

BINS_PER_BEAT = 2
SYMBOL_END = "F" * 32
EXPECTED_END = "F" * 16


@dataclass
class SymbolLine:
    lane: int
    kind: int = NORMAL
    gap: int = 0
    context: int = 0
    sf: int = 0
    rate: int = 0
    header: bool = False
    peak_bin: int = 0
    peak: int = 0
    noise: int = 0
    interferer_shift: int = 0
    interferer_bin: int = 0
    seed: int = 1

    @property
    def beats(self):
        if self.kind == NORMAL:
            return (1 << self.sf) // BINS_PER_BEAT
        if self.kind == RESET_MARKER:
            return 0
        return self.peak_bin >> 4

    def pack(self):
        limits = [
            (self.lane, 4), (self.kind, 4), (self.gap, 8), (self.context, 7), (self.sf, 4),
            (self.rate, 2), (self.peak_bin, 12), (self.peak, 16), (self.noise, 16),
            (self.interferer_shift, 4), (self.interferer_bin, 12), (self.seed, 32),
        ]
        for value, width in limits:
            assert 0 <= value < 1 << width, (value, width)
        assert self.kind == RESET_MARKER or self.seed != 0
        return (self.lane << 124 | self.kind << 120 | self.gap << 112 | self.context << 105
                | self.sf << 101 | self.rate << 99 | int(self.header) << 98
                | self.peak_bin << 84 | self.peak << 68 | self.noise << 52
                | self.interferer_shift << 48 | self.interferer_bin << 36 | self.seed)

    @classmethod
    def unpack(cls, value):
        def bits(high, low):
            return (value >> low) & ((1 << (high - low + 1)) - 1)

        return cls(lane=bits(127, 124), kind=bits(123, 120), gap=bits(119, 112),
                   context=bits(111, 105), sf=bits(104, 101), rate=bits(100, 99),
                   header=bool(bits(98, 98)), peak_bin=bits(95, 84), peak=bits(83, 68),
                   noise=bits(67, 52), interferer_shift=bits(51, 48),
                   interferer_bin=bits(47, 36), seed=bits(31, 0))


@dataclass
class ExpectedWord:
    context: int
    data: int
    last: bool = False
    crc_ok: bool = False
    group: int = 0

    def pack(self):
        assert 0 <= self.context < 128 and 0 <= self.data < 1 << 32
        return (self.group << 60 | self.context << 48 | int(self.last) << 41
                | int(self.crc_ok) << 40 | self.data)

    @classmethod
    def unpack(cls, value):
        return cls(context=(value >> 48) & 0x7F, data=value & 0xFFFFFFFF,
                   last=bool(value >> 41 & 1), crc_ok=bool(value >> 40 & 1),
                   group=value >> 60)


def write_symbols(path, lines):
    with open(path, "w") as output:
        for line in lines:
            output.write(f"{line.pack():032X}\n")
        output.write(SYMBOL_END + "\n")


def write_expected(path, words):
    with open(path, "w") as output:
        for word in words:
            output.write(f"{word.pack():016X}\n")
        output.write(EXPECTED_END + "\n")


def read_lines(path, end, unpack):
    with open(path) as source:
        text = source.read().split()
    assert text and text[-1] == end, f"{path}: no end marker"
    return [unpack(int(entry, 16)) for entry in text[:-1]]


def read_symbols(path):
    return read_lines(path, SYMBOL_END, SymbolLine.unpack)


def read_expected(path):
    return read_lines(path, EXPECTED_END, ExpectedWord.unpack)
