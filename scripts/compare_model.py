#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_model.py  Port slacks of a timing model against flat timing
# ------------------------------------------------------------------------------
"""Compares the per-port tables that scripts/compare_model.tcl writes.

Each table has one line a port: name, direction, worst setup slack and worst
hold slack in ps, or "none" where no path is constrained. The model may read
a port worse than flat timing (pessimistic), but not better by more than the
tolerance: a model that is optimistic hides a miss at the SoC's top. Prints
the spread of model minus flat by direction and check, the most optimistic
ports, and PASS or FAIL. Fails on a missing or malformed table, on ports that
one table has and the other lacks, and on a port constrained in one table
and unconstrained in the other (exit status 2, against 1 for a model that
is optimistic).
"""

import argparse
import statistics
import sys


def fail(message):
    """A table that cannot be compared: exit 2, apart from a verdict's 1."""
    print(message)
    sys.exit(2)


def load(path):
    table = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"FAIL {path}:{number}: not a port line: {line!r}")
        port, direction, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                fail(f"FAIL {path}:{number}: not a slack: {text!r}")
        if port in table:
            fail(f"FAIL {path}:{number}: port {port} twice")
        table[port] = (direction, values[0], values[1])
    if not table:
        fail(f"FAIL {path}: no ports")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", help="flat timing table")
    parser.add_argument("model", help="timing model table")
    parser.add_argument("--label", default="", help="name printed with the verdict")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="ps by which the model may read a port better than flat")
    parser.add_argument("--worst", type=int, default=3,
                        help="most optimistic ports listed for each check")
    args = parser.parse_args()

    flat = load(args.flat)
    model = load(args.model)
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        fail(f"FAIL ports in one table only: {', '.join(only[:10])}")

    failed = False
    print(f"{'check':6} {'ports':>6} {'direction':9} {'model - flat, ps':>40}   over {args.tolerance:g} ps")
    for index, check in ((1, "setup"), (2, "hold")):
        for direction in ("input", "output"):
            differences = []
            for port, row in sorted(flat.items()):
                if row[0] != direction:
                    continue
                if model[port][0] != direction:
                    fail(f"FAIL {port}: {direction} in flat, {model[port][0]} in the model")
                ours, theirs = row[index], model[port][index]
                if (ours is None) != (theirs is None):
                    fail(f"FAIL {port} {check}: constrained in one table only")
                if ours is not None:
                    differences.append((theirs - ours, port))
            if not differences:
                continue
            differences.sort()
            values = [value for value, _ in differences]
            over = [(value, port) for value, port in differences if value > args.tolerance]
            failed = failed or bool(over)
            print(f"{check:6} {len(values):6d} {direction:9} "
                  f"min {values[0]:8.2f}  median {statistics.median(values):8.2f}  max {values[-1]:8.2f}"
                  f"   {len(over)}")
            for value, port in list(reversed(over))[:args.worst]:
                print(f"       optimistic {value:8.2f} ps  {port}")
    verdict = "FAIL" if failed else "PASS"
    reason = (f"the model reads some port more than {args.tolerance:g} ps better than flat timing"
              if failed else f"no port reads more than {args.tolerance:g} ps better in the model")
    print(f"{verdict} {args.label}: {reason}".replace("  ", " "))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
