#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_census.py  Hold buffer tables by stage, class and slack
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

STAGES = [
    ("4_1_tree", None),
    ("4_cts", "cts"),
    ("4_hold_shift", "hold shift"),
    ("4_hold", "hold capture"),
    ("5_1_grt", "grt"),
    ("5_2_route", "route"),
    ("6_final", "final"),
]
CLASSES = ["crossing", "input_port", "scan_input", "scan_link", "functional_d", "sram_input", "other"]
MODES = ["func", "shift", "capture"]
BINS = [("< 0", None, 0.0), ("0-5", 0.0, 5.0), ("5-10", 5.0, 10.0), ("10-17", 10.0, 17.0),
        ("17-20", 17.0, 20.0), ("> 20", 20.0, None)]
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
MARGIN = 20.0


def hold_buffers(path):
    names = set()
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"unparsed line in {path}: {line!r}")
            if HOLD_NAME.search(fields[0]):
                names.add(fields[0])
    return names


def read_census(path):
    rows = []
    with open(path) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"unparsed line in {path}: {line!r}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"no hold buffer rows in {path}")
    return rows


def slack_bin(slack):
    if slack == "untimed":
        return "untimed"
    value = float(slack)
    for name, low, high in BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return name
    raise ValueError(slack)


def print_table(title, rows, columns, first):
    print(title)
    widths = [max(len(first), *(len(str(row[0])) for row in rows))] + \
             [max(len(column), 7) for column in columns]
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                    for index, (text, width) in enumerate(zip([first] + columns, widths))))
    for row in rows:
        print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                        for index, (text, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lists", required=True, help="prefix of the stage instance lists")
    parser.add_argument("--census", required=True, help="prefix of the mode tables")
    arguments = parser.parse_args()

    # Stage of each buffer
    stage_of = {}
    previous = set()
    removed = collections.Counter()
    for database, stage in STAGES:
        current = hold_buffers(f"{arguments.lists}_{database}.insts")
        if stage is not None:
            for name in current - previous:
                stage_of[name] = stage
            removed[stage] = len(previous - current)
        previous = current
    final = previous

    census = {mode: read_census(f"{arguments.census}_{mode}.tsv") for mode in MODES}

    # Class from the func session, where the data clocks are those of the mission
    class_of = {}
    endpoints_of = collections.defaultdict(set)
    for row in census["func"]:
        class_of[row["buffer"]] = row["class"]
        endpoints_of[row["buffer"]].add(row["endpoint"])
    if set(class_of) != final:
        sys.exit(f"func table holds {len(class_of)} buffers, the final database {len(final)}")

    print(f"Run {arguments.run}: {len(final)} hold buffers in the final database")
    print()

    # Stage by class
    stages = [stage for database, stage in STAGES if stage is not None]
    table = collections.Counter((stage_of[name], class_of[name]) for name in final)
    rows = []
    for stage in stages:
        counts = [table[(stage, name)] for name in CLASSES]
        rows.append([stage] + counts + [sum(counts), removed[stage]])
    totals = [sum(row[index] for row in rows) for index in range(1, len(CLASSES) + 3)]
    rows.append(["total"] + totals)
    print_table(f"Run {arguments.run}: hold buffers added by stage and endpoint class (removed later: last column)",
                rows, CLASSES + ["total", "removed"], "stage")

    multiple = sum(1 for name in final if len(endpoints_of[name]) > 1)
    print(f"buffers serving more than one endpoint: {multiple}")
    print()

    # Slack per mode at the endpoints served
    buffer_slack = {mode: {} for mode in MODES}
    through_slack = {mode: {} for mode in MODES}
    for mode in MODES:
        endpoint_slack = {}
        endpoint_class = {}
        for row in census[mode]:
            endpoint_slack[row["endpoint"]] = row["slack"]
            endpoint_class[row["endpoint"]] = class_of[row["buffer"]]
            slacks = buffer_slack[mode].setdefault(row["buffer"], [])
            slacks.append(row["slack"])
            through_slack[mode][row["buffer"]] = [row["through"]]
        names = [name for name, low, high in BINS] + ["untimed"]
        rows = []
        for name in CLASSES + ["all"]:
            counts = collections.Counter(slack_bin(slack) for endpoint, slack in endpoint_slack.items()
                                         if name == "all" or endpoint_class[endpoint] == name)
            rows.append([name] + [counts[bin_name] for bin_name in names] + [sum(counts.values())])
        print_table(f"Run {arguments.run}, {mode} mode, FF, extracted: hold slack (ps) of the endpoints served, by class",
                    rows, names + ["total"], "class")

    # Buffers whose every endpoint keeps more than the margin
    def spare(slacks):
        return all(slack == "untimed" or float(slack) > MARGIN for slack in slacks)

    # Endpoint slack counts every path into the endpoint. The slack through
    # the buffer's own output counts only the paths that the buffer delays.
    for label, slacks_of in (("endpoints served", buffer_slack), ("paths through the buffer", through_slack)):
        for key, title in (("stage", "stage"), ("class", "class")):
            groups = stages if key == "stage" else CLASSES
            rows = []
            for group in groups + ["total"]:
                members = [name for name in final if group == "total" or
                           (stage_of[name] if key == "stage" else class_of[name]) == group]
                row = [group, len(members)]
                for mode in MODES:
                    row.append(sum(1 for name in members if spare(slacks_of[mode][name])))
                row.append(sum(1 for name in members if all(spare(slacks_of[mode][name]) for mode in MODES)))
                rows.append(row)
            print_table(f"Run {arguments.run}: buffers whose {label} all hold more than {MARGIN:.0f} ps "
                        f"or are untimed, by {title}", rows, ["buffers"] + MODES + ["all modes"], title)


if __name__ == "__main__":
    main()
