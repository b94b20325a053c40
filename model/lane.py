# -----------------------------------------------------------------------------
# lane.py  Burst-mode lane bit path and rx FIFO records
# -----------------------------------------------------------------------------

from . import grants
from .scrambler import Keystream

# Record kinds
DATA  = 0
START = 1
END   = 2

# END status
COMPLETE      = 0
NO_DELIMITER  = 1
LATE_GRANT    = 2
LANE_DISABLED = 3
FIFO_OVERFLOW = 4

LOCK_TRANSITIONS = 60
HISTORY_MASK     = (1 << 79) - 1
WINDOW_MASK      = (1 << 64) - 1

IDLE    = "idle"
SEARCH  = "search"
PAYLOAD = "payload"


def split_phases(samples):
    """Line bit i of the cycle is sample 31-2i on phase 0 and 30-2i on phase 1."""
    streams = [0, 0]
    for i in range(16):
        for phase in (0, 1):
            streams[phase] = (streams[phase] << 1) | (samples >> (31 - 2 * i - phase)) & 1
    return streams


def transitions(history):
    return bin((history ^ (history >> 1)) & WINDOW_MASK).count("1")


def start_records(grant):
    word0 = grant.word0()
    return [(START, (word0 >> shift) & 0xFFFF) for shift in (48, 32, 16, 0)]


def end_record(status, mismatches=0, phase=0):
    return (END, mismatches << 9 | phase << 8 | status)


class Lane:
    def __init__(self):
        self.timer = 0
        self.frame_count = 0
        self.history = [0, 0]
        self.state = IDLE
        self.grant = None

    # =========================================================================
    # One rx cycle
    # =========================================================================

    def step(self, samples, frame_start=False, enable=True, grant=None, full=False):
        """Return the records pushed this cycle and whether the head grant was popped."""
        records = []
        popped = False

        # Head grant, decided on this cycle's timer and frame count
        if self.state == IDLE and grant is not None:
            action = grants.lane_action(grant, self.frame_count, self.timer, enable)
            if action == grants.DISABLED:
                records += start_records(grant) + [end_record(LANE_DISABLED)]
            elif action == grants.LATE:
                records += start_records(grant) + [end_record(LATE_GRANT)]
            elif action == grants.START:
                records += start_records(grant)
                self.begin_search(grant)
            popped = action != grants.WAIT

        # Phase streams
        streams = split_phases(samples)
        for phase in (0, 1):
            self.history[phase] = ((self.history[phase] << 16) | streams[phase]) & HISTORY_MASK

        if self.state == SEARCH:
            records += self.search(full)
        elif self.state == PAYLOAD:
            records += self.receive(streams[self.phase], 16, full)

        # Frame timer and count
        if frame_start:
            self.timer = 0
            self.frame_count = (self.frame_count + 1) % 4
        else:
            self.timer = min(self.timer + 1, grants.TIMER_MAX)
        return records, popped

    # =========================================================================
    # Phase pick and delimiter search
    # =========================================================================

    def begin_search(self, grant):
        self.state = SEARCH
        self.grant = grant
        self.phase = None
        self.search_cycle = 0

    # The correlator starts in the cycle after the lock, on the chosen phase only.
    # Phase 0 is taken when both phases reach the count in one cycle.
    def search(self, full):
        records = []
        grant = self.grant
        if self.phase is None:
            for phase in (0, 1):
                if transitions(self.history[phase]) >= LOCK_TRANSITIONS:
                    self.phase = phase
                    break
        else:
            history = self.history[self.phase]
            for offset in range(16):
                window = (history >> (15 - offset)) & WINDOW_MASK
                mismatches = bin(window ^ grant.delimiter).count("1")
                if mismatches <= grant.threshold:
                    self.begin_payload(mismatches)
                    rest = 15 - offset
                    return self.receive(history & ((1 << rest) - 1), rest, full)

        self.search_cycle += 1
        if self.search_cycle >= grant.search_cycles():
            records.append(end_record(NO_DELIMITER, 0, self.phase or 0))
            self.state = IDLE
        return records

    # =========================================================================
    # Alignment and descrambling
    # =========================================================================

    def begin_payload(self, mismatches):
        self.state = PAYLOAD
        self.mismatches = mismatches
        self.keystream = Keystream()
        self.pending = []
        self.words_left = 4 * self.grant.line_words()
        self.dropped = False

    def finish(self):
        status = FIFO_OVERFLOW if self.dropped else COMPLETE
        self.state = IDLE
        return end_record(status, self.mismatches, self.phase)

    def receive(self, bits, count, full):
        records = []
        if self.words_left == 0:
            return [self.finish()]
        for i in range(count - 1, -1, -1):
            self.pending.append(((bits >> i) & 1) ^ self.keystream.next())
            if len(self.pending) < 16:
                continue
            word = int("".join(map(str, self.pending)), 2)
            self.pending = []
            if full:
                self.dropped = True
            else:
                records.append((DATA, word))
            self.words_left -= 1
            if self.words_left == 0:
                records.append(self.finish())
                break
        return records


def run(lane, sample_stream, grant_queue, frame_starts=(), enable=True, full_cycles=()):
    """Drive a lane over a list of sample words; return the records in push order."""
    records = []
    queue = list(grant_queue)
    for cycle, samples in enumerate(sample_stream):
        head = queue[0] if queue else None
        pushed, popped = lane.step(samples, cycle in frame_starts, enable, head,
                                   cycle in full_cycles)
        records += pushed
        if popped:
            queue.pop(0)
    return records
