# -----------------------------------------------------------------------------
# selftest.py  Reference model consistency checks
# -----------------------------------------------------------------------------

import argparse
import random
import sys

from . import formatter, gf256, grants, lane, limits, line, rs, scrambler

failures = []
checks = 0


def check(name, condition):
    global checks
    checks += 1
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


def mul_bitwise(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= gf256.POLY
        b >>= 1
    return product


# =============================================================================
# Field and code
# =============================================================================

def test_field():
    wrong = [(a, b) for a in range(256) for b in range(256)
             if gf256.mul(a, b) != mul_bitwise(a, b)]
    check("gf256 table product equals shift-and-add product", not wrong)
    check("gf256 alpha^8 is 0x1D", gf256.alpha(8) == 0x1D)
    check("gf256 inverses", all(gf256.mul(a, gf256.inv(a)) == 1 for a in range(1, 256)))


def test_generator():
    generator = rs.GENERATOR
    check("generator monic of degree 32", len(generator) == 33 and generator[0] == 1)
    check("generator roots alpha^0..31",
          all(gf256.poly_eval(generator, gf256.alpha(i)) == 0 for i in range(32)))
    check("generator has no root alpha^32", gf256.poly_eval(generator, gf256.alpha(32)) != 0)


def corrupt(codeword, positions, rng):
    received = list(codeword)
    for position in positions:
        received[position] ^= rng.randrange(1, 256)
    return received


def test_round_trips(rng):
    bad = []
    for words in (1, 2, 3, 5, 13, 26, 27):
        n = rs.codeword_length(words)
        data = rs.WORD_SYMBOLS * words
        for errors in range(rs.T + 1):
            for placement in ("random", "parity"):
                codeword = rs.encode([rng.randrange(256) for _ in range(data)])
                pool = range(data, n) if placement == "parity" else range(n)
                positions = rng.sample(pool, errors)
                status, decoded, count, found = rs.decode(corrupt(codeword, positions, rng))
                expected = rs.CORRECTED if errors else rs.CLEAN
                if (status, decoded, count, sorted(found)) != (expected, codeword, errors,
                                                                sorted(positions)):
                    bad.append((words, errors, placement, status, count))
    check(f"0..16 errors corrected at random and parity positions {bad[:3]}", not bad)

    missed = []
    for trial in range(120):
        words = rng.choice((1, 2, 5, 13, 27))
        n = rs.codeword_length(words)
        errors = rng.randint(rs.T + 1, min(n, 40))
        codeword = rs.encode([rng.randrange(256) for _ in range(8 * words)])
        received = corrupt(codeword, rng.sample(range(n), errors), rng)
        status, decoded, _, _ = rs.decode(received)
        if status != rs.UNCORRECTABLE or decoded != received:
            missed.append((words, errors, status))
    check(f"17 or more errors flagged and read out unchanged {missed[:3]}", not missed)


def test_shortened_locator(rng):
    """An error that the full-length code would place before a shortened codeword."""
    codeword = rs.encode([rng.randrange(256) for _ in range(8)])
    value = rng.randrange(1, 256)
    folded = rs.encode([value] + [0] * 215)[216:]
    received = codeword[:8] + [c ^ f for c, f in zip(codeword[8:], folded)]
    received = corrupt(received, rng.sample(range(40), 3), rng)

    status, _, count, found = rs.decode([0] * 208 + received)
    check("folded error seen at full length",
          status == rs.CORRECTED and count == 4 and found.get(0) == value)
    status, decoded, _, _ = rs.decode(received)
    check("locator root outside the shortened codeword flagged",
          status == rs.UNCORRECTABLE and decoded == received)


# =============================================================================
# Scrambler
# =============================================================================

def test_scrambler():
    bits = scrambler.keystream(200)
    check("keystream seed is 58 ones", bits[:58] == [1] * 58 and bits[58] == 0)

    state = (1 << 58) - 1
    register_bits = []
    for _ in range(200):
        register_bits.append((state >> 57) & 1)
        feedback = ((state >> 57) ^ (state >> 38)) & 1
        state = ((state << 1) | feedback) & ((1 << 58) - 1)
    check("keystream equals 58-bit shift register", bits == register_bits)

    payload = [random.Random(5).getrandbits(1) for _ in range(300)]
    check("descrambling restores the payload",
          scrambler.scramble(scrambler.scramble(payload)) == payload)


# =============================================================================
# Grant timing
# =============================================================================

def test_grants():
    frame_len = grants.FRAME_LEN_RESET
    check("arm inside the frame", grants.arm(1000, 500, 1, frame_len) == (1500, 2))
    check("arm at the frame end wraps", grants.arm(frame_len - 500, 500, 1, frame_len) == (0, 3))
    check("arm past the frame end wraps", grants.arm(frame_len - 1, 9, 3, frame_len) == (8, 1))
    check("arm one before the frame end", grants.arm(frame_len - 501, 500, 3, frame_len)
          == (frame_len - 1, 0))

    aligner = grants.GrantAligner()
    for _ in range(3):
        aligner.frame_start()
    aligner.frame_start(rx_ready=False)
    profile = grants.Profile(delimiter=0xB5983E5C13B6F2D1, threshold=7, window=3, fec=True)
    grant = aligner.accept(grants.pack_alloc(frame_len - 10, 100, 0x2A5), 17, 40, profile)
    check("aligner counts only ready frame starts", aligner.frame_count == 3)
    check("aligner wraps arm time and frame tag", (grant.arm_time, grant.frame_tag) == (30, 1))
    check("grant words round trip",
          grants.Grant.from_words(grant.word0(), grant.word1()) == grant)
    check("grant profile copied", (grant.fec, grant.threshold, grant.window) == (True, 7, 3))

    actions = {distance: grants.lane_action(grant, (grant.frame_tag - distance) % 4, 30)
               for distance in range(4)}
    check("frame distance 0 starts, 1 and 2 wait, 3 is late",
          actions == {0: grants.START, 1: grants.WAIT, 2: grants.WAIT, 3: grants.LATE})
    check("timer past arm time is late", grants.lane_action(grant, 1, 31) == grants.LATE)
    check("timer before arm time waits", grants.lane_action(grant, 1, 29) == grants.WAIT)
    check("disabled lane flushes", grants.lane_action(grant, 1, 0, False) == grants.DISABLED)


# =============================================================================
# Lane bit path
# =============================================================================

def make_grant(rng, length_words, fec, threshold=6, window=3, arm_time=8, frame_tag=1):
    return grants.Grant(arm_time, frame_tag, length_words, rng.randrange(256),
                        rng.randrange(1 << 14), fec, threshold, window, rng.getrandbits(64))


def receive(rng, grant, data_words, center_phase, guard_bits, delimiter_errors=0,
            full_cycles=(), line_errors=0):
    line_words = rs.protect(data_words) if grant.fec else list(data_words)
    if line_errors:
        symbols = rs.words_to_symbols(line_words)
        symbols = corrupt(symbols, rng.sample(range(rs.codeword_length(min(27, len(data_words)))),
                                              line_errors), rng)
        line_words = rs.symbols_to_words(symbols)
    bits = line.burst_bits(grant.delimiter, line_words, 64 * grant.window, guard_bits, rng,
                           delimiter_errors)
    samples = line.oversample(bits, center_phase, rng)
    stream = line.sample_words(samples, lead_cycles=grant.arm_time + 2, tail_cycles=4)
    return lane.run(lane.Lane(), stream, [grant], frame_starts={1}, full_cycles=full_cycles)


def end_fields(record):
    kind, data = record
    return kind, data & 7, (data >> 8) & 1, data >> 9


def test_lane(rng):
    for center_phase in (0, 1):
        for guard_bits in range(16, 32):
            grant = make_grant(rng, 9, False)
            data = [rng.getrandbits(64) for _ in range(9)]
            records = receive(rng, grant, data, center_phase, guard_bits,
                              delimiter_errors=grant.threshold)
            starts = [d for k, d in records[:4] if k == lane.START]
            words = formatter.assemble([d for k, d in records if k == lane.DATA])
            name = f"lane phase {center_phase} guard {guard_bits}"
            check(f"{name}: START x4 carries grant word 0",
                  len(starts) == 4 and int("".join(f"{s:04x}" for s in starts), 16) == grant.word0())
            check(f"{name}: payload recovered", words == data)
            check(f"{name}: END complete at threshold",
                  end_fields(records[-1]) == (lane.END, lane.COMPLETE, center_phase, grant.threshold))

    for center_phase in (0, 1):
        grant = make_grant(rng, 4, False)
        records = receive(rng, grant, [0] * 4, center_phase, 20,
                          delimiter_errors=grant.threshold + 1)
        check(f"lane phase {center_phase}: delimiter beyond threshold not found",
              [k for k, _ in records] == [lane.START] * 4 + [lane.END]
              and end_fields(records[-1])[1] == lane.NO_DELIMITER)

    grant = make_grant(rng, 60, True, threshold=0)
    data = [rng.getrandbits(64) for _ in range(60)]
    records = receive(rng, grant, data, 1, 25)
    line_words = formatter.assemble([d for k, d in records if k == lane.DATA])
    check("lane FEC burst carries codewords and parity", line_words == rs.protect(data))

    grant = make_grant(rng, 8, False)
    records = receive(rng, grant, [1] * 8, 0, 17, full_cycles=set(range(0, 1000)))
    check("lane drops words while full and ends with overflow",
          [k for k, _ in records] == [lane.START] * 4 + [lane.END]
          and end_fields(records[-1])[1] == lane.FIFO_OVERFLOW)


def test_lane_grants(rng):
    idle = [0] * 200

    grant = make_grant(rng, 2, False, arm_time=5, frame_tag=1)
    records = lane.run(lane.Lane(), idle, [grant], frame_starts={20})
    check("grant armed after frame start 20 at timer 5 times out",
          [k for k, _ in records] == [lane.START] * 4 + [lane.END]
          and end_fields(records[-1])[1] == lane.NO_DELIMITER)

    subject = lane.Lane()
    grant = make_grant(rng, 2, False, arm_time=3, frame_tag=1)
    records = []
    for cycle in range(40):
        pushed, popped = subject.step(0, frame_start=cycle == 10, grant=grant)
        records += [(cycle, record) for record in pushed]
        if popped:
            break
    check("future grant waits for its frame, starts at timer 3",
          records and records[0][0] == 10 + 1 + 3)

    wrapped = lane.Lane()
    grant = make_grant(rng, 2, False, arm_time=4, frame_tag=2)
    start = next(cycle for cycle in range(60)
                 if wrapped.step(0, frame_start=cycle in (10, 30), grant=grant)[1])
    check("wrapped grant waits a whole frame", start == 30 + 1 + 4)

    past = lane.run(lane.Lane(), idle, [make_grant(rng, 2, False, arm_time=5, frame_tag=0)],
                    frame_starts={1})
    check("grant one frame behind is late", end_fields(past[-1])[1] == lane.LATE_GRANT)

    overdue = lane.Lane()
    overdue.frame_count, overdue.timer = 1, 6
    records, popped = overdue.step(0, grant=make_grant(rng, 2, False, arm_time=5, frame_tag=1))
    check("grant past its arm time is late",
          popped and end_fields(records[-1])[1] == lane.LATE_GRANT)

    disabled = lane.run(lane.Lane(), idle[:4], [make_grant(rng, 2, False)], enable=False)
    check("disabled lane writes START x4 and END 3",
          len(disabled) == 5 and end_fields(disabled[-1])[1] == lane.LANE_DISABLED)


# =============================================================================
# Formatter and counters
# =============================================================================

def test_formatter(rng):
    grant = make_grant(rng, 40, True, threshold=3)
    data = [rng.getrandbits(64) for _ in range(40)]
    records = receive(rng, grant, data, 0, 19, delimiter_errors=2, line_errors=5)
    words, update = formatter.burst_output(records, port=2)
    payload = [w for w, s in words if s >> 22 == formatter.PAYLOAD]
    flags = [(s >> 10) & 1 for w, s in words if s >> 22 == formatter.PAYLOAD]
    trailer = words[-1][0]
    check("formatter corrects the line errors", payload == data)
    check("formatter flags the corrected codeword only", flags == [1] * 27 + [0] * 13)
    check("formatter indexes payload words",
          [s & 0xFF for w, s in words[1:-1]] == list(range(40)))
    check("header fields", words[0][0] >> 50 == grant.alloc_id
          and (words[0][0] >> 40) & 3 == 2 and words[0][0] & 0x7F == 0)
    check("trailer counts", (trailer >> 51, (trailer >> 47) & 1, (trailer >> 39) & 0x7F,
                             (trailer >> 31) & 0xFF, trailer & 0x7FFF) == (40, 0, 2, 1, 5))
    check("update after a received burst", update == (5, 0))

    words, update = formatter.burst_output(records[:-9], port=2, released={0})
    trailer = words[-1][0]
    released = [(s >> 8) & 1 for w, s in words if s >> 22 == formatter.PAYLOAD]
    check("cut burst releases the overloaded and the partial codeword", released == [1] * 40)
    check("cut burst closes with status 5 and corrupted",
          (trailer >> 48) & 7 == formatter.CUT and (trailer >> 47) & 1
          and (trailer >> 15) & 0xFF == 2)
    check("released codewords counted as uncorrectable in the update", update == (0, 2))

    late = lane.start_records(grant) + [lane.end_record(lane.LATE_GRANT)]
    words, update = formatter.burst_output(late, port=0)
    check("late grant gives header and trailer only",
          len(words) == 2 and update is None and (words[1][0] >> 47) & 1)

    context = formatter.Context(eqd=1234, profile=2, uncorrectable=250, corrected=65530,
                                bursts=65535)
    context.merge(10, 10)
    check("counters saturate and bursts wrap",
          (context.uncorrectable, context.corrected, context.bursts) == (255, 65535, 0))
    check("context word round trip", formatter.Context.from_word(context.word()) == context)
    context.clear_counters()
    check("clear keeps eqd and profile", context.word() == 1234 | 2 << 17)


def test_limits():
    check("solver 31.25 million codewords a second",
          limits.solver_codewords_per_second() == 31.25e6)
    check("decoder 62 Gb/s on full codewords", round(limits.decoder_bits_per_second()) == 62e9)
    check("burst spacing 1,274 line bits", round(limits.min_burst_spacing_bits()) == 1274)


# =============================================================================
# Main
# =============================================================================

# Deliberate faults, applied in memory only, to show that the checks can fail.
FAULTS = {
    "gf-exp": lambda: gf256.EXP.__setitem__(100, gf256.EXP[100] ^ 1),
    "generator": lambda: rs.GENERATOR.__setitem__(5, rs.GENERATOR[5] ^ 1),
    "scrambler-tap": lambda: setattr(scrambler, "TAP", 38),
}


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against itself.")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="corrupt one table first")
    arguments = parser.parse_args()
    if arguments.fault:
        FAULTS[arguments.fault]()

    rng = random.Random(0x53454C46)
    test_field()
    test_generator()
    test_round_trips(rng)
    test_shortened_locator(rng)
    test_scrambler()
    test_grants()
    test_lane(rng)
    test_lane_grants(rng)
    test_formatter(rng)
    test_limits()

    print(f"selftest: {checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
