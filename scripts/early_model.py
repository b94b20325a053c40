#!/usr/bin/env python3
"""Assemble a corner's early timing model from two models of one session.

A Liberty model has one delay for each arc, which the timer takes for early
and late paths alike. flow/handoff.tcl therefore writes two models of each
corner: the late one from delays derated as the SDC says, and one from
delays that are all at their derated minimum (scripts/derate_sdf.py). The
second gives the early clock-to-output arcs, but its input checks are wrong,
since a setup or hold check needs the late delays on one side. The early
model is the second with each input pin's group (setup and hold checks,
clock tree paths; all scalar) taken from the late model.

Usage: early_model.py LATE.lib ALL_EARLY.lib OUT.lib

Fails unless both models have the same pins with the same directions.
"""

import re
import sys

PIN = re.compile(r'^[ \t]*pin\("([^"]+)"\)\s*\{', re.MULTILINE)


class Fail(Exception):
    pass


def pins(text, path):
    """Each pin group's name, span and direction."""
    found = {}
    for match in PIN.finditer(text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise Fail(f"{path}: pin {match.group(1)} has no end")
        end = index + 1
        while end < len(text) and text[end] != "\n":
            end += 1
        body = text[match.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if direction is None:
            raise Fail(f"{path}: pin {match.group(1)} has no direction")
        found[match.group(1)] = (match.start(), end, direction.group(1))
    if not found:
        raise Fail(f"{path}: no pin")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    late_path, early_path, out_path = sys.argv[1:]
    try:
        late = open(late_path).read()
        early = open(early_path).read()
        late_pins = pins(late, late_path)
        early_pins = pins(early, early_path)
        if {n: d for n, (_, _, d) in late_pins.items()} != {n: d for n, (_, _, d) in early_pins.items()}:
            raise Fail(f"{late_path} and {early_path} differ in their pins")
        out = []
        position = 0
        replaced = 0
        for name, (start, end, direction) in sorted(early_pins.items(), key=lambda item: item[1][0]):
            out.append(early[position:start])
            if direction == "input":
                late_start, late_end, _ = late_pins[name]
                out.append(late[late_start:late_end])
                replaced += 1
            else:
                out.append(early[start:end])
            position = end
        out.append(early[position:])
        with open(out_path, "w") as handle:
            handle.write("".join(out))
    except (Fail, OSError) as error:
        print(f"FAIL early_model: {error}", file=sys.stderr)
        return 1
    print(f"early_model: {out_path}: {replaced} input pins from {late_path}, "
          f"{len(early_pins) - replaced} other pins from {early_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
