"""Fan-in cones of the changed registers, as a patch of the routed netlist."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile")

# gates that the spare groups lack, as two gates that they hold: each part is its function, its inputs from the
# gate's pins or from the part before (t), and the output it drives
SPLIT = {
    "AO221": [("AO21", {"A1": "B1", "A2": "B2", "B": "C"}, "t"), ("AO21", {"A1": "A1", "A2": "A2", "B": "t"}, "Y")],
    "OA221": [("OA21", {"A1": "B1", "A2": "B2", "B": "C"}, "t"), ("OA21", {"A1": "A1", "A2": "A2", "B": "t"}, "Y")],
}
BUFFER = re.compile(r"^(BUFx|HB\d)")
FUNCTION = re.compile(r"^(.+?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(L|R|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z_]+_$")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    print("cones: FAIL", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def function(master):
    """A cell's logic function, without drive strength and threshold voltage."""
    match = FUNCTION.match(master)
    return match.group(1) if match else master


class Netlist:
    """A flat netlist: its input ports, cells, the driver and loads of every net."""

    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            ports = self.inputs if direction == "input" else self.outputs
            for name in (name.strip() for name in names.split(",")):
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    ports.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if expression.strip():
                    pins[pin] = split_connection(expression)
            self.cells[net_name(name)] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_pins = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{path}: no LEF view of {master} ({name})")
            outputs = set()
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    direction = directions[master].get(bit, directions[master].get(pin))
                    if direction is None:
                        fail(f"{path}: {master} has no pin {bit} ({name})")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                        outputs.add(pin)
                    else:
                        self.loads[net].append((name, bit))
            self.output_pins[name] = outputs
        self.signatures = {}
        self.table = {}

    def is_sequential(self, cell):
        return self.cells[cell][0].startswith(SEQUENTIAL)

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items() if master.startswith(("DFF", "SDF")))

    def through_buffers(self, net):
        seen = set()
        while net in self.driver:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not BUFFER.match(master):
                break
            if net in seen:
                fail(f"{self.path}: buffer loop at {net}")
            seen.add(net)
            net = pins["A"][0]
        return net

    def signature(self, net, table):
        """A number for the function that drives a net, equal for equal structures in both netlists."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.through_buffers(current)
            if source in self.inputs:
                key = ("port", source)
            elif source not in self.driver:
                key = ("undriven", self.path, source)
            else:
                cell, pin = self.driver[source]
                master, pins = self.cells[cell]
                if master.startswith(SEQUENTIAL):
                    key = ("register", cell, pin)
                else:
                    inputs = [(name, nets[0]) for name, nets in sorted(pins.items()) if name not in self.output_pins[cell]]
                    missing = [item for _, item in inputs if item not in self.signatures]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (function(master), pin, tuple((name, self.signatures[item]) for name, item in inputs))
            self.signatures[current] = table.setdefault(key, len(table))
            stack.pop()
        return self.signatures[net]


def pin_net(netlist, instance, pin):
    """The net on one pin, or on one bit of a bus pin, of a cell."""
    if instance not in netlist.cells:
        return None
    pins = netlist.cells[instance][1]
    if pin in pins:
        return pins[pin][0]
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if match and match.group(1) in pins:
        nets = pins[match.group(1)]
        index = int(match.group(2))
        if index < len(nets):
            return nets[len(nets) - 1 - index]
    return None


def base_name(register):
    return REGISTER_SUFFIX.sub("", register)


def changed_registers(netlist, patterns):
    chosen = set()
    for pattern in patterns:
        matched = [name for name in netlist.registers() if fnmatch.fnmatchcase(base_name(name), pattern.replace("[", "[[]"))]
        if not matched:
            fail(f"no register of {netlist.path} matches {pattern}")
        chosen.update(matched)
    return sorted(chosen)


def routed_nets_by_signature(routed, table):
    nets = defaultdict(list)
    for net in sorted(set(routed.driver) | routed.inputs):
        nets[routed.signature(net, table)].append(net)
    return nets


def choose_net(routed, candidates, near):
    """Of the routed nets that carry a signal, one that already feeds a gate or register near the change."""
    for net in candidates:
        if any(cell in near for cell, _ in routed.loads.get(net, [])):
            return net
    return min(candidates, key=lambda net: (routed.through_buffers(net) != net, net))


def old_cone(routed, registers):
    """Gates of the routed netlist in the changed registers' fan-in, up to other registers and ports."""
    gates = set()
    stack = [routed.cells[register][1]["D"][0] for register in registers]
    while stack:
        net = stack.pop()
        if net not in routed.driver:
            continue
        cell, _ = routed.driver[net]
        if cell in gates or routed.is_sequential(cell):
            continue
        gates.add(cell)
        master, pins = routed.cells[cell]
        stack.extend(nets[0] for pin, nets in pins.items() if pin not in routed.output_pins[cell])
    return gates


