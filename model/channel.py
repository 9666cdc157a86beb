"""Bin magnitudes of one symbol"""

MASK32 = 0xFFFFFFFF


def noise_magnitudes(count, amplitude, seed):
    x = seed
    magnitudes = []
    for _ in range(count):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        magnitudes.append(((x >> 16) * amplitude) >> 16)
    return magnitudes


def symbol_magnitudes(sf, peak_bin, peak, noise, interferer_shift, interferer_bin, seed):
    magnitudes = noise_magnitudes(1 << sf, noise, seed)
    if interferer_shift:
        magnitudes[interferer_bin] = peak >> interferer_shift
    magnitudes[peak_bin] = peak
    return magnitudes
