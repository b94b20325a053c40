#!/usr/bin/env python3
"""Apply an SDC's on-chip derates to the delays of an SDF written by OpenSTA.

write_timing_model sets the SDC's set_timing_derate aside while it builds a
model, so the model's arcs carry no derate. Delays annotated from an SDF are
kept, so flow/handoff.tcl writes the corner's delays as an SDF, this script
scales them as the derates would (the minimum by the early factor, the
maximum by the late one; cell arcs by the cell factors, wires by the net
factors, a library cell's own factors before the global ones) and the
session reads the result back before the model is written.

A Liberty model has one delay for each arc, which the timer takes for early
and late paths alike, so its clock-to-output arcs hold the late delays and
read hold at the top too well. The script therefore writes a second SDF
(--early) in which both the minimum and the maximum are the derated minimum,
from which the session writes the early model.

The model's output tables add the change of the output driver's Liberty
delay with the load to the annotated arrival, but not that of the wire from
the driver to the port, which on a long wire is several picoseconds for the
SDC's 5 fF. So the session writes the SDF twice: once with the SDC's port
loads (--loaded), from which the wires that end on an output port are
taken, and once without, from which all else is taken. The two files must
differ in their delays only.

TIMINGCHECK entries are left out: the derates do not reach setup and hold
checks, and annotated checks would lose their dependence on slew.

The writer escapes every character of a name that is not a letter, digit or
underscore, and the reader takes an escaped divider back as an escaped one,
so a name that holds a plain divider (most of this flat netlist's) is not
found again. Each instance is therefore written back under its name in the
database (--names, one a line), spelled so that the reader restores it.

Usage: derate_sdf.py --sdc SDC --names FILE --loaded LOADED.sdf UNLOADED.sdf \
           --late LATE.sdf --early EARLY.sdf

Fails on any set_timing_derate form or SDF line that it does not read, and
on an SDF without a scaled delay. Prints a one-line summary.
"""

import argparse
import itertools
import re
import sys

TRIPLE = re.compile(r"\(([^():]*):([^():]*):([^():]*)\)|\(\)")
# write_sdc's forms: global factors, optionally for cells or nets only, and a
# library cell's own cell factors
DERATE = re.compile(
    r"^set_timing_derate((?: -(?:cell_delay|net_delay|early|late))+) ([0-9.]+)"
    r"(?: \[get_lib_cells \{?([^{}\]\s]+)\}?\])?$"
)


class Fail(Exception):
    pass


def read_derates(path):
    """Global cell and net factors, and each library cell's own cell
    factors, each a dict of 'early' and 'late'."""
    factors = {"cell": {}, "net": {}}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = " ".join(line.split())
            if not line.startswith("set_timing_derate"):
                continue
            match = DERATE.match(line)
            if not match:
                raise Fail(f"{path}:{number}: unread derate: {line}")
            flags, factor, libcell = match.group(1).split(), float(match.group(2)), match.group(3)
            sides = [s for s in ("early", "late") if "-" + s in flags] or ["early", "late"]
            kinds = [k for k in ("cell", "net") if f"-{k}_delay" in flags] or ["cell", "net"]
            if libcell is None:
                for kind in kinds:
                    for side in sides:
                        factors[kind][side] = factor
            elif kinds == ["cell"]:
                for side in sides:
                    cells.setdefault(libcell.split("/")[-1], {})[side] = factor
            else:
                raise Fail(f"{path}:{number}: a library cell's derate is not -cell_delay: {line}")
    for kind in ("cell", "net"):
        for side in ("early", "late"):
            if side not in factors[kind]:
                raise Fail(f"{path}: no global {side} {kind} derate")
    return factors, cells


def plain(name):
    """A name without its escapes, which identifies an instance here."""
    return name.replace("\\", "")


def is_port(name):
    """An SDF path with no unescaped divider names a top-level port."""
    return re.search(r"(?<!\\)/", name) is None


def sdf_name(real):
    """An instance's database name spelled so that OpenSTA's SDF reader
    gives it back: an escaped divider or bracket stays escaped, a plain
    divider stays plain, and any other character that is not a letter,
    digit or underscore is escaped, which the reader drops."""
    out = []
    index = 0
    while index < len(real):
        char = real[index]
        if char == "\\" and index + 1 < len(real) and real[index + 1] in "/[]":
            out.append(real[index:index + 2])
            index += 2
            continue
        if char == "\\":
            raise Fail(f"escape before {real[index + 1:index + 2]!r} in {real}")
        out.append(char if char.isalnum() or char in "_/" else "\\" + char)
        index += 1
    return "".join(out)


def rename_pin(token, names):
    """An SDF pin path with its instance spelled by sdf_name."""
    if is_port(token):
        return token
    split = [m.start() for m in re.finditer(r"(?<!\\)/", token)][-1]
    return rename_instance(token[:split], names) + token[split:]


def rename_instance(token, names):
    real = names.get(plain(token))
    if real is None:
        raise Fail(f"no instance {token} in the database")
    return sdf_name(real)


def scale(text, early, late, digits):
    """The line with every (min::max) or (min:typ:max) triple derated, and
    the line with both ends of each at the derated minimum."""

    def triples(both_early):
        def one(match):
            if match.group(0) == "()":
                return "()"
            try:
                low = float(match.group(1)) * early
                high = low if both_early else float(match.group(3)) * late
            except ValueError:
                raise Fail(f"unread triple {match.group(0)}")
            return f"({low:.{digits}f}::{high:.{digits}f})"
        return one

    derated = TRIPLE.sub(triples(False), text)
    if not re.search(r"\([^()]*:", text):
        raise Fail(f"no delay triple in {text.strip()}")
    return derated, TRIPLE.sub(triples(True), text)


