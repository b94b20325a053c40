# -----------------------------------------------------------------------------
# rs.py  RS(248,216) encoder and decoder
# -----------------------------------------------------------------------------

from . import gf256 as gf

PARITY       = 32
T            = 16
MAX_WORDS    = 27
WORD_SYMBOLS = 8
PARITY_WORDS = PARITY // WORD_SYMBOLS

# Decoder status
CLEAN         = 0
CORRECTED     = 1
UNCORRECTABLE = 2


def build_generator():
    generator = [1]
    for i in range(PARITY):
        generator = gf.poly_mul(generator, [1, gf.alpha(i)])
    return generator


GENERATOR = build_generator()


def codeword_length(words):
    if not 1 <= words <= MAX_WORDS:
        raise ValueError(f"data words {words} outside 1..{MAX_WORDS}")
    return WORD_SYMBOLS * words + PARITY


# =============================================================================
# Encoder
# =============================================================================

def encode(data):
    codeword_length(len(data) // WORD_SYMBOLS)
    remainder = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(PARITY):
                remainder[j] ^= gf.mul(feedback, GENERATOR[j + 1])
    return list(data) + remainder


# =============================================================================
# Decoder
# =============================================================================

def syndromes(received):
    return [gf.poly_eval(received, gf.alpha(j)) for j in range(PARITY)]


# Lambda and Omega are kept lowest degree first in this section.
def berlekamp_massey(syndrome):
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r in range(PARITY):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(locator[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue

        scale = gf.div(discrepancy, previous_discrepancy)
        updated = locator[:]
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])

        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator


def degree(polynomial):
    for i in range(len(polynomial) - 1, -1, -1):
        if polynomial[i]:
            return i
    return -1


def eval_ascending(polynomial, x):
    return gf.poly_eval(polynomial[::-1], x)


def decode(received):
    """Return (status, corrected symbols, symbols corrected, {index: error value})."""
    n = len(received)
    codeword_length((n - PARITY) // WORD_SYMBOLS)
    syndrome = syndromes(received)
    if not any(syndrome):
        return CLEAN, list(received), 0, {}

    locator = berlekamp_massey(syndrome)
    locator_degree = degree(locator)
    if locator_degree > T:
        return UNCORRECTABLE, list(received), 0, {}

    # Chien search over every position of the shortened codeword, parity included
    roots = [e for e in range(n) if eval_ascending(locator, gf.alpha(-e)) == 0]
    if len(roots) != locator_degree:
        return UNCORRECTABLE, list(received), 0, {}

    # Forney, first consecutive root alpha^0
    evaluator = [0] * PARITY
    for i, s in enumerate(syndrome):
        for j in range(min(len(locator), PARITY - i)):
            evaluator[i + j] ^= gf.mul(s, locator[j])
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]

    corrected = list(received)
    errors = {}
    for e in roots:
        x_inverse = gf.alpha(-e)
        value = gf.mul(gf.alpha(e), gf.div(eval_ascending(evaluator, x_inverse),
                                           eval_ascending(derivative, x_inverse)))
        index = n - 1 - e
        corrected[index] ^= value
        errors[index] = value
    return CORRECTED, corrected, len(roots), errors


# =============================================================================
# 64-bit words, bits 63:56 the first symbol
# =============================================================================

def words_to_symbols(words):
    return [(word >> (56 - 8 * i)) & 0xFF for word in words for i in range(WORD_SYMBOLS)]


def symbols_to_words(symbols):
    words = []
    for start in range(0, len(symbols), WORD_SYMBOLS):
        word = 0
        for symbol in symbols[start:start + WORD_SYMBOLS]:
            word = (word << 8) | symbol
        words.append(word)
    return words


def encode_words(data_words):
    return symbols_to_words(encode(words_to_symbols(data_words)))


def codeword_sizes(length_words):
    sizes = []
    rest = length_words
    while rest > 0:
        sizes.append(min(MAX_WORDS, rest))
        rest -= sizes[-1]
    return sizes


def protect(data_words):
    """Line words of a protected burst: each codeword's data then its parity."""
    line = []
    start = 0
    for size in codeword_sizes(len(data_words)):
        line += encode_words(data_words[start:start + size])
        start += size
    return line
