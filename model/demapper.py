"""Soft demapper"""

from functools import lru_cache

from coding import value_of_bin

LLR_SHIFT = 8
LLR_WIDTH = 5
LLR_MIN = -(1 << (LLR_WIDTH - 1))
LLR_MAX = (1 << (LLR_WIDTH - 1)) - 1


def saturate(value):
    return max(LLR_MIN, min(LLR_MAX, value))


@lru_cache(maxsize=None)
def demapped_values(sf):
    return tuple(value_of_bin(k, sf) for k in range(1 << sf))


def bit_maxima(magnitudes, sf):
    """(M0, M1) for each bit of g, both starting at zero.

    We scan the bins in falling magnitude order and stop at the first bin of each
    polarity, which gives the same maxima as the full pass at a fraction of the cost.
    """
    values = demapped_values(sf)
    order = sorted(range(len(magnitudes)), key=magnitudes.__getitem__, reverse=True)
    maxima = []
    for b in range(sf):
        found = [None, None]
        for k in order:
            polarity = (values[k] >> b) & 1
            if found[polarity] is None:
                found[polarity] = magnitudes[k]
                if found[1 - polarity] is not None:
                    break
        maxima.append((found[0] or 0, found[1] or 0))
    return maxima


def symbol_llrs(magnitudes, sf):
    return [saturate((m1 - m0) >> LLR_SHIFT) for m0, m1 in bit_maxima(magnitudes, sf)]


def pack_llrs(llrs):
    word = 0
    for i, llr in enumerate(llrs):
        word |= (llr & ((1 << LLR_WIDTH) - 1)) << (LLR_WIDTH * i)
    return word


def unpack_llrs(word, count):
    llrs = []
    for i in range(count):
        field = (word >> (LLR_WIDTH * i)) & ((1 << LLR_WIDTH) - 1)
        llrs.append(field - (1 << LLR_WIDTH) if field >> (LLR_WIDTH - 1) else field)
    return llrs


def symbol_word(magnitudes, sf, header):
    llrs = symbol_llrs(magnitudes, sf)
    return pack_llrs(llrs[2:] if header else llrs)