def zip_strict(first, second):
    """Pairs of lines of two files, which must have as many."""
    for pair in itertools.zip_longest(first, second):
        if None in pair:
            raise Fail("the unloaded and loaded SDF differ in length")
        yield pair


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--loaded", required=True)
    parser.add_argument("--digits", type=int, default=6)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("sdf_in")
    args = parser.parse_args()

    counts = dict(iopath=0, interconnect=0, port_wires=0, checks=0, cells=0)
    try:
        factors, cell_factors = read_derates(args.sdc)
        with open(args.names) as handle:
            names = {plain(line.rstrip("\n")): line.rstrip("\n") for line in handle if line.strip()}

        # OpenSTA's writer puts one statement a line and marks the nesting
        # by indentation: CELL at 1, its header and DELAY or TIMINGCHECK at
        # 2, ABSOLUTE at 3, entries at 4, a COND's IOPATH at 5.
        outputs = open(args.late, "w"), open(args.early, "w")
        cell = None      # the lines kept of the CELL being read, late and early
        section = None   # "DELAY" or "TIMINGCHECK" inside a CELL
        pending = None   # a COND line waiting for its IOPATH
        with open(args.sdf_in) as handle, open(args.loaded) as loaded_handle:
            for number, (line, loaded) in enumerate(zip_strict(handle, loaded_handle), 1):
                if TRIPLE.sub("", line).split() != TRIPLE.sub("", loaded).split():
                    raise Fail(f"{args.sdf_in} and {args.loaded} differ at line {number} in more than delays")
                text = line.strip()
                depth = len(line) - len(line.lstrip(" "))
                where = f"{args.sdf_in}:{number}"
                if cell is None:
                    if depth == 1 and text == "(CELL":
                        cell, section, celltype, delays = [(line, line)], None, None, 0
                    elif depth <= 1:
                        for output in outputs:
                            output.write(line)
                    else:
                        raise Fail(f"{where}: unread line outside a CELL: {text}")
                    continue
                if depth == 1 and text == ")":
                    cell.append((line, line))
                    if delays:
                        for index, output in enumerate(outputs):
                            output.writelines(pair[index] for pair in cell)
                        counts["cells"] += 1
                    cell = None
                elif depth == 2 and text.startswith("(CELLTYPE "):
                    celltype = text[len("(CELLTYPE "):-1].strip('"')
                    cell.append((line, line))
                elif depth == 2 and text.startswith("(INSTANCE"):
                    token = text[len("(INSTANCE"):-1].strip()
                    if token:
                        line = line.replace(token, rename_instance(token, names), 1)
                    cell.append((line, line))
                elif depth == 2 and text in ("(DELAY", "(TIMINGCHECK"):
                    section = text[1:]
                    if section == "DELAY":
                        cell.append((line, line))
                elif depth == 2 and text == ")":
                    if section == "DELAY":
                        cell.append((line, line))
                    section = None
                elif section == "TIMINGCHECK" and depth >= 4:
                    counts["checks"] += depth == 4
                elif section != "DELAY":
                    raise Fail(f"{where}: unread line: {text}")
                elif depth == 3 and text in ("(ABSOLUTE", ")"):
                    cell.append((line, line))
                elif depth == 4 and text.startswith("(COND "):
                    pending = line
                elif text.startswith("(IOPATH ") and (depth == 4 or depth == 5 and pending):
                    entry = [(pending, pending)] if depth == 5 else []
                    pending = None
                    own = cell_factors.get(celltype, {})
                    early = own.get("early", factors["cell"]["early"])
                    late = own.get("late", factors["cell"]["late"])
                    cell.extend(entry + [scale(line, early, late, args.digits)])
                    counts["iopath"] += 1
                    delays += 1
                elif depth == 4 and text.startswith("(INTERCONNECT "):
                    words = text.split()
                    if len(words) < 4:
                        raise Fail(f"{where}: unread INTERCONNECT: {text}")
                    if is_port(words[2]):
                        line = loaded
                        counts["port_wires"] += 1
                    pins = f"{words[1]} {words[2]} "
                    if pins not in line:
                        raise Fail(f"{where}: unread INTERCONNECT: {text}")
                    line = line.replace(pins, f"{rename_pin(words[1], names)} {rename_pin(words[2], names)} ", 1)
                    cell.append(scale(line, factors["net"]["early"], factors["net"]["late"], args.digits))
                    counts["interconnect"] += 1
                    delays += 1
                else:
                    raise Fail(f"{where}: unread line: {text}")
        for output in outputs:
            output.close()
        if cell is not None or pending is not None:
            raise Fail(f"{args.sdf_in}: ends inside a CELL")
        if counts["iopath"] == 0 or counts["interconnect"] == 0:
            raise Fail(f"{args.sdf_in}: no cell or wire delay scaled")
    except (Fail, OSError, ValueError) as error:
        print(f"FAIL derate_sdf: {error}", file=sys.stderr)
        return 1

    print("derate_sdf: cells {ce:.3f}/{cl:.3f}, nets {ne:.3f}/{nl:.3f} early/late, {own} library "
          "cells with their own; scaled {iopath} cell arcs and {interconnect} wires in {cells} cells, "
          "{port_wires} of them to ports with the port loads; left out {checks} timing checks".format(
              ce=factors["cell"]["early"], cl=factors["cell"]["late"],
              ne=factors["net"]["early"], nl=factors["net"]["late"],
              own=len(cell_factors), **counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
