#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# delay_netlist.py  Skews reset loads and opens the lane outputs
# ------------------------------------------------------------------------------
import json
import re
import sys

# Delays lie between these bounds, in ps, below one clk_core period
DELAY_MIN_PS = 20
DELAY_MAX_PS = 940
LANE_NETS = {"rxf_push": "sim_rxf_push", "rxf_wdata": "sim_rxf_wdata"}
GATES = ("$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_")
KIT_CLOCK_CELLS = ("AO22x2_ASAP7_75t_R", "AO222x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R")
CLOCK_PINS = ("C", "CLK", "clk", "wclk", "rclk", "SE")
WATCHED_NETS = {"rxf_full": "sim_rxf_full"}


def main():
    if len(sys.argv) != 3:
        print("usage: delay_netlist.py IN.json OUT.json")
        return 2
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = design["modules"]["bmrx"]
    cells = top["cells"]
    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def outputs(cell):
        kind = cell["type"]
        if kind in design["modules"]:
            module_ports = design["modules"][kind]["ports"]
            return [p for p in cell["connections"] if module_ports[p]["direction"] == "output"]
        return [p for p in cell["connections"] if p in ("Y", "Q")]

    # ------------------------------------------------------------------------------
    # Reset nets, found as in reset_uses.py
    # ------------------------------------------------------------------------------

    tied = set()
    resets = set()
    for name, port in top["ports"].items():
        if name == "test_mode":
            tied.update(port["bits"])
        if port["direction"] == "input" and name.startswith("rst_"):
            resets.update(port["bits"])
    async_pins = set()
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if re.fullmatch(r"\$_DFF_[PN][PN][01]_", kind) and connections["R"][0] in resets:
                async_pins.add((name, "R"))
                if connections["Q"][0] not in resets:
                    resets.add(connections["Q"][0])
                    changed = True
            if kind in ("$_AND_", "$_OR_"):
                inputs = [connections["A"][0], connections["B"][0]]
                if connections["Y"][0] not in resets and any(b in resets for b in inputs) \
                        and all(b in resets or b in tied for b in inputs):
                    resets.add(connections["Y"][0])
                    changed = True
    if not async_pins:
        print("FAIL no reset synchronizer found")
        return 1

    # ------------------------------------------------------------------------------
    # One delay per storage input that a reset net reaches
    # ------------------------------------------------------------------------------

    # A delay on the reset net's own loads would act on shared gates (one
    # rxf_pop feeds every parser flop), so the delay sits at each flop,
    # clock-gate enable and macro input whose combinational cone holds a reset
    # net. Asynchronous reset pins keep no delay.
    driver = {}
    for name, cell in cells.items():
        for pin in outputs(cell):
            for bit in cell["connections"][pin]:
                driver[bit] = cell
    sys.setrecursionlimit(1000000)
    reaches = {}

    def reached(bit):
        if bit in reaches:
            return reaches[bit]
        if not isinstance(bit, int) or bit in tied:
            reaches[bit] = False
        elif bit in resets:
            reaches[bit] = True
        else:
            cell = driver.get(bit)
            reaches[bit] = False
            if cell is not None and cell["type"] in GATES:
                reaches[bit] = any(reached(cell["connections"][p][0])
                                   for p in cell["connections"] if p != "Y")
        return reaches[bit]

    loads = []
    for name in sorted(cells):
        cell = cells[name]
        kind = cell["type"]
        if kind in GATES or kind in KIT_CLOCK_CELLS or kind == "$check":
            continue
        for pin in sorted(cell["connections"]):
            if pin in outputs(cell) or (name, pin) in async_pins or pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                if reached(bit):
                    loads.append((name, pin, index))
    span = DELAY_MAX_PS - DELAY_MIN_PS
    for number, (name, pin, index) in enumerate(loads):
        # golden-ratio steps keep every delay distinct and spread over the span
        delay = DELAY_MIN_PS + int(span * ((number * 0.6180339887) % 1.0))
        bit = cells[name]["connections"][pin][index]
        delayed = fresh()
        cells[name]["connections"][pin][index] = delayed
        cells[f"reset_load_{number}"] = {
            "hide_name": 0, "type": "reset_delay",
            "parameters": {"DELAY": format(delay, "032b")}, "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [bit], "Y": [delayed]},
        }
        top["netnames"][f"reset_load_{number}_y"] = {"hide_name": 0, "bits": [delayed], "attributes": {}}
    print(f"info {len(resets)} reset net bits, {len(loads)} storage inputs delayed")

    # ------------------------------------------------------------------------------
    # Lane outputs become inputs, the FIFO full flags outputs
    # ------------------------------------------------------------------------------

    for net, port in LANE_NETS.items():
        bits = top["netnames"][net]["bits"]
        for cell in cells.values():
            for pin in outputs(cell):
                cell["connections"][pin] = [fresh() if b in bits else b for b in cell["connections"][pin]]
        top["ports"][port] = {"direction": "input", "bits": bits}
    for net, port in WATCHED_NETS.items():
        top["ports"][port] = {"direction": "output", "bits": top["netnames"][net]["bits"]}

    with open(sys.argv[2], "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
