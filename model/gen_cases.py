# -----------------------------------------------------------------------------
# gen_cases.py  Writes the decoder and scrambler case files
# -----------------------------------------------------------------------------

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

from . import rs
from .scrambler import keystream

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SEED = 0x424D5258
RECORD_LINES = 64
END_OF_CASES = (1 << 64) - 1

# (data words, error placement, symbol errors)
RS_CASES = [
    (27, "random", 0), (1, "random", 0), (2, "random", 0), (5, "random", 0), (13, "random", 0),
    (27, "random", 1), (5, "random", 1), (1, "random", 1),
    (27, "random", 8), (5, "random", 8), (2, "random", 8),
    (27, "random", 16), (13, "random", 16), (5, "random", 16), (2, "random", 16), (1, "random", 16),
    (27, "parity", 1), (27, "parity", 8), (27, "parity", 16), (5, "parity", 16), (1, "parity", 16),
    (27, "first", 1), (27, "last", 1), (27, "first_last", 2), (1, "first_last", 2),
    (5, "first_last", 16), (27, "edges", 16), (2, "edges", 16),
    (27, "random", 17), (27, "random", 20), (5, "random", 17), (2, "random", 20), (1, "random", 17),
    (27, "parity", 17), (27, "random", 32),
]


def error_positions(rng, words, placement, count):
    data = rs.WORD_SYMBOLS * words
    n = data + rs.PARITY
    fixed = {"first": [0], "last": [data - 1], "first_last": [0, data - 1],
             "edges": [0, data - 1, data, n - 1]}.get(placement, [])
    pool = range(data, n) if placement == "parity" else range(n)
    others = [p for p in pool if p not in fixed]
    return fixed + rng.sample(others, count - len(fixed))


def rs_record(rng, number, words, placement, count):
    data_words = [rng.getrandbits(64) for _ in range(words)]
    codeword = rs.encode(rs.words_to_symbols(data_words))
    received = list(codeword)
    for position in error_positions(rng, words, placement, count):
        received[position] ^= rng.randrange(1, 256)

    status, decoded, corrected, _ = rs.decode(received)
    expected = rs.CLEAN if count == 0 else rs.CORRECTED if count <= rs.T else rs.UNCORRECTABLE
    if status != expected or (status != rs.UNCORRECTABLE and (decoded != codeword or corrected != count)):
        raise RuntimeError(f"case {number}: model decodes {count} errors in {words} words as {status}")

    line_words = rs.symbols_to_words(received)
    mac_words = rs.symbols_to_words(decoded)[:words]
    header = number << 56 | words << 48 | count << 40 | status << 32
    record = [header] + line_words + [0] * (31 - len(line_words))
    record += mac_words + [0] * (27 - words)
    return record + [0] * (RECORD_LINES - len(record))


def write_rs_cases(path):
    rng = random.Random(SEED)
    lines = ["// rs_cases.hex  written by model/gen_cases.py, do not edit",
             "// 64-line records: header {case, words, errors, result, 32'b0},"
             " 31 received line words, 27 expected MAC words, 5 zero; all-ones header ends"]
    for number, case in enumerate(RS_CASES):
        lines += [f"{word:016x}" for word in rs_record(rng, number, *case)]
    lines += [f"{END_OF_CASES:016x}"] + ["0" * 16] * (RECORD_LINES - 1)
    path.write_text("\n".join(lines) + "\n")


def write_scrambler(path):
    bits = keystream(4096)
    lines = ["// scrambler.hex  written by model/gen_cases.py, do not edit",
             "// keystream k[0..4095] as 256 16-bit words, bit 15 of the first word is k[0]"]
    for start in range(0, len(bits), 16):
        word = int("".join(map(str, bits[start:start + 16])), 2)
        lines.append(f"{word:04x}")
    path.write_text("\n".join(lines) + "\n")


WRITERS = {"rs_cases.hex": write_rs_cases, "scrambler.hex": write_scrambler}


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, writer in WRITERS.items():
        writer(folder / name)


def check():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        for name in WRITERS:
            committed = CASES / name
            if not committed.is_file():
                print(f"gen_cases: missing {committed.relative_to(ROOT)}")
                failures += 1
            elif not filecmp.cmp(committed, Path(scratch) / name, shallow=False):
                print(f"gen_cases: {committed.relative_to(ROOT)} differs from its generator")
                failures += 1
            else:
                print(f"gen_cases: {committed.relative_to(ROOT)} matches")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the decoder and scrambler case files.")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    arguments = parser.parse_args()
    if arguments.check:
        return 1 if check() else 0
    generate(arguments.out)
    print(f"gen_cases: wrote {', '.join(WRITERS)} to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
