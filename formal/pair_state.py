#!/usr/bin/env python3
import json
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}

source, target, enable_name, left, right = sys.argv[1:6]
excluded = set(sys.argv[6:])

design = json.load(open(source))
modules = [module for module in design["modules"].values() if not module.get("attributes", {}).get("blackbox")]
if len(modules) != 1:
    sys.exit(f"expected one flattened module, found {len(modules)}")
module = modules[0]
cells = module["cells"]
nets = module["netnames"]

# flops by the name of their output
flops = {}
for cell_name, cell in cells.items():
    if cell["type"].startswith("$mem"):
        sys.exit(f"{cell_name}: memory {cell['type']} is not mapped to flops")
    if cell["type"] in FLOPS:
        flops[tuple(cell["connections"]["Q"])] = cell_name
    elif "Q" in cell["connections"]:
        sys.exit(f"{cell_name}: {cell['type']} is not handled")


def registers(side):
    found = {}
    for name in sorted(nets):
        bits = tuple(nets[name]["bits"])
        if name.startswith(side + ".") and bits in flops and flops[bits] not in found.values():
            found[name[len(side) + 1:]] = flops[bits]
    return {relative: cells[cell_name]["connections"]["Q"] for relative, cell_name in found.items()}


left_registers = registers(left)
right_registers = registers(right)

if enable_name not in nets or len(nets[enable_name]["bits"]) != 1:
    sys.exit(f"{enable_name}: no one-bit enable wire")
enable = nets[enable_name]["bits"]

for relative in excluded:
    if relative not in left_registers or relative not in right_registers:
        sys.exit(f"{relative}: excluded register not found in both copies")

# pair every flop of one copy with the flop of the same name in the other
pairs = []
paired = set()
for relative in sorted(left_registers):
    other = right_registers.get(relative)
    if other is None:
        sys.exit(f"{left}.{relative}: no flop {right}.{relative}")
    paired.add(tuple(left_registers[relative]))
    paired.add(tuple(other))
    if relative not in excluded:
        pairs.append((relative, left_registers[relative], other))

# the only unpaired flops allowed are the checker's own, such as its first-cycle register
for bits, cell_name in flops.items():
    names = [name for name, net in nets.items() if tuple(net["bits"]) == bits]
    if bits not in paired and (not names or any(name.startswith(left + ".") or name.startswith(right + ".") or "." in name for name in names)):
        sys.exit(f"{cell_name} ({', '.join(names) or 'unnamed'}) has no counterpart")

next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))


def width(value):
    return format(value, "032b")


# equal at the start, and asserted equal in every cycle
for relative, bits, other in pairs:
    equal = [next_bit]
    next_bit += 1
    cells[f"state_compare.{relative}"] = {
        "hide_name": 0,
        "type": "$eq",
        "parameters": {"A_SIGNED": width(0), "A_WIDTH": width(len(bits)), "B_SIGNED": width(0), "B_WIDTH": width(len(bits)), "Y_WIDTH": width(1)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": bits, "B": other, "Y": equal},
    }
    nets[f"state_equal.{relative}"] = {"hide_name": 0, "bits": equal, "attributes": {}}
    cells[f"state_start.{relative}"] = {
        "hide_name": 0,
        "type": "$assume",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": equal, "EN": enable},
    }
    cells[f"state_kept.{relative}"] = {
        "hide_name": 0,
        "type": "$assert",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": equal, "EN": ["1"]},
    }

print(f"{len(pairs)} registers paired, {sum(len(bits) for _, bits, _ in pairs)} bits, {len(excluded)} left out")
json.dump(design, open(target, "w"), indent=1)
