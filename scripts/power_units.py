#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro")
REPORT_GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational", "Macro": "macro"}
KINDS = ("internal", "switching", "leakage", "total")
PHYSICAL = "fill, decap and taps"
SUM_TOLERANCE = 0.005
PERIOD_TOLERANCE = 0.01
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_groups(path):
    data = json.loads(pathlib.Path(path).read_text())
    groups = {}
    for name, group in list(REPORT_GROUPS.items()) + [("Total", "total")]:
        try:
            groups[group] = {kind: float(data[name][kind]) for kind in KINDS}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: no figures for the group {name}")
    return groups


def read_instances(path):
    power = {}
    for entry in json.loads(pathlib.Path(path).read_text()):
        try:
            power[unescape(entry["name"])] = {kind: float(entry[kind]) for kind in KINDS}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: cannot parse the entry {entry!r}")
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_cells(path):
    cells = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in GROUPS:
            raise InputError(f"{path} line {number}: cannot parse")
        name, cell, group, outputs, inputs = fields
        cells[unescape(name)] = {"cell": cell, "group": group,
                                 "outputs": outputs.split(), "inputs": inputs.split()}
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def read_saif(path, scope, clocks):
    duration = None
    unit_ps = None
    stack = []
    found = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("(INSTANCE "):
            stack.append(unescape(line[len("(INSTANCE "):]))
        elif line == "(NET":
            stack.append(None)
        elif line == ")":
            if not stack:
                continue
            stack.pop()
        elif line.startswith("(DURATION "):
            duration = int(line[len("(DURATION "):-1])
        elif line.startswith("(TIMESCALE "):
            match = re.match(r"^\(TIMESCALE (\d+) (ps|ns)\)$", line)
            if not match:
                raise InputError(f"{path} line {number}: cannot parse")
            unit_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        elif line.startswith("(") and stack and stack[-1] is None:
            match = ENTRY.match(line)
            if not match:
                raise InputError(f"{path} line {number}: cannot parse")
            if stack[:-1] == scope and unescape(match.group(1)) in clocks:
                found[unescape(match.group(1))] = int(match.group(5))
        elif line in ("(SAIFILE", "(DESIGN )") or re.match(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|VERSION|DATE|VENDOR) .*\)$', line) \
                or re.match(r"^\(DIVIDER . \)$", line):
            continue
        else:
            raise InputError(f"{path} line {number}: cannot parse")
    if duration is None or unit_ps is None:
        raise InputError(f"{path}: no duration or time scale")
    periods = {}
    for clock in clocks:
        if not found.get(clock):
            raise InputError(f"{path}: clock {clock} does not toggle in {'/'.join(scope)}")
        periods[clock] = 2.0 * duration * unit_ps / found[clock]
    return duration * unit_ps, periods


def unit_of(name, units):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) == 1:
        return None
    for depth in range(len(parts) - 1, 1, -1):
        prefix = ".".join(parts[:depth])
        if prefix in units:
            return prefix
    return parts[0]


