#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_uses.py  Finds reset nets used as data
# ------------------------------------------------------------------------------
import json
import sys
from collections import defaultdict

X = 2
TIED_LOW = ("test_mode", "scan_en")
CLOCK_ROOTS = {"core_clock": "clk_core", "rx_clock": "clk_rx", "fab_clock": "clk_fab"}
KIT_CLOCK_CELLS = ("AO22x2_ASAP7_75t_R", "AO222x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R")

GATES = {
    "$_BUF_":    lambda a: a["A"],
    "$_NOT_":    lambda a: X if a["A"] == X else 1 - a["A"],
    "$_AND_":    lambda a: 0 if 0 in (a["A"], a["B"]) else (1 if a["A"] == a["B"] == 1 else X),
    "$_OR_":     lambda a: 1 if 1 in (a["A"], a["B"]) else (0 if a["A"] == a["B"] == 0 else X),
    "$_XOR_":    lambda a: X if X in (a["A"], a["B"]) else a["A"] ^ a["B"],
    "$_XNOR_":   lambda a: X if X in (a["A"], a["B"]) else 1 - (a["A"] ^ a["B"]),
    "$_NAND_":   lambda a: 1 if 0 in (a["A"], a["B"]) else (0 if a["A"] == a["B"] == 1 else X),
    "$_NOR_":    lambda a: 0 if 1 in (a["A"], a["B"]) else (1 if a["A"] == a["B"] == 0 else X),
    "$_ANDNOT_": lambda a: GATES["$_AND_"]({"A": a["A"], "B": GATES["$_NOT_"]({"A": a["B"]})}),
    "$_ORNOT_":  lambda a: GATES["$_OR_"]({"A": a["A"], "B": GATES["$_NOT_"]({"A": a["B"]})}),
    "$_MUX_":    lambda a: mux(a["S"], a["A"], a["B"]),
}


def mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high and low != X else X


# ------------------------------------------------------------------------------
# Flip-flop and latch models
# ------------------------------------------------------------------------------

def storage_pins(kind):
    """Returns (clock, data, enable, sync reset, async reset) pin names and polarities."""
    name = kind.strip("$_")
    if kind.startswith("$_DLATCH_"):
        return {"clock": ("E", name[-1] == "P"), "data": "D"}
    if kind.startswith("$_SDFFCE_") or kind.startswith("$_SDFFE_"):
        flags = name.split("_")[1]
        return {"clock": ("C", flags[0] == "P"), "data": "D",
                "srst": ("R", flags[1] == "P", int(flags[2])), "enable": ("E", flags[3] == "P"),
                "enable_first": kind.startswith("$_SDFFCE_")}
    if kind.startswith("$_SDFF_"):
        flags = name.split("_")[1]
        return {"clock": ("C", flags[0] == "P"), "data": "D",
                "srst": ("R", flags[1] == "P", int(flags[2]))}
    if kind.startswith("$_DFFE_"):
        flags = name.split("_")[1]
        if len(flags) == 2:
            return {"clock": ("C", flags[0] == "P"), "data": "D", "enable": ("E", flags[1] == "P")}
        return {"clock": ("C", flags[0] == "P"), "data": "D",
                "arst": ("R", flags[1] == "P", int(flags[2])), "enable": ("E", flags[3] == "P")}
    if kind.startswith("$_DFF_"):
        flags = name.split("_")[1]
        if len(flags) == 1:
            return {"clock": ("C", flags[0] == "P"), "data": "D"}
        return {"clock": ("C", flags[0] == "P"), "data": "D", "arst": ("R", flags[1] == "P", int(flags[2]))}
    return None


def active(value, high):
    if value == X:
        return X
    return value if high else 1 - value


def next_state(pins, value):
    """Ternary next state of a storage bit, given a pin value lookup."""
    data = value("D")
    hold = X
    if "enable" in pins:
        enable = active(value(pins["enable"][0]), pins["enable"][1])
    else:
        enable = 1
    if "srst" in pins:
        reset = active(value(pins["srst"][0]), pins["srst"][1])
        reset_value = pins["srst"][2]
        if pins.get("enable_first"):
            return mux(enable, hold, mux(reset, data, reset_value))
        return mux(reset, mux(enable, hold, data), reset_value)
    return mux(enable, hold, data)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def load(path):
    with open(path) as handle:
        design = json.load(handle)
    top = design["modules"]["bmrx"]
    return design, top


