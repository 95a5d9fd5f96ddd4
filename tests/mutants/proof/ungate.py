#!/usr/bin/env python3
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
PLAIN = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def main():
    parser = argparse.ArgumentParser(description="Turn the kit clock gates of a flat Yosys JSON design into flip-flop enables.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # GATES
    # The latch of the gate is open while the clock is low, so at a rising edge
    # the gated clock pulses exactly when ENA or SE was 1 just before it. A
    # flip-flop on the gated clock therefore loads at that edge of the root
    # clock with the same condition as its enable.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "$enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

    # FLIP-FLOPS ON GATED CLOCKS
    moved = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] not in PLAIN:
            sys.exit(f"ungate: {name} is a {cell['type']} on a gated clock, which this script does not convert")
        root, enable = gates[clock[0]]
        cell["type"] = PLAIN[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [root]
        cell["connections"]["EN"] = [enable]
        moved += 1

    # Nothing else may still read a gated clock.
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"ungate: {name} pin {pin} reads a gated clock")
    for name, net in module["ports"].items():
        if net["direction"] == "output" and any(bit in gates for bit in net["bits"]):
            sys.exit(f"ungate: port {name} carries a gated clock")

    print(f"ungate: {len(gates)} clock gates, {moved} flip-flops moved to their root clock with an enable")
    if not gates or not moved:
        sys.exit("ungate: no clock gate found")
    json.dump(design, open(args.target, "w"))


if __name__ == "__main__":
    main()
