"""Block decoder and decoder state"""

from dataclasses import dataclass

from coding import (
    HEADER_NIBBLES,
    HEADER_RATE,
    block_shape,
    crc16_phy_of_plain,
    crc16_update,
    header_is_valid,
    kept_bit_of,
    soft_decode,
    whitening_byte,
)
from demapper import unpack_llrs


@dataclass
class OutputWord:
    data: int
    last: bool = False
    crc_ok: bool = False


# Decoder state fields
INDEX_BIT, INDEX_WIDTH = 0, 10
LENGTH_BIT, LENGTH_WIDTH = 10, 8
CRC_ENABLED_BIT = 18
CRC_BIT, CRC_WIDTH = 19, 16
CARRY_BIT, CARRY_WIDTH = 35, 28
WAIT_CRC_BIT = 63


def field(word, position, width):
    return (word >> position) & ((1 << width) - 1)


@dataclass
class DecoderState:
    index: int = 0
    length: int = 0
    crc_enabled: bool = False
    crc: int = 0
    carry: int = 0
    wait_crc: bool = False

    def pack(self):
        assert 0 <= self.index < 1 << INDEX_WIDTH
        assert 0 <= self.length < 1 << LENGTH_WIDTH
        assert 0 <= self.crc < 1 << CRC_WIDTH
        assert 0 <= self.carry < 1 << CARRY_WIDTH
        return (self.index << INDEX_BIT
                | self.length << LENGTH_BIT
                | int(self.crc_enabled) << CRC_ENABLED_BIT
                | self.crc << CRC_BIT
                | self.carry << CARRY_BIT
                | int(self.wait_crc) << WAIT_CRC_BIT)

    @classmethod
    def unpack(cls, word):
        return cls(
            index=field(word, INDEX_BIT, INDEX_WIDTH),
            length=field(word, LENGTH_BIT, LENGTH_WIDTH),
            crc_enabled=bool(field(word, CRC_ENABLED_BIT, 1)),
            crc=field(word, CRC_BIT, CRC_WIDTH),
            carry=field(word, CARRY_BIT, CARRY_WIDTH),
            wait_crc=bool(field(word, WAIT_CRC_BIT, 1)),
        )

    def in_progress(self):
        # While wait_crc is set, length holds a nibble of the held word and may be zero
        return self.wait_crc or self.length != 0

    def clear(self):
        self.__init__()

    def start(self, length, crc_enabled):
        self.clear()
        self.length = length
        self.crc_enabled = crc_enabled

    def consume(self, nibble, outputs):
        if self.wait_crc:
            self.crc ^= nibble << (4 * self.index)
            self.index += 1
            if self.index == 4:
                held = self.carry | (self.length & 0xF) << 28
                outputs.append(OutputWord(held, last=True, crc_ok=self.crc == 0))
                self.clear()
            return

        position = self.index % 8
        white = whitening_byte(self.index >> 1)
        if self.index % 2 == 0:
            plain = nibble ^ (white & 0xF)
        else:
            plain = nibble ^ (white >> 4)
            low = (self.carry >> (4 * (position - 1))) & 0xF
            self.crc = crc16_update(self.crc, plain << 4 | low)
        self.index += 1

        if self.index == 2 * self.length:
            word = self.carry | plain << (4 * position)
            if self.crc_enabled:
                # From here on crc holds the CRC that the PHY sends, XORed with the CRC nibbles received
                self.wait_crc = True
                self.crc = crc16_phy_of_plain(self.crc)
                self.index = 0
                self.carry = word & ((1 << CARRY_WIDTH) - 1)
                self.length = word >> 28
            else:
                outputs.append(OutputWord(word, last=True, crc_ok=True))
                self.clear()
        elif position == 7:
            outputs.append(OutputWord(self.carry | plain << 28))
            self.carry = 0
        else:
            self.carry |= plain << (4 * position)


def block_nibbles(words, sf, rate, header):
    rows, cols = block_shape(sf, rate, header)
    code_rate = HEADER_RATE if header else rate
    columns = [unpack_llrs(word, rows) for word in words]
    nibbles = []
    for k in range(rows):
        llrs = [columns[i][kept_bit_of(k, i, rows)] for i in range(cols)]
        nibbles.append(soft_decode(llrs, code_rate))
    return nibbles


def decode_block(words, sf, rate, header, state_word):
    state = DecoderState.unpack(state_word)
    nibbles = block_nibbles(words, sf, rate, header)
    outputs = []

    if header:
        if state.in_progress():
            outputs.append(OutputWord(0, last=True, crc_ok=False))
        state.clear()
        length = nibbles[0] << 4 | nibbles[1]
        if header_is_valid(nibbles) and length != 0:
            state.start(length, bool(nibbles[2] & 1))
        else:
            outputs.append(OutputWord(0, last=True, crc_ok=False))
        nibbles = nibbles[HEADER_NIBBLES:]

    for nibble in nibbles:
        if not state.in_progress():
            break
        state.consume(nibble, outputs)

    return outputs, state.pack()
