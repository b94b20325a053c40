# -----------------------------------------------------------------------------
# formatter.py  MAC output words and per-ONU counters
# -----------------------------------------------------------------------------

from dataclasses import dataclass

from . import lane, rs
from .grants import Grant, field

# Sideband word types
HEADER  = 0
PAYLOAD = 1
TRAILER = 2

# Lane status of a burst cut by a receive reset
CUT = 5


def saturate(value, width):
    return min(value, (1 << width) - 1)


# =============================================================================
# Sideband, header, trailer
# =============================================================================

def sideband(kind, port, onu, fec=False, corrected=False, uncorrectable=False,
             released=False, index=0):
    return (kind << 22
            | port << 20
            | onu << 12
            | int(fec) << 11
            | int(corrected) << 10
            | int(uncorrectable) << 9
            | int(released) << 8
            | index % 256)


def header_word(grant, port):
    return (grant.alloc_id << 50
            | grant.onu << 42
            | port << 40
            | grant.length_words << 27
            | int(grant.fec) << 26
            | grant.arm_time << 9
            | grant.frame_tag << 7)


@dataclass
class BurstResult:
    delivered: int = 0
    status: int = 0
    phase: int = 0
    mismatches: int = 0
    codewords_corrected: int = 0
    codewords_uncorrectable: int = 0
    codewords_released: int = 0
    symbols_corrected: int = 0


def corrupted(result, length_words):
    return result.status != 0 or result.delivered != length_words


def trailer_word(result, length_words):
    return (saturate(result.delivered, 13) << 51
            | result.status << 48
            | int(corrupted(result, length_words)) << 47
            | result.phase << 46
            | saturate(result.mismatches, 7) << 39
            | saturate(result.codewords_corrected, 8) << 31
            | saturate(result.codewords_uncorrectable, 8) << 23
            | saturate(result.codewords_released, 8) << 15
            | saturate(result.symbols_corrected, 15))


# =============================================================================
# One burst from its rx FIFO records
# =============================================================================

def assemble(data16):
    """Four DATA entries make one 64-bit word; an incomplete last word is not delivered."""
    words = []
    for start in range(0, len(data16) - 3, 4):
        word = 0
        for part in data16[start:start + 4]:
            word = (word << 16) | part
        words.append(word)
    return words


def burst_output(records, port, released=()):
    """MAC words (data, sideband) of one burst, and its context update or None.

    records holds the burst's START x4, DATA and END entries; a list without END
    is a burst cut by a receive reset. released names the codewords, counted from
    0, that the overload rule reads out undecoded.
    """
    starts = [data for kind, data in records if kind == lane.START]
    word0 = 0
    for part in starts:
        word0 = (word0 << 16) | part
    grant = Grant.from_words(word0)
    data_words = assemble([data for kind, data in records if kind == lane.DATA])

    result = BurstResult()
    if records[-1][0] == lane.END:
        end = records[-1][1]
        result.status = field(end, 0, 3)
        result.phase = field(end, 8, 1)
        result.mismatches = field(end, 9, 7)
    else:
        result.status = CUT

    output = [(header_word(grant, port), sideband(HEADER, port, grant.onu))]

    def deliver(words, corrected=False, uncorrectable=False, released=False):
        for word in words:
            flags = sideband(PAYLOAD, port, grant.onu, grant.fec, corrected, uncorrectable,
                             released, result.delivered)
            output.append((word, flags))
            result.delivered += 1

    # Codewords, or one bypass chunk for an unprotected burst
    if not grant.fec:
        deliver(data_words[:grant.length_words])
    else:
        start = 0
        for number, size in enumerate(rs.codeword_sizes(grant.length_words)):
            line = data_words[start:start + size + rs.PARITY_WORDS]
            start += size + rs.PARITY_WORDS
            if not line:
                break
            if len(line) < size + rs.PARITY_WORDS or number in released:
                deliver(line[:size], released=True)
                result.codewords_released += 1
                continue

            status, symbols, count, _ = rs.decode(rs.words_to_symbols(line))
            if status == rs.UNCORRECTABLE:
                deliver(line[:size], uncorrectable=True)
                result.codewords_uncorrectable += 1
            else:
                deliver(rs.symbols_to_words(symbols)[:size], corrected=status == rs.CORRECTED)
                result.codewords_corrected += status == rs.CORRECTED
                result.symbols_corrected += count

    output.append((trailer_word(result, grant.length_words), sideband(TRAILER, port, grant.onu)))

    update = None
    if result.status in (lane.COMPLETE, lane.FIFO_OVERFLOW, CUT):
        update = (saturate(result.symbols_corrected, 16),
                  saturate(result.codewords_uncorrectable + result.codewords_released, 8))
    return output, update


# =============================================================================
# ONU context word
# =============================================================================

@dataclass
class Context:
    eqd: int = 0
    profile: int = 0
    uncorrectable: int = 0
    corrected: int = 0
    bursts: int = 0

    def word(self):
        return (self.eqd
                | self.profile << 17
                | self.uncorrectable << 24
                | self.corrected << 32
                | self.bursts << 48)

    @classmethod
    def from_word(cls, word):
        return cls(field(word, 0, 17), field(word, 17, 2), field(word, 24, 8),
                   field(word, 32, 16), field(word, 48, 16))

    def merge(self, corrected, uncorrectable):
        self.corrected = saturate(self.corrected + corrected, 16)
        self.uncorrectable = saturate(self.uncorrectable + uncorrectable, 8)
        self.bursts = (self.bursts + 1) % (1 << 16)

    def write_config(self, eqd, profile):
        self.eqd = eqd
        self.profile = profile

    def clear_counters(self):
        self.uncorrectable = 0
        self.corrected = 0
        self.bursts = 0
