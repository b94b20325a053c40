# ------------------------------------------------------------------------------
# handoff_pins.py  Pin table from the database's pins and the SDC
# ------------------------------------------------------------------------------
import csv
import re
import sys
from collections import OrderedDict
from pathlib import Path

MODES = ["func", "capture", "shift"]
SIDES = {
    "left": "left",
    "top": "top",
    "notch_vertical": "notch, vertical",
    "notch_horizontal": "notch, horizontal",
    "right": "right",
    "bottom": "bottom",
}
DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(.*)"
                   r"\[get_ports\s+\{([^}]*)\}\]\s*$")


def read_budgets(path):
    """Largest max delay of each port in one mode, with its clock and direction."""
    budgets = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if not match:
                if line.startswith(("set_input_delay", "set_output_delay")):
                    raise ValueError(f"{path}: unparsed line: {line.strip()[:120]}")
                continue
            kind, value, clock, options, ports = match.groups()
            if "-max" not in options.split():
                continue
            for port in ports.split():
                budget = f"{clock} {float(value):g}"
                budgets.setdefault(port, set()).add(budget)
    return {port: ", ".join(sorted(values)) for port, values in budgets.items()}


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def main():
    folder = Path(sys.argv[1])
    pins = []
    with open(folder / "bmrx_pins.csv") as handle:
        pins = list(csv.DictReader(handle))
    if not pins:
        print("no pins read", file=sys.stderr)
        return 1
    budgets = {mode: read_budgets(folder / f"bmrx_{mode}.sdc") for mode in MODES}

    supplies = OrderedDict()
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            key = (pin["port"], pin["layer"])
            supplies[key] = supplies.get(key, 0) + 1

    # Signal pins grouped by bus and by equal attributes over adjacent bits
    pins.sort(key=lambda pin: (split_bit(pin["port"])[0], split_bit(pin["port"])[1] or 0))
    groups = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        base, bit = split_bit(pin["port"])
        along = float(pin["y_um"]) if pin["side"] in ("left", "right", "notch_vertical") else float(pin["x_um"])
        attributes = (pin["direction"], pin["side"], pin["layer"]) + tuple(
            budgets[mode].get(pin["port"], "none") for mode in MODES)
        last = groups[-1] if groups else None
        if (last and last["base"] == base and bit is not None and last["attributes"] == attributes
                and bit == last["high"] + 1):
            last["high"] = bit
            last["along"].append(along)
        else:
            groups.append({"base": base, "low": bit, "high": bit, "attributes": attributes, "along": [along]})

    rows = []
    for group in sorted(groups, key=lambda g: (list(SIDES).index(g["attributes"][1]), min(g["along"]))):
        name = group["base"]
        if group["low"] is not None:
            name += f"[{group['high']}:{group['low']}]" if group["high"] != group["low"] else f"[{group['low']}]"
        direction, side, layer, *modes = group["attributes"]
        span = f"{min(group['along']):.1f}"
        if max(group["along"]) > min(group["along"]):
            span += f" to {max(group['along']):.1f}"
        rows.append([name, direction, SIDES[side], layer, span] + list(modes))

    header = ["Ports", "Dir", "Side", "Layer", "Position (um)", "func (ps)", "capture (ps)", "shift (ps)"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for (port, layer), count in supplies.items():
        print(f"{port}: {count} pin shapes on {layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
