"""Decoder pool function, per context"""

from case_format import ILLEGAL_TAG, NORMAL, RESET_MARKER, STRAY_BEATS
from channel import symbol_magnitudes
from coding import MAX_SF, MIN_SF
from context_engine import ContextFill
from decoder import block_nibbles, decode_block
from demapper import symbol_word

CONTEXTS = 128


def line_word(line):
    magnitudes = symbol_magnitudes(line.sf, line.peak_bin, line.peak, line.noise,
                                   line.interferer_shift, line.interferer_bin, line.seed)
    return symbol_word(magnitudes, line.sf, line.header)


class DecoderPool:
    def __init__(self):
        self.reset()

    def reset(self):
        self.fills = [ContextFill() for _ in range(CONTEXTS)]
        self.states = [0] * CONTEXTS
        self.outputs = {c: [] for c in range(CONTEXTS)}
        self.illegal_tags = 0
        self.headers = []

    def receive(self, context, sf, rate, header, word):
        block = self.fills[context].take(word, sf, rate, header)
        if block is None:
            return

        if block.header:
            self.headers.append(block_nibbles(block.words, block.sf, block.rate, True))

        words, self.states[context] = decode_block(block.words, block.sf, block.rate,
                                                   block.header, self.states[context])
        self.outputs[context] += words

    def line(self, line):
        if line.kind == NORMAL:
            assert MIN_SF <= line.sf <= MAX_SF
            self.receive(line.context, line.sf, line.rate, line.header, line_word(line))
        elif line.kind == ILLEGAL_TAG:
            assert not MIN_SF <= line.sf <= MAX_SF
            self.illegal_tags += 1
        else:
            assert line.kind in (RESET_MARKER, STRAY_BEATS)

    def run(self, lines):
        for line in lines:
            self.line(line)
        return self

    @property
    def discarded_symbols(self):
        return sum(fill.discarded for fill in self.fills)

    def last_words(self, crc_ok):
        return sum(1 for words in self.outputs.values() for w in words
                   if w.last and w.crc_ok == crc_ok)
