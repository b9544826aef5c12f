#!/usr/bin/env python3
# usage: gated_flops.py IN.json OUT.json TOP [CLOCKS]

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
ADD_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def fail(message):
    print(f"gated_flops: FAIL {message}")
    sys.exit(1)


def main():
    source, target, top = sys.argv[1:4]
    expected = int(sys.argv[4]) if len(sys.argv) > 4 else 1
    design = json.load(open(source))
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top}")
    cells = module["cells"]

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["SCE"] != ["0"]:
            fail(f"{name} has its test enable {pins['SCE']}, not 0")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
        del cells[name]
    if not gates:
        fail("no clock-gate cell found")

    next_bit = 1 + max(
        [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        + [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)])

    # A flop behind a gate loads at a rising edge of CLK exactly when GATE was
    # high before that edge, so it becomes an enable flop on CLK.
    moved = 0
    clocks = set()
    for name, cell in list(cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        if "CLK" not in pins or not kind.startswith("$"):
            continue
        clock = pins["CLK"][0]
        if clock in gates:
            source_clock, enable = gates[clock]
            if kind in ADD_ENABLE:
                cell["type"] = ADD_ENABLE[kind]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
            elif kind in WITH_ENABLE:
                both = next_bit
                next_bit += 1
                own = pins["EN"][0]
                if cell["parameters"].get("EN_POLARITY", "1") in ("0", "00000000000000000000000000000000"):
                    fail(f"{name} has an active-low enable")
                cells[f"{name}$gate_and"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [own], "B": [enable], "Y": [both]}}
                pins["EN"] = [both]
            else:
                fail(f"{name} is a {kind} on a gated clock")
            pins["CLK"] = [source_clock]
            moved += 1
            clock = source_clock
        clocks.add(clock)

    if len(clocks) != expected:
        fail(f"flops on {len(clocks)} clocks after the gates were removed, expected {expected}")
    json.dump(design, open(target, "w"))
    print(f"gated_flops: {len(gates)} gates removed, {moved} flops moved to their gate's clock")


main()
