"""Line coding of the pool"""

MIN_SF = 7
MAX_SF = 12
HEADER_COLUMNS = 8
HEADER_RATE = 3
HEADER_NIBBLES = 5


def gray(value):
    return value ^ (value >> 1)


def inverse_gray(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def bin_of_value(value, sf):
    return (inverse_gray(value) + 1) % (1 << sf)


def value_of_bin(k, sf):
    return gray((k - 1) % (1 << sf))


# Whitening

def whitening_sequence(count):
    sequence = []
    w = 0xFF
    for _ in range(count):
        sequence.append(w)
        feedback = (w >> 7 ^ w >> 5 ^ w >> 4 ^ w >> 3) & 1
        w = ((w << 1) | feedback) & 0xFF
    return sequence


def whitening_byte(index):
    return whitening_sequence(index + 1)[index]


# CRC-16, polynomial 0x1021, no reflection

def crc16_update(crc, byte):
    crc ^= byte << 8
    for _ in range(8):
        if crc & 0x8000:
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF
        else:
            crc = (crc << 1) & 0xFFFF
    return crc


def crc16(data, crc=0):
    for byte in data:
        crc = crc16_update(crc, byte)
    return crc


def crc16_phy(data):
    """The payload CRC that the PHY sends: CRC-16 of all bytes but the last two, XORed with those two

    A missing byte counts as zero, so a 1-byte payload sends the byte itself.
    """
    data = bytes(data)
    last = bytes(2 - min(len(data), 2)) + data[-2:]
    return crc16(data[:-2]) ^ (last[0] << 8 | last[1])


def crc16_phy_of_plain(crc):
    """The PHY's payload CRC from the plain CRC-16 of all the payload's bytes

    That is the plain CRC times x^-16 modulo the polynomial, so it is divided by x sixteen times.
    """
    for _ in range(16):
        if crc & 1:
            crc = ((crc ^ 0x1021) >> 1) | 0x8000
        else:
            crc >>= 1
    return crc


# Header

def header_checksum(n0, n1, n2):
    def bit(nibble, i):
        return (nibble >> i) & 1

    c4 = bit(n0, 3) ^ bit(n0, 2) ^ bit(n0, 1) ^ bit(n0, 0)
    c3 = bit(n0, 3) ^ bit(n1, 3) ^ bit(n1, 2) ^ bit(n1, 1) ^ bit(n2, 0)
    c2 = bit(n0, 2) ^ bit(n1, 3) ^ bit(n1, 0) ^ bit(n2, 3) ^ bit(n2, 1)
    c1 = bit(n0, 1) ^ bit(n1, 2) ^ bit(n1, 0) ^ bit(n2, 2) ^ bit(n2, 1) ^ bit(n2, 0)
    c0 = bit(n0, 0) ^ bit(n1, 1) ^ bit(n2, 3) ^ bit(n2, 2) ^ bit(n2, 1) ^ bit(n2, 0)
    return c4 << 4 | c3 << 3 | c2 << 2 | c1 << 1 | c0


def header_nibbles(length, rate, crc_flag):
    n0 = length >> 4
    n1 = length & 0xF
    n2 = (rate + 1) << 1 | int(crc_flag)
    checksum = header_checksum(n0, n1, n2)
    return [n0, n1, n2, checksum >> 4, checksum & 0xF]


def header_is_valid(nibbles):
    """Only bit 0 of nibble 3 takes part in the check, as the checksum has five bits."""
    received = (nibbles[3] & 1) << 4 | nibbles[4]
    return received == header_checksum(nibbles[0], nibbles[1], nibbles[2])


# Hamming codes

def codeword(nibble, rate):
    d0, d1, d2, d3 = ((nibble >> i) & 1 for i in range(4))
    # Least significant data bit first
    data = [d0, d1, d2, d3]

    # 4/5 is a plain parity over the nibble, not the first bit of the longer codes
    if rate == 0:
        return data + [d0 ^ d1 ^ d2 ^ d3]
    parity = [d0 ^ d1 ^ d2, d1 ^ d2 ^ d3, d0 ^ d1 ^ d3, d0 ^ d2 ^ d3]
    return data + parity[:rate + 1]


def codebook(rate):
    return [codeword(d, rate) for d in range(16)]


CODEBOOKS = [codebook(rate) for rate in range(4)]


def soft_decode(llrs, rate):
    """Correlate against every codeword; the first maximum wins, so a tie goes to the lowest nibble."""
    best_nibble = 0
    best_score = None
    for nibble, bits in enumerate(CODEBOOKS[rate]):
        score = sum(l if b else -l for b, l in zip(bits, llrs))
        if best_score is None or score > best_score:
            best_nibble = nibble
            best_score = score
    return best_nibble


# Block shape and diagonal interleaver

def block_shape(sf, rate, header):
    if header:
        return sf - 2, HEADER_COLUMNS
    return sf, 5 + rate


def interleave(codewords, rows, cols):
    columns = []
    for i in range(cols):
        value = 0
        for r in range(rows):
            k = (i - 1 - r) % rows
            value |= codewords[k][i] << (rows - 1 - r)
        columns.append(value)
    return columns


def kept_bit_of(codeword_index, column, rows):
    return rows - 1 - ((column - codeword_index - 1) % rows)


def deinterleave(columns, rows, cols):
    return [
        [(columns[i] >> kept_bit_of(k, i, rows)) & 1 for i in range(cols)]
        for k in range(rows)
    ]
