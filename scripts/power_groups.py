#!/usr/bin/env python3
"""Sum the per-instance power of a sign-off power run by group.

Usage: power_groups.py <sign-off power folder> <limits file>

Reads instances.tsv (one row per instance: instance, cell, internal,
switching, leakage and total power in W) and the GROUP lines of clocks.log
(the instances that sign-off classes as clock network or sequential), and
prints the power of the SRAM macros, the sequential cells, the clock network
and the rest (combinational) in mW, with the leakage of the whole block.
Sign-off adds the [power] macro_mw of the limits file to each instance of
that macro, so the script adds it too, and prints the Liberty part of the
macros apart.
The script stops with an error on a missing file, a row it cannot read or an
empty table, so that no figure is printed from partial input.
"""
import csv
import os
import sys
import tomllib

MACRO_PREFIXES = ("fakeram", "fakeregfile")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w",
           "total_w"]


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("GROUP "):
                continue
            parts = line.rstrip("\n").split(" ", 2)
            if len(parts) != 3 or parts[1] not in ("clock", "sequential"):
                fail(f"{path}:{number}: unreadable GROUP line")
            groups[parts[2]] = parts[1]
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def main():
    if len(sys.argv) != 3:
        fail("usage: power_groups.py <sign-off power folder> <limits file>")
    folder = sys.argv[1]
    with open(sys.argv[2], "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    added = 0.0
    groups = read_groups(os.path.join(folder, "clocks.log"))
    totals = {"SRAM macros": 0.0, "sequential": 0.0, "clock network": 0.0,
              "combinational": 0.0}
    names = {"clock": "clock network", "sequential": "sequential"}
    leakage = 0.0
    count = 0
    path = os.path.join(folder, "instances.tsv")
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                total = float(row[5])
                leak = float(row[4])
            except ValueError:
                fail(f"{path}:{number}: not a number")
            if row[1].startswith(MACRO_PREFIXES):
                group = "SRAM macros"
                if row[1] not in stated:
                    fail(f"{path}:{number}: no macro_mw for {row[1]}")
                added += stated[row[1]] / 1e3
                total += stated[row[1]] / 1e3
            else:
                group = names.get(groups.get(row[0]), "combinational")
            totals[group] += total
            leakage += leak
            count += 1
    if count == 0:
        fail(f"{path}: no instances")
    print(f"{'SRAM, Liberty':<16} {(totals['SRAM macros'] - added) * 1e3:8.2f} mW"
          f" (the rest of the SRAM figure is macro_mw)")
    for group, value in totals.items():
        print(f"{group:<16} {value * 1e3:8.2f} mW")
    print(f"{'total':<16} {sum(totals.values()) * 1e3:8.2f} mW")
    print(f"{'leakage':<16} {leakage * 1e3:8.2f} mW of the total")
    print(f"{'instances':<16} {count}")


if __name__ == "__main__":
    main()
