#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ["west", "east", "south", "north"]
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "EEQ", "SOURCE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN"}


class LefError(Exception):
    pass


def parse(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def fault():
            return LefError(f"{path} line {number}: cannot parse '{raw.strip()}'")

        if section == "units":
            if keyword == "END" and words[1:] == ["UNITS"]:
                section = None
            continue
        if macro is None:
            if keyword in HEADER_STATEMENTS:
                continue
            if keyword == "UNITS":
                section = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
                continue
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise fault()
        if section is None:
            if keyword in MACRO_STATEMENTS:
                continue
            if keyword == "ORIGIN":
                if len(words) != 3:
                    raise fault()
                macro["origin"] = (number_of(words[1], fault), number_of(words[2], fault))
                continue
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise fault()
                macro["size"] = (number_of(words[1], fault), number_of(words[3], fault))
                continue
            if keyword == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise LefError(f"{path} line {number}: pin {words[1]} is defined twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
                continue
            if keyword == "OBS" and len(words) == 1:
                section = "obs"
                layer = None
                continue
            if keyword == "END" and words[1:] == [macro["name"]]:
                section = "done"
                continue
            raise fault()
        if section == "done":
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise fault()
        if section in ("pin", "port"):
            if section == "pin" and keyword in PIN_STATEMENTS and len(words) >= 2:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                if keyword == "USE":
                    pin["use"] = words[1]
                continue
            if section == "pin" and keyword.startswith("ANTENNA"):
                continue
            if section == "pin" and keyword == "PORT" and len(words) == 1:
                section = "port"
                layer = None
                continue
            if section == "port" and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if section == "port" and keyword == "RECT" and layer is not None:
                pin["shapes"].append((layer, rectangle(words, fault)))
                continue
            if section == "port" and words == ["END"]:
                section = "pin"
                continue
            if section == "pin" and keyword == "END" and words[1:] == [pin["name"]]:
                if not pin["shapes"] or pin["direction"] is None:
                    raise LefError(f"{path} line {number}: pin {pin['name']} has no direction or no shape")
                pins[pin["name"]] = pin
                section = None
                continue
            raise fault()
        if section == "obs":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                obstructions.setdefault(layer, [])
                continue
            if keyword == "RECT" and layer is not None:
                obstructions[layer].append(rectangle(words, fault))
                continue
            if words == ["END"]:
                section = None
                continue
            raise fault()
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if section != "done":
        raise LefError(f"{path}: MACRO {macro['name']} is not closed")
    if not pins:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro, pins, obstructions


def number_of(word, fault):
    try:
        return float(word)
    except ValueError:
        raise fault() from None


def rectangle(words, fault):
    if len(words) != 5:
        raise fault()
    return tuple(number_of(word, fault) for word in words[1:])


def edge_of(shape, width, height):
    left, bottom, right, top = shape
    touching = {
        "west": abs(left) < 1e-6,
        "east": abs(right - width) < 1e-6,
        "south": abs(bottom) < 1e-6,
        "north": abs(top - height) < 1e-6,
    }
    found = [edge for edge in EDGES if touching[edge]]
    return found[0] if len(found) == 1 else None


def bits(indices):
    indices = sorted(indices)
    runs = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            runs.append((start, previous))
            start = index
        previous = index
    runs.append((start, previous))
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in runs)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block's LEF abstract, as reStructuredText.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        macro, pins, obstructions = parse(arguments.lef)
    except LefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    width, height = macro["size"]

    groups = {}
    faults = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        for layer, shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            if edge is None:
                faults.append(f"pin {name} on {layer} lies on no single edge of the {width} x {height} um outline")
                continue
            along = (shape[1] + shape[3]) / 2 if edge in ("west", "east") else (shape[0] + shape[2]) / 2
            group = groups.setdefault((edge, layer, bus), {"direction": pin["direction"].lower(), "indices": [], "along": []})
            if index is not None:
                group["indices"].append(index)
            group["along"].append(along)
    if faults:
        for fault in faults:
            print(f"pin_table: {arguments.lef}: {fault}", file=sys.stderr)
        return 1

    signal_rows = []
    for (edge, layer, bus), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["along"]))):
        name = f"``{bus}[{bits(group['indices'])}]``" if group["indices"] else f"``{bus}``"
        low, high = min(group["along"]), max(group["along"])
        span = f"{low:.3f}" if abs(high - low) < 1e-6 else f"{low:.3f} to {high:.3f}"
        signal_rows.append((edge, layer, name, group["direction"], len(group["along"]), span))

    supply_rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            shapes = sorted(shape for shape_layer, shape in pin["shapes"] if shape_layer == layer)
            upright = all(shape[3] - shape[1] > shape[2] - shape[0] for shape in shapes)
            sizes = {round(shape[2] - shape[0] if upright else shape[3] - shape[1], 3) for shape in shapes}
            starts = sorted(shape[0] if upright else shape[1] for shape in shapes)
            pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
            supply_rows.append((
                f"``{name}``", pin["use"].lower(), layer, len(shapes), "upright" if upright else "across",
                ", ".join(f"{size:g}" for size in sorted(sizes)), ", ".join(f"{pitch:g}" for pitch in sorted(pitches)) or "-",
                f"{starts[0]:.3f} to {starts[-1]:.3f}",
            ))

    blocked = []
    for layer, shapes in obstructions.items():
        whole = any(abs(s[0]) < 1e-6 and abs(s[1]) < 1e-6 and abs(s[2] - width) < 1e-6 and abs(s[3] - height) < 1e-6 for s in shapes)
        blocked.append(f"{layer} ({'whole outline' if whole else f'{len(shapes)} shapes'})")

    lines = [f".. generated by scripts/pin_table.py from {arguments.lef.name}, the LEF abstract of {macro['name']}", ""]
    lines += ["Signal pins, with their position along the edge in um from the south-west corner:", ""]
    lines += table(["edge", "layer", "pins", "direction", "count", "position"], signal_rows)
    lines += ["", "Supply pins, with strap width, pitch and position in um:", ""]
    lines += table(["net", "use", "layer", "straps", "run", "width", "pitch", "position"], supply_rows)
    lines += ["", f"Obstructions: {', '.join(blocked) if blocked else 'none'}.", ""]
    arguments.output.write_text("\n".join(lines))
    print(f"pin_table: {len(pins)} pins of {macro['name']} ({width} x {height} um) written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