def main():
    if len(sys.argv) != 2:
        print("usage: reset_uses.py NETLIST.json")
        return 2
    design, top = load(sys.argv[1])
    blackboxes = {name for name, module in design["modules"].items()
                  if module.get("attributes", {}).get("blackbox")}

    names = defaultdict(list)
    synchronizer_bits = set()
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if net.get("attributes", {}).get("synchronizer_stage"):
                    synchronizer_bits.add(bit)
    described = {}

    def label(bit):
        if bit in described:
            return described[bit]
        choices = [n for n in names.get(bit, []) if not n.startswith("$")]
        if not choices:
            return f"net {bit}"
        return min(choices, key=lambda n: (n.count("."), len(n)))

    def base(name):
        return name.rsplit("[", 1)[0] if name.endswith("]") else name

    ports = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            ports[bit] = (name, port["direction"])

    driver = {}
    comb = []
    storage = []
    boxes = []
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if kind in GATES:
            comb.append((name, cell))
            driver[cell["connections"]["Y"][0]] = (name, cell)
        elif storage_pins(kind):
            storage.append((name, cell, storage_pins(kind)))
            driver[cell["connections"]["Q"][0]] = (name, cell)
        elif kind in blackboxes:
            boxes.append((name, cell))
            for pin, bits in cell["connections"].items():
                if design["modules"][kind]["ports"][pin]["direction"] == "output":
                    for bit in bits:
                        driver[bit] = (name, cell)
        elif kind == "$check":
            continue
        else:
            print(f"FAIL unexpected cell type {kind} ({name})")
            return 1

    tied = {bit for bit, (name, _) in ports.items() if name in TIED_LOW}
    missing = [n for n in TIED_LOW if n not in {p for p, _ in ports.values()}]
    if missing:
        print(f"FAIL ports not found: {' '.join(missing)}")
        return 1

    # clock of a sink, traced back through clock gates to the controller outputs
    root_bits = {}
    for name, net in top["netnames"].items():
        if name in CLOCK_ROOTS:
            root_bits[net["bits"][0]] = CLOCK_ROOTS[name]
    if len(root_bits) != len(CLOCK_ROOTS):
        print("FAIL clock nets not found")
        return 1

    def clock_of(bit):
        for _ in range(16):
            if bit in root_bits:
                return root_bits[bit]
            source = driver.get(bit)
            if source and source[1]["type"] == "ICGx1_ASAP7_75t_R":
                bit = source[1]["connections"]["CLK"][0]
                continue
            if source and source[1]["type"] == "$_NOT_":
                bit = source[1]["connections"]["A"][0]
                continue
            break
        return "other:" + label(bit)

    # ------------------------------------------------------------------------------
    # Reset nets
    # ------------------------------------------------------------------------------

    # Raw reset ports, the outputs of flops that they clear asynchronously, and
    # gates that combine only reset nets
    sources = {}
    domain = {}
    for bit, (name, direction) in ports.items():
        if direction == "input" and name.startswith("rst_"):
            sources[bit] = frozenset([name])
            domain[bit] = "async"
    changed = True
    while changed:
        changed = False
        for name, cell, pins in storage:
            if "arst" not in pins:
                continue
            reset_bit = cell["connections"][pins["arst"][0]][0]
            out = cell["connections"]["Q"][0]
            if reset_bit in sources and out not in sources:
                sources[out] = sources[reset_bit]
                domain[out] = clock_of(cell["connections"]["C"][0])
                changed = True
        for name, cell in comb:
            if cell["type"] not in ("$_AND_", "$_OR_", "$_BUF_"):
                continue
            out = cell["connections"]["Y"][0]
            inputs = [cell["connections"][p][0] for p in ("A", "B") if p in cell["connections"]]
            resets = [b for b in inputs if b in sources]
            if out in sources or not resets:
                continue
            if all(b in sources or b in tied for b in inputs):
                if not [n for n in names.get(out, []) if not n.startswith("$")]:
                    operator = " & " if cell["type"] == "$_AND_" else " | "
                    described[out] = "(" + operator.join(label(b) for b in resets) + ")"
                sources[out] = frozenset().union(*(sources[b] for b in resets))
                domains = {domain[b] for b in resets}
                domain[out] = domains.pop() if len(domains) == 1 else "async"
                changed = True
    reset_bits = sorted(sources)

    # ------------------------------------------------------------------------------
    # Reset nets in each combinational cone
    # ------------------------------------------------------------------------------

    sys.setrecursionlimit(1000000)
    cone = {}

    def cone_of(bit):
        if bit in cone:
            return cone[bit]
        if not isinstance(bit, int) or bit in tied:
            cone[bit] = frozenset()
            return cone[bit]
        if bit in sources:
            cone[bit] = frozenset([bit])
            return cone[bit]
        source = driver.get(bit)
        if source is None or source[1]["type"] not in GATES:
            cone[bit] = frozenset()
            return cone[bit]
        cone[bit] = frozenset()
        connections = source[1]["connections"]
        result = frozenset().union(*(cone_of(connections[p][0]) for p in connections if p != "Y"))
        cone[bit] = result
        return result

    # ------------------------------------------------------------------------------
    # Sinks: storage inputs, clock gate enables and macro inputs
    # ------------------------------------------------------------------------------

    sinks = []
    for name, cell, pins in storage:
        connections = cell["connections"]
        clock = clock_of(connections[pins["clock"][0]][0])
        inputs = [connections[p][0] for p in connections if p not in ("Q", pins["clock"][0])]
        async_own = set()
        if "arst" in pins:
            reset_bit = connections[pins["arst"][0]][0]
            inputs.remove(reset_bit)
            if reset_bit in sources:
                async_own.add(reset_bit)
        out = connections["Q"][0]
        first_stage = out in synchronizer_bits and connections["D"][0] not in synchronizer_bits
        sinks.append({"label": label(out), "clock": clock, "inputs": inputs, "pins": pins,
                      "cell": cell, "async_own": async_own, "synchronizer": first_stage})
    for name, cell in boxes:
        kind = cell["type"]
        if kind in KIT_CLOCK_CELLS:
            continue
        module = design["modules"][kind]["ports"]
        clock_pins = [p for p in cell["connections"] if p in ("CLK", "clk", "wclk", "rclk")]
        for pin, bits in cell["connections"].items():
            if module[pin]["direction"] != "input" or pin in clock_pins or pin == "SE":
                continue
            clock_pin = "wclk" if pin.startswith("w") and "wclk" in clock_pins else \
                        "rclk" if pin.startswith("r") and "rclk" in clock_pins else clock_pins[0]
            clock = clock_of(cell["connections"][clock_pin][0])
            for index, bit in enumerate(bits):
                sinks.append({"label": f"{name}/{pin}[{index}]", "clock": clock, "inputs": [bit],
                              "pins": None, "cell": cell, "async_own": set(), "synchronizer": False})

    for sink in sinks:
        sink["cone"] = frozenset().union(*(cone_of(b) for b in sink["inputs"])) - sink["async_own"]

    # ------------------------------------------------------------------------------
    # Own resets: each reset net asserted alone, everything else unknown
    # ------------------------------------------------------------------------------

    order = []
    state = {}

    def visit(entry):
        name, cell = entry
        if state.get(name) == 2:
            return
        stack = [(entry, iter([p for p in cell["connections"] if p != "Y"]))]
        state[name] = 1
        while stack:
            (current, pending) = stack[-1]
            advanced = False
            for pin in pending:
                source = driver.get(current[1]["connections"][pin][0])
                if source and source[1]["type"] in GATES and state.get(source[0]) is None:
                    state[source[0]] = 1
                    stack.append((source, iter([p for p in source[1]["connections"] if p != "Y"])))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                state[current[0]] = 2
                order.append(current)

    for entry in comb:
        visit(entry)

    users = defaultdict(list)
    for sink in sinks:
        for bit in sink["cone"]:
            users[bit].append(sink)

    for sink in sinks:
        sink["own"] = set()
    for reset in reset_bits:
        if not users[reset]:
            continue
        value = {bit: 0 for bit in tied}
        value[reset] = 0
        for name, cell in order:
            connections = cell["connections"]
            pins = {}
            for pin in connections:
                if pin == "Y":
                    continue
                bit = connections[pin][0]
                pins[pin] = int(bit) if bit in ("0", "1") else value.get(bit, X)
            out = connections["Y"][0]
            if out == reset or out in tied:
                continue
            value[out] = GATES[cell["type"]](pins)
        for sink in users[reset]:
            if sink["pins"] is None:
                result = value.get(sink["inputs"][0], X)
            else:
                connections = sink["cell"]["connections"]

                def lookup(pin):
                    bit = connections[pin][0]
                    return int(bit) if bit in ("0", "1") else value.get(bit, X)
                result = next_state(sink["pins"], lookup)
            if result != X:
                sink["own"].add(reset)

    # ------------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------------

    findings = defaultdict(set)
    covered = defaultdict(set)
    for sink in sinks:
        if sink["synchronizer"]:
            continue
        own_sources = frozenset().union(*(sources[b] for b in sink["own"] | sink["async_own"]))
        for reset in sink["cone"] - sink["own"]:
            key = (base(sink["label"]), sink["clock"], label(reset), domain[reset],
                   " ".join(sorted(label(b) for b in sink["own"] | sink["async_own"])) or "none")
            if sources[reset] <= own_sources and domain[reset] == sink["clock"]:
                covered[key].add(sink["label"])
            else:
                findings[key].add(sink["label"])

    print(f"info reset nets: {len(reset_bits)}, sinks: {len(sinks)}")
    for bit in reset_bits:
        print(f"info reset net {label(bit):28s} {domain[bit]:9s} from {' '.join(sorted(sources[bit]))}")
    for key in sorted(covered):
        base, clock, reset, reset_clock, own = key
        print(f"info covered {base} ({clock}, {len(covered[key])} bits) reads {reset} ({reset_clock}), reset by {own}")
    for key in sorted(findings):
        base, clock, reset, reset_clock, own = key
        print(f"USE {base} ({clock}, {len(findings[key])} bits) reads {reset} ({reset_clock}), reset by {own}")
    print(f"FIGURE reset_uses {len(findings)}")
    if findings:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
