# -----------------------------------------------------------------------------
# line.py  Burst line bits and 2x-oversampled lane samples
# -----------------------------------------------------------------------------

from .scrambler import scramble


def word_bits(word, width=64):
    return [(word >> (width - 1 - i)) & 1 for i in range(width)]


def burst_bits(delimiter, line_words, preamble_bits, guard_bits, rng, delimiter_errors=0):
    guard = [rng.getrandbits(1) for _ in range(guard_bits)]
    preamble = [1 - i % 2 for i in range(preamble_bits)]

    marker = word_bits(delimiter)
    for position in rng.sample(range(64), delimiter_errors):
        marker[position] ^= 1

    payload = [bit for word in line_words for bit in word_bits(word)]
    return guard + preamble + marker + scramble(payload)


def oversample(bits, center_phase, rng):
    """Two samples per line bit; the edge sample is random wherever the line toggles."""
    samples = []
    for i, bit in enumerate(bits):
        if center_phase == 0:
            following = bits[i + 1] if i + 1 < len(bits) else bit
            edge = bit if following == bit else rng.getrandbits(1)
            samples += [bit, edge]
        else:
            preceding = bits[i - 1] if i > 0 else bit
            edge = bit if preceding == bit else rng.getrandbits(1)
            samples += [edge, bit]
    return samples


def sample_words(samples, lead_cycles=0, tail_cycles=0):
    """32 samples per rx cycle, the earliest in bit 31, idle line padded as zeros."""
    padded = [0] * (32 * lead_cycles) + samples
    padded += [0] * (-len(padded) % 32 + 32 * tail_cycles)
    words = []
    for start in range(0, len(padded), 32):
        word = 0
        for sample in padded[start:start + 32]:
            word = (word << 1) | sample
        words.append(word)
    return words
