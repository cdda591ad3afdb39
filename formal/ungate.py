#!/usr/bin/env python3
import json
import sys

FLOPS = {"$dff": "$dffe", "$sdff": "$sdffe"}

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))

for name, module in design["modules"].items():
    if module.get("attributes", {}).get("blackbox"):
        continue
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            ports = cell["connections"]
            if ports["SE"] != ["0"]:
                sys.exit(f"{cell_name}: test enable is not tied low")
            gates[ports["GCLK"][0]] = (ports["CLK"], ports["ENA"])
            del cells[cell_name]

    # a flop on a gated clock becomes an enable flop on the gate's own clock
    converted = 0
    for cell_name, cell in cells.items():
        clock = cell.get("connections", {}).get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        if cell["type"] not in FLOPS:
            sys.exit(f"{cell_name}: {cell['type']} on a gated clock is not handled")
        parent, enable = gates[clock[0]]
        if parent[0] in gates:
            sys.exit(f"{cell_name}: gate behind a gate is not handled")
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = parent
        cell["connections"]["EN"] = enable
        converted += 1

    for cell_name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"{cell_name}: gated clock drives port {port}")
    print(f"{name}: {len(gates)} clock gates, {converted} flops on enables")

json.dump(design, open(target, "w"), indent=1)
