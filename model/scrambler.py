# -----------------------------------------------------------------------------
# scrambler.py  Additive payload scrambler keystream
# -----------------------------------------------------------------------------

SEED_LENGTH = 58
TAP         = 39


class Keystream:
    def __init__(self):
        self.bits = []

    def next(self):
        n = len(self.bits)
        if n < SEED_LENGTH:
            bit = 1
        else:
            bit = self.bits[n - SEED_LENGTH] ^ self.bits[n - TAP]
        self.bits.append(bit)
        return bit


def keystream(count):
    stream = Keystream()
    return [stream.next() for _ in range(count)]


def scramble(bits):
    return [bit ^ key for bit, key in zip(bits, keystream(len(bits)))]