def dead_gates(routed, registers, kept_nets):
    """Gates of the routed netlist that drive nothing once the registers take their new inputs."""
    rewired = {(register, "D") for register in registers}
    dead = set()
    changed = True
    candidates = old_cone(routed, registers)
    while changed:
        changed = False
        for cell in sorted(candidates - dead):
            master, pins = routed.cells[cell]
            live = False
            for pin in routed.output_pins[cell]:
                net = pins[pin][0]
                if net in kept_nets or net in routed.outputs:
                    live = True
                    break
                for load in routed.loads.get(net, []):
                    if load not in rewired and load[0] not in dead:
                        live = True
                        break
                if live:
                    break
            if not live:
                dead.add(cell)
                changed = True
    return dead


def write_toml(path, dead, needs, feeding, removed_nets, losing):
    """The frozen table's exceptions and the goals, at twice what the cones need."""
    lines = [
        "# generated by eco/cones.py from the patched netlist (make eco-limits), not edited by hand",
        "[frozen]",
        "except = [",
    ]
    lines += [f'    "{cell}",' for cell in sorted(dead)]
    lines += [
        "]",
        'reason = "gates of the old next-state logic of the changed registers, which drive nothing once the registers take their patched inputs"',
        "",
        f"# {needs['cells_added']} new gates in the patched cones",
        "[[goal]]",
        'figure = "cells_added"',
        f"max = {2 * needs['cells_added']}",
        "",
        f"# {needs['cells_removed']} gates of the routed design drive nothing afterwards",
        "[[goal]]",
        'figure = "cells_removed"',
        f"max = {2 * needs['cells_removed']}",
        "",
        f"# {needs['nets_rerouted']} nets: {needs['nets_rerouted'] - feeding - removed_nets - losing} new, {removed_nets} removed,"
        f" {feeding} that feed the new gates, {losing} that lose a load",
        "[[goal]]",
        'figure = "nets_rerouted"',
        f"max = {2 * needs['nets_rerouted']}",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="routed netlist of the frozen design")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with every master's pins")
    parser.add_argument("--register", action="append", default=[], help="changed registers, * as wildcard")
    parser.add_argument("--new-register", action="append", default=[], help="registers that the patch adds, * as wildcard")
    parser.add_argument("--pin", action="append", default=[], help="macro input pins whose source the patch changes, INSTANCE/PIN")
    parser.add_argument("--spare-prefix", help="name prefix of the routed design's spare cells, which the patched netlist lacks")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cells and nets")
    parser.add_argument("-o", "--output", required=True, help="patch for the ECO script")
    parser.add_argument("--toml", help="sign-off settings: the frozen table's exceptions and the goals")
    parser.add_argument("--names", help="each added register's new cell and its name in the patched netlist")
    args = parser.parse_args()
    if not args.register and not args.new_register:
        fail("no changed register given")

    directions = read_lef_directions(args.lef)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    registers = changed_registers(patched, args.register) if args.register else []
    missing = [name for name in registers if name not in routed.cells or not routed.is_sequential(name)]
    if missing:
        fail(f"{len(missing)} changed registers have no register of the same name in the routed netlist, such as {missing[0]}")
    # the patch may change registers' inputs and add the registers it names, so the netlists must otherwise hold the same registers
    added = sorted(set(patched.registers()) - set(routed.registers()))
    dropped = sorted(set(routed.registers()) - set(patched.registers()))
    if args.spare_prefix:
        dropped = [name for name in dropped if not name.startswith(args.spare_prefix)]
    allowed = set(changed_registers(patched, args.new_register)) if args.new_register else set()
    unnamed = [name for name in added if name not in allowed]
    if unnamed or dropped:
        example = (unnamed + dropped)[0]
        fail(f"the patched netlist adds {len(unnamed)} and drops {len(dropped)} registers of the routed one, such as {example}")
    new_registers = sorted(allowed)
    macro_pins = []
    for item in args.pin:
        instance, _, pin = item.rpartition("/")
        for netlist in (patched, routed):
            if pin_net(netlist, instance, pin) is None:
                fail(f"{netlist.path} has no pin {item}")
        macro_pins.append((instance, pin))

    table = {}
    by_signature = routed_nets_by_signature(routed, table)
    near = old_cone(routed, registers) | set(registers)

    gates = []
    seen = set()
    leaves = {}
    register_inputs = []
    unchanged = []

    def visit(net):
        """The patched net's source as a routed net, or the gate to copy."""
        signature = patched.signature(net, table)
        if signature in by_signature:
            source = patched.through_buffers(net)
            if source not in leaves:
                leaves[source] = choose_net(routed, by_signature[signature], near)
            return source, None
        source = patched.through_buffers(net)
        if source in patched.inputs or source not in patched.driver:
            fail(f"{source} of the patched netlist has no counterpart in the routed netlist")
        cell, _ = patched.driver[source]
        if patched.is_sequential(cell) and cell not in allowed:
            fail(f"register {cell} of the patched netlist has no counterpart in the routed netlist")
        return source, cell

    def walk(cell):
        stack = [cell] if cell else []
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            gates.append(cell)
            _, cell_pins = patched.cells[cell]
            for pin, nets in sorted(cell_pins.items()):
                if pin in patched.output_pins[cell]:
                    continue
                _, source_cell = visit(nets[0])
                if source_cell:
                    stack.append(source_cell)

    for register in registers:
        master, pins = patched.cells[register]
        if "D" not in pins:
            fail(f"register {register} ({master}) has no data pin D")
        source, cell = visit(pins["D"][0])
        if cell is None and leaves[source] == routed.cells[register][1]["D"][0]:
            unchanged.append(register)
            continue
        register_inputs.append((register, source))
        walk(cell)
    pin_inputs = []
    for instance, pin in macro_pins:
        source, cell = visit(pin_net(patched, instance, pin))
        if cell is None and leaves[source] == pin_net(routed, instance, pin):
            continue
        pin_inputs.append((instance, pin, source))
        walk(cell)
    for register in new_registers:
        walk(register)

    names = {}

    def local(net):
        source = patched.through_buffers(net)
        if source not in names:
            names[source] = f"{args.prefix}n{len(names) + 1}"
        return names[source]

    used = {source for _, source in register_inputs} | {source for _, _, source in pin_inputs}
    for cell in gates:
        for pin, nets in patched.cells[cell][1].items():
            if pin not in patched.output_pins[cell]:
                used.add(patched.through_buffers(nets[0]))

    lines = []
    for register, source in register_inputs:
        lines.append(f"register {{{register}}} D {local(source)}")
    for instance, pin, source in pin_inputs:
        lines.append(f"pin {{{instance}}} {pin} {local(source)}")
    spare_functions = {function(master) for name, (master, _) in routed.cells.items()
                       if args.spare_prefix and name.startswith(args.spare_prefix)}
    ordered = sorted(gates, key=lambda name: (patched.cells[name][0], name))
    new_cells = []
    split = Counter()
    for cell in ordered:
        master, pins = patched.cells[cell]
        kind = function(master)
        if spare_functions and kind not in spare_functions and kind in SPLIT and not patched.is_sequential(cell):
            part_net = None
            for part, inputs, output in SPLIT[kind]:
                connections = [f"{pin} {part_net if source == 't' else local(pins[source][0])}"
                               for pin, source in sorted(inputs.items())]
                if output == "t":
                    names[("split", cell)] = part_net = f"{args.prefix}n{len(names) + 1}"
                    connections.append(f"Y {part_net}")
                else:
                    connections.append(f"Y {local(pins[output][0])}")
                new_cells.append((cell, master.replace(kind, part, 1), connections))
            split[kind] += 1
            continue
        connections = []
        for pin, nets in sorted(pins.items()):
            if pin in patched.output_pins[cell] and patched.through_buffers(nets[0]) not in used:
                continue
            connections.append(f"{pin} {local(nets[0])}")
        new_cells.append((cell, master, connections))
    for index, (cell, master, connections) in enumerate(new_cells):
        lines.append(f"cell {args.prefix}u{index + 1} {master} {{{' '.join(connections)}}}")
    clocks = {patched.through_buffers(patched.cells[cell][1]["CLK"][0]) for cell in gates if cell in allowed}
    for source in sorted(leaves, key=local):
        if source in clocks:
            candidates = by_signature[patched.signature(source, table)]
            lines.append(f"clock {local(source)} {{{' '.join(sorted(candidates))}}}")
        elif source in used:
            lines.append(f"leaf {local(source)} {{{leaves[source]}}}")
    kept = {leaves[source] for source in leaves if source in used}
    dead = dead_gates(routed, [register for register, _ in register_inputs], kept)
    for cell in sorted(dead):
        lines.append(f"dead {{{cell}}}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.names:
        with open(args.names, "w") as out:
            for index, (cell, _, _) in enumerate(new_cells):
                if cell in allowed:
                    out.write(f"{args.prefix}u{index + 1} {cell}\n")

    # routed nets that lose a load but keep their driver
    rewired = [register for register, _ in register_inputs]
    dead_outputs = {pins[pin][0] for cell in dead for pin, pins in [(pin, routed.cells[cell][1]) for pin in routed.output_pins[cell]]}
    losing = {routed.cells[register][1]["D"][0] for register in rewired}
    for cell in dead:
        for pin, nets in routed.cells[cell][1].items():
            if pin not in routed.output_pins[cell]:
                losing.add(nets[0])
    losing -= dead_outputs
    needs = {
        "cells_added": len(new_cells),
        "cells_removed": len(dead),
        "nets_rerouted": len(names) - len(kept) + len(dead_outputs) + len(kept | losing),
    }
    if args.toml:
        write_toml(args.toml, dead, needs, len(kept), len(dead_outputs), len(losing - kept))

    print(f"cones: needs: {needs['cells_added']} cells added, {needs['cells_removed']} removed, {needs['nets_rerouted']} nets rerouted")
    new_nets = len([source for source in names if source not in leaves])
    usage = Counter(function(master) for _, master, _ in new_cells)
    dead_usage = Counter(function(routed.cells[gate][0]) for gate in dead)
    print(f"cones: {len(registers)} registers named, {len(register_inputs)} with a new input, {len(unchanged)} unchanged")
    print(f"cones: {len(new_registers)} registers added, {len(pin_inputs)} of {len(macro_pins)} macro pins with a new source")
    print(f"cones: {len(new_cells)} new gates, {new_nets} new nets, {len(kept)} routed nets that feed them")
    if split:
        print("cones: gates that the spares lack, each as two that they hold: "
              + ", ".join(f"{name} {count}" for name, count in sorted(split.items())))
    print(f"cones: {len(dead)} routed gates drive nothing afterwards, of {len(old_cone(routed, [r for r, _ in register_inputs]))} in the old cones")
    print("cones: new gates by function: " + ", ".join(f"{name} {count}" for name, count in sorted(usage.items())))
    print("cones: dead gates by function: " + ", ".join(f"{name} {count}" for name, count in sorted(dead_usage.items())))


if __name__ == "__main__":
    main()
