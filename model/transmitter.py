"""Packet encoder for stimulus"""

from dataclasses import dataclass

from coding import (
    HEADER_RATE,
    bin_of_value,
    block_shape,
    codeword,
    crc16_phy,
    header_nibbles,
    interleave,
    whitening_sequence,
)


@dataclass
class Packet:
    context: int
    sf: int
    rate: int
    payload: bytes
    crc: bool = True
    crc_error: int = 0
    checksum_error: int = 0
    extra_blocks: int = 0


@dataclass
class TxSymbol:
    header: bool
    value: int
    peak_bin: int


def payload_nibbles(packet):
    nibbles = []
    for byte, white in zip(packet.payload, whitening_sequence(len(packet.payload))):
        sent = byte ^ white
        nibbles += [sent & 0xF, sent >> 4]

    if packet.crc:
        crc = crc16_phy(packet.payload) ^ packet.crc_error
        nibbles += [(crc >> (4 * n)) & 0xF for n in range(4)]
    return nibbles


def packet_blocks(packet, padding=None):
    """Padding nibbles come from padding (a random.Random), else they are zero."""
    header = header_nibbles(len(packet.payload), packet.rate, packet.crc)
    header[4] ^= packet.checksum_error
    stream = header + payload_nibbles(packet)

    header_rows = packet.sf - 2
    blocks = [stream[:header_rows]]
    rest = stream[header_rows:]
    while rest:
        blocks.append(rest[:packet.sf])
        rest = rest[packet.sf:]
    blocks += [[] for _ in range(packet.extra_blocks)]

    for number, block in enumerate(blocks):
        rows = header_rows if number == 0 else packet.sf
        while len(block) < rows:
            block.append(padding.getrandbits(4) if padding else 0)
    return blocks


def packet_symbols(packet, padding=None):
    symbols = []
    for number, nibbles in enumerate(packet_blocks(packet, padding)):
        header = number == 0
        rate = HEADER_RATE if header else packet.rate
        rows, cols = block_shape(packet.sf, packet.rate, header)
        columns = interleave([codeword(n, rate) for n in nibbles], rows, cols)
        for column in columns:
            value = column << 2 if header else column
            symbols.append(TxSymbol(header, value, bin_of_value(value, packet.sf)))
    return symbols
