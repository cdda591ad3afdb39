#!/usr/bin/env python3
import argparse
import collections
import functools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import FILL, read_lef, utilization  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_[a-z0-9]+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TIE = ("TIELO", "TIEHI")
CHAIN = ("BUF", "HB", "INV")


def stop(message):
    sys.exit(f"spares: {message}")


def read_pins(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {pin: (direction, use or "SIGNAL") for pin, direction, use in
                    re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)\s*;\s*(?:USE\s+(\w+)\s*;)?", body, re.M)}
            masters[name] = (re.search(r"^\s*CLASS\s+BLOCK", body, re.M) is not None, pins)
    return masters


def read_plan(path):
    with open(path) as plan:
        text = plan.read()
    mix = re.search(r"^set\s+spare_mix\s+\{(.*?)\}", text, re.S | re.M)
    tie = re.search(r"^set\s+tie_master\s+\[\S+\s+findMaster\s+(\S+)\]", text, re.M)
    loads = re.search(r"^set\s+tie_loads\s+(\d+)", text, re.M)
    words = mix.group(1).split() if mix else []
    if not (words and tie and loads) or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        stop(f"{path}: cannot read spare_mix, tie_master and tie_loads")
    return {name: int(count) for name, count in zip(words[0::2], words[1::2])}, tie.group(1), int(loads.group(1))


def read_figures(rc_path, sdc_path, clock):
    with open(rc_path) as rc, open(sdc_path) as sdc:
        wire = re.search(r"^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", rc.read(), re.M)
        text = sdc.read()
    period = re.search(rf"^create_clock\s+-name\s+{clock}\s+-period\s+\$?(\S+)", text, re.M)
    if not wire or not period:
        stop(f"no set_wire_rc -signal line in {rc_path} or no clock {clock} in {sdc_path}")
    period = dict(re.findall(r"^set\s+(\w+)\s+(\S+)", text, re.M)).get(period.group(1), period.group(1))
    return float(wire.group(1)), float(wire.group(2)), float(period)


def read_def(path):
    units, die, section, statement, closed = None, None, None, "", False
    components, ports, nets = {}, {}, {}
    with open(path) as def_file:
        for line in def_file:
            text, words = line.strip(), line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                statement, closed = "", False
            # a net keeps only its connections, which come ahead of its options and routing
            if section != "NETS":
                statement += " " + text
            elif not closed:
                head = re.split(r"(?:^|\s)\+(?:\s|$)", text, maxsplit=1)
                statement += " " + head[0]
                closed = len(head) > 1
            if not text.endswith(";"):
                continue
            name = statement.split()[1]
            place = PLACEMENT.search(statement)
            location = place and (int(place.group(1)) / units, int(place.group(2)) / units)
            if section == "NETS":
                nets[name] = CONNECTION.findall(statement)
            elif section == "COMPONENTS":
                components[name] = (statement.split()[2], location)
            else:
                ports[name] = location
    if units is None or die is None or not components or not nets:
        stop(f"{path} has no units, die area, components or nets")
    return [value / units for value in die], components, ports, nets


def centre(component, sizes):
    master, (x, y) = component
    return x + sizes[master][0] / 2, y + sizes[master][1] / 2


def spare_groups(components, sizes):
    groups = collections.defaultdict(list)
    for name in components:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
    centroids = {}
    for group, cells in groups.items():
        points = [centre(components[name], sizes) for name in cells]
        centroids[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return groups, centroids


def region_bounds(die, components, sizes, macros):
    # the SRAM band starts at the lowest macro of the north half, and the east column, below the band,
    # at the west edge of the macros of the south half
    middle = (die[1] + die[3]) / 2
    placed = [(master, location) for master, location in components.values() if master in macros and location]
    band = min((y for master, (x, y) in placed if y + sizes[master][1] / 2 > middle), default=die[3])
    column = min((x for master, (x, y) in placed if y + sizes[master][1] / 2 <= middle), default=die[2])
    return band, column


def region(point, bounds):
    return "SRAM band" if point[1] >= bounds[0] else "east column" if point[0] >= bounds[1] else "south band"


def farthest(sources, targets):
    return max(min((abs(x - tx) + abs(y - ty), source, target) for target, (tx, ty) in targets)
               for source, (x, y) in sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="spare placement script with spare_mix")
    parser.add_argument("--rc", required=True, help="platform wire RC script")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    mix, tie_master, tie_loads = read_plan(args.plan)
    resistance, capacitance, period = read_figures(args.rc, args.sdc, args.clock)
    masters = read_pins(args.lef)
    sizes, sites = read_lef(args.lef)
    die, components, ports, nets = read_def(args.def_file)
    for master in {master for master, _ in components.values()} | set(mix) | {tie_master}:
        if master not in masters or master not in sizes:
            stop(f"no LEF for {master}")
    net_of = {connection: net for net, connections in nets.items() for connection in connections}

    @functools.lru_cache(maxsize=None)
    def pins_of(master, direction):
        return [pin for pin, (pin_direction, use) in masters[master][1].items()
                if pin_direction == direction and use in ("SIGNAL", "CLOCK")]

    def data_inputs(master):
        return [pin for pin in pins_of(master, "INPUT") if pin not in ("SI", "SE", "CLK")]

    def tied(net):
        return any(component != "PIN" and components[component][0].startswith(TIE)
                   and pin in pins_of(components[component][0], "OUTPUT") for component, pin in nets.get(net, []))

    # groups against the mix
    unplaced = [name for name, (_, location) in components.items() if SPARE.match(name) and not location]
    if unplaced:
        stop(f"{len(unplaced)} spares are not placed, such as {unplaced[0]}")
    groups, centroids = spare_groups(components, sizes)
    if not groups:
        stop(f"{args.def_file} has no spare cells")
    expected = collections.Counter(mix)
    expected[tie_master] += -(-sum(count * len(data_inputs(master)) for master, count in mix.items()) // tie_loads)
    problems = []
    for group, cells in sorted(groups.items()):
        found = collections.Counter(components[name][0] for name in cells)
        if found != expected:
            difference = ", ".join(f"{master} {found[master]} of {expected[master]}"
                                   for master in sorted(found | expected) if found[master] != expected[master])
            problems.append(f"group {group} differs from the mix: {difference}")

    # ties, open outputs, clocks and the scan path
    spares = sorted(name for cells in groups.values() for name in cells)
    free_flops, tie_nets = [], set()
    for name in spares:
        master = components[name][0]
        if master.startswith(TIE[0]):
            continue
        loose = [pin for pin in data_inputs(master) if not tied(net_of.get((name, pin)))]
        tie_nets.update(net_of[name, pin] for pin in data_inputs(master) if pin not in loose)
        for pin in loose:
            problems.append(f"{name} {pin} is on net {net_of.get((name, pin), '(none)')}, which no tie cell drives")
        if "CLK" not in masters[master][1]:
            for pin in pins_of(master, "OUTPUT"):
                net = net_of.get((name, pin))
                if net and len(nets[net]) > 1:
                    problems.append(f"{name} {pin} is on net {net} with {len(nets[net]) - 1} other pins")
            continue
        clock = net_of.get((name, "CLK"))
        if not clock or len(nets[clock]) < 2:
            problems.append(f"{name} CLK is open")
        if not loose:
            free_flops.append(name)
        stack, seen = [net_of.get((name, pin)) for pin in pins_of(master, "OUTPUT")], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in nets[net]:
                # the last flop of a chain drives its scan_out port
                if component == "PIN":
                    if not pin.startswith("scan_out"):
                        problems.append(f"{name} QN reaches port {pin}")
                elif components[component][0].startswith(CHAIN) and pin in pins_of(components[component][0], "INPUT"):
                    stack.extend(net_of.get((component, output)) for output in pins_of(components[component][0], "OUTPUT"))
                elif pin != "SI" and pin not in pins_of(components[component][0], "OUTPUT"):
                    problems.append(f"{name} QN reaches {component} {pin}")
    for net in sorted(tie_nets):
        if len(nets[net]) - 1 > tie_loads:
            problems.append(f"tie net {net} drives {len(nets[net]) - 1} pins, more than {tie_loads}")

    # area, utilization and regions
    macros = {master for master, (block, _) in masters.items() if block}
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
                    if not FILL.match(master) and master not in macros)
    used_area, core_area = utilization(args.def_file, sizes, sites)
    bounds = region_bounds(die, components, sizes, macros)
    regions = collections.Counter(region(point, bounds) for point in centroids.values())

    # farthest registers and completion pins
    registers = [(name, centre(component, sizes)) for name, component in components.items()
                 if component[0].startswith("SDFH") and component[1] and not SPARE.match(name)]
    completions = [(name, location) for name, location in ports.items() if name.startswith("cpl_data[") and location]
    if not registers or not completions or not free_flops:
        stop(f"{args.def_file} has no placed registers, free spare flops or cpl_data pins")
    group_points = [(f"g{group}", point) for group, point in centroids.items()]
    distances = [("register to nearest group", farthest(registers, group_points)),
                 ("register to nearest free spare flop",
                  farthest(registers, [(name, centre(components[name], sizes)) for name in free_flops])),
                 ("cpl_data pin to nearest group", farthest(completions, group_points))]

    # report
    lines = [f"spares in {os.path.basename(args.def_file)}", "", f"{'function':10} {'master':24} {'cells':>6}"]
    for master, count in sorted(collections.Counter(components[name][0] for name in spares).items()):
        lines.append(f"{re.sub(r'x[0-9p]+.*$', '', master).lower():10} {master:24} {count:6}")
    lines += [f"{'all':10} {'':24} {len(spares):6}", "", f"{'figure':40} value",
              f"{'groups':40} {len(groups)}",
              f"{'spare area':40} {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of "
              f"{cell_area:.1f} um2 of standard cells",
              f"{'utilization with spares':40} {100 * used_area / core_area:.2f}% ({used_area:.0f} of {core_area:.0f} um2)",
              f"{'utilization without spares':40} {100 * (used_area - spare_area) / core_area:.2f}%"]
    lines += [f"{'groups in the ' + name:40} {regions[name]}" for name in ("south band", "SRAM band", "east column")]
    lines.append(f"{'':40} SRAM band above y = {bounds[0]:.1f} um, east column east of x = {bounds[1]:.1f} um below it")
    for label, (distance, source, target) in distances:
        delay = 0.5 * resistance * capacitance * distance ** 2
        lines.append(f"{label:40} {distance:.1f} um, {source} to {target}, "
                     f"wire {delay:.1f} ps ({100 * delay / period:.1f}% of {period:.0f} ps)")
    lines += [""] + [f"FAIL {problem}" for problem in problems]
    lines.append(f"spares: FAIL, {len(problems)} problem{'s' * (len(problems) > 1)}" if problems else "spares: PASS")
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
