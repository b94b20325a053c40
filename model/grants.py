# -----------------------------------------------------------------------------
# grants.py  Bandwidth map allocations and grant timing
# -----------------------------------------------------------------------------

from dataclasses import dataclass

FRAME_LEN_RESET = 77760
TIMER_MAX       = (1 << 17) - 1


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def payload_line_words(length_words, fec):
    parity = 4 * -(-length_words // 27) if fec else 0
    return length_words + parity


# =============================================================================
# Allocation and profile
# =============================================================================

def pack_alloc(start_time, length_words, alloc_id):
    return start_time | length_words << 17 | alloc_id << 30


def unpack_alloc(alloc):
    return field(alloc, 0, 17), field(alloc, 17, 13), field(alloc, 30, 14)


@dataclass
class Profile:
    delimiter: int = 0
    threshold: int = 0
    window: int = 0
    fec: bool = False


# =============================================================================
# Grant FIFO entry
# =============================================================================

@dataclass
class Grant:
    arm_time: int
    frame_tag: int
    length_words: int
    onu: int
    alloc_id: int
    fec: bool
    threshold: int
    window: int
    delimiter: int = 0

    def word0(self):
        return (self.arm_time
                | self.frame_tag << 17
                | self.length_words << 19
                | self.onu << 32
                | self.alloc_id << 40
                | int(self.fec) << 54
                | self.threshold << 55
                | self.window << 60)

    def word1(self):
        return self.delimiter

    @classmethod
    def from_words(cls, word0, word1=0):
        return cls(arm_time=field(word0, 0, 17),
                   frame_tag=field(word0, 17, 2),
                   length_words=field(word0, 19, 13),
                   onu=field(word0, 32, 8),
                   alloc_id=field(word0, 40, 14),
                   fec=bool(field(word0, 54, 1)),
                   threshold=field(word0, 55, 5),
                   window=field(word0, 60, 4),
                   delimiter=word1)

    def line_words(self):
        return payload_line_words(self.length_words, self.fec)

    def search_cycles(self):
        return (self.window + 2) * 4


# =============================================================================
# Grant aligner
# =============================================================================

def arm(start_time, eqd, frame_count, frame_len=FRAME_LEN_RESET):
    """Arm time and frame tag of an allocation accepted after frame start number frame_count."""
    t = start_time + eqd
    if t >= frame_len:
        return t - frame_len, (frame_count + 2) % 4
    return t, (frame_count + 1) % 4


class GrantAligner:
    def __init__(self, frame_len=FRAME_LEN_RESET):
        self.frame_len = frame_len
        self.frame_count = 0

    # Frame starts seen while the receive side is not ready are ignored.
    def frame_start(self, rx_ready=True):
        if rx_ready:
            self.frame_count = (self.frame_count + 1) % 4

    def accept(self, alloc, onu, eqd, profile):
        start_time, length_words, alloc_id = unpack_alloc(alloc)
        arm_time, frame_tag = arm(start_time, eqd, self.frame_count, self.frame_len)
        return Grant(arm_time, frame_tag, length_words, onu, alloc_id, profile.fec,
                     profile.threshold, profile.window, profile.delimiter)


# =============================================================================
# Lane decision on the head grant
# =============================================================================

WAIT     = "wait"
START    = "start"
LATE     = "late"
DISABLED = "disabled"


def lane_action(grant, frame_count, timer, enable=True):
    if not enable:
        return DISABLED
    distance = (grant.frame_tag - frame_count) % 4
    if distance == 3 or (distance == 0 and timer > grant.arm_time):
        return LATE
    if distance == 0 and timer == grant.arm_time:
        return START
    return WAIT