def vote(cell_names, neighbours, labels):
    decided = {}
    for name in cell_names:
        counts = collections.Counter(labels[other] for other in neighbours(name) if other in labels)
        if counts:
            decided[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return decided


def spread(open_cells, neighbours, labels):
    # one wave at a time, so that a cell takes the unit of the nearest named cells
    while open_cells:
        decided = vote(open_cells, neighbours, labels)
        if not decided:
            break
        labels.update(decided)
        open_cells = [name for name in open_cells if name not in decided]
    return open_cells


def attribute(cells, units):
    labels = {}
    open_cells = []
    for name, cell in cells.items():
        unit = unit_of(name, units)
        if not cell["outputs"] and not cell["inputs"]:
            labels[name] = PHYSICAL
        elif unit:
            labels[name] = unit
        elif cell["group"] == "clock":
            labels[name] = "clock tree"
        else:
            open_cells.append(name)
    physical = sum(1 for label in labels.values() if label == PHYSICAL)
    named = len(cells) - physical - len(open_cells)

    readers = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"]:
            readers[net].append(name)
        for net in cell["outputs"]:
            drivers[net].append(name)

    def loads(name):
        return [other for net in cells[name]["outputs"] for other in readers[net]
                if labels.get(other) not in (None, "clock tree")]

    def sources(name):
        return [other for net in cells[name]["inputs"] for other in drivers[net]
                if labels.get(other) not in (None, "clock tree")]

    open_cells = spread(open_cells, loads, labels)
    by_loads = len(cells) - physical - named - len(open_cells)
    open_cells = spread(open_cells, sources, labels)
    for name in open_cells:
        labels[name] = "top level"
    return labels, named, by_loads, len(cells) - physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="workload", help="bench run that gave the activity")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_PS")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--unit", action="append", default=[], help="an instance below the top that is reported apart")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    clocks = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        clocks[name] = float(period)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        sys.exit(f"power_units: no macro estimates in {args.limits}")

    try:
        groups = read_groups(args.groups)
        power = read_instances(args.instances)
        cells = read_cells(args.cells)
        duration_ps, periods = read_saif(args.saif, args.scope.split("/"), clocks)
    except (InputError, OSError, json.JSONDecodeError) as error:
        sys.exit(f"power_units: {error}")

    missing = sorted(set(cells) - set(power))
    if missing:
        sys.exit(f"power_units: {len(missing)} cells have no power, such as {missing[0]}")
    failures = []
    for clock, period in periods.items():
        if abs(period - clocks[clock]) > PERIOD_TOLERANCE * clocks[clock]:
            failures.append(f"{clock} ran at {period:.1f} ps against {clocks[clock]:.1f} ps")

    labels, named, by_loads, logic = attribute(cells, set(args.unit))

    mw = 1e3
    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.Counter()
    macros = []
    for name, cell in cells.items():
        total = power[name]["total"]
        by_group[cell["group"]] += total
        by_unit[labels[name]][cell["group"]] += total
        count[labels[name]] += 1
        if cell["group"] == "macro":
            macros.append((name, cell["cell"], power[name]))
            by_unit[labels[name]]["estimate"] += estimates.get(cell["cell"], 0.0) / mw
    for group in GROUPS:
        reported = groups[group]["total"]
        if abs(by_group[group] - reported) > SUM_TOLERANCE * max(reported, 1e-6):
            failures.append(f"{group} cells add up to {by_group[group] * 1e3:.3f} mW against "
                            f"{reported * 1e3:.3f} mW in the group report")
    unknown = sorted({cell for _, cell, _ in macros} - set(estimates))
    if unknown:
        failures.append(f"no estimate for the macro {unknown[0]}")

    lines = []
    lines.append(f"{args.run} {duration_ps / 1e3:.3f} ns, " + ", ".join(
        f"{clock} {period:.1f} ps" for clock, period in periods.items()))
    lines.append("")
    lines.append(f"{'group':<32}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  mW")
    for group in GROUPS:
        values = groups[group]
        lines.append(f"{group:<32}" + "".join(f"{values[kind] * mw:>{width}.3f}" for kind, width in
                     (("internal", 10), ("switching", 11), ("leakage", 10), ("total", 10))))
    values = groups["total"]
    lines.append(f"{'total, Liberty power':<32}" + "".join(f"{values[kind] * mw:>{width}.3f}" for kind, width in
                 (("internal", 10), ("switching", 11), ("leakage", 10), ("total", 10))))
    added = sum(estimates.get(cell, 0.0) for _, cell, _ in macros)
    lines.append(f"{'macro estimates added':<32}{added:>41.3f}")
    lines.append(f"{'total with the estimates':<32}{groups['total']['total'] * mw + added:>41.3f}")
    lines.append(f"{'macros with the estimates':<32}{groups['macro']['total'] * mw + added:>41.3f}")
    lines.append(f"{'standard cells':<32}{(groups['total']['total'] - groups['macro']['total']) * mw:>41.3f}")
    lines.append("")

    columns = GROUPS + ("estimate",)
    lines.append(f"{'unit':<28}{'cells':>7}" + "".join(f"{group:>15}" for group in columns) + f"{'total':>10}{'share':>8}")
    grand = sum(sum(values.values()) for values in by_unit.values())
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order:
        values = by_unit[unit]
        total = sum(values.values())
        lines.append(f"{unit:<28}{count[unit]:>7}" + "".join(f"{values[group] * mw:>15.3f}" for group in columns)
                     + f"{total * mw:>10.3f}{100.0 * total / grand:>7.1f}%")
    lines.append(f"{logic - named} of {logic} cells carry no unit in their name. {by_loads} of them take the unit "
                 f"of the cells they drive, {logic - named - by_loads} that of their drivers.")
    lines.append("")

    lines.append(f"{'macro':<48}{'cell':<20}{'internal':>10}{'switching':>11}{'leakage':>10}{'Liberty':>10}"
                 f"{'estimate':>10}{'total':>10}")
    sums = collections.defaultdict(float)
    for name, cell, values in sorted(macros):
        estimate = estimates.get(cell, 0.0)
        row = [values["internal"] * mw, values["switching"] * mw, values["leakage"] * mw, values["total"] * mw, estimate,
               values["total"] * mw + estimate]
        for index, value in enumerate(row):
            sums[index] += value
        lines.append(f"{name:<48}{cell:<20}" + "".join(f"{value:>{width}.3f}" for value, width in
                     zip(row, (10, 11, 10, 10, 10, 10))))
    lines.append(f"{f'{len(macros)} macros':<68}" + "".join(f"{sums[index]:>{width}.3f}" for index, width in
                 enumerate((10, 11, 10, 10, 10, 10))))

    for failure in failures:
        lines.append(f"FAIL {failure}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.output).write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
