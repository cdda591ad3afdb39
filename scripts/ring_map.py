#!/usr/bin/env python3
import argparse
import re
import sys

from ir_map import write_png

UNIT_COLOURS = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180)]
OTHER, MEMORY, EXIT, WHITE = (215, 215, 215), (120, 120, 120), (0, 0, 0), (255, 255, 255)
UNIT = re.compile(r"u_ring\.g_unit\\?\[(\d+)\\?\]\.")
ROUND_KEY = re.compile(r"u_key_expand\.g_set\\?\[\d+\\?\]\.g_round\\?\[(\d+)\\?\]\.round_key")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"ring_map: {message}")
    sys.exit(1)


def read_def(path):
    units, die, cells = None, None, []
    try:
        lines = open(path).read().split(";")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    in_components = False
    for statement in lines:
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif "COMPONENTS" in words[:3] and words[0] != "-":
            # a section keyword shares its statement with the END of the section before
            start = words.index("COMPONENTS")
            in_components = start == 0 or words[start - 1] != "END"
            statement = " ".join(words[start + 2:])
        if in_components:
            match = PLACED.match(" " + " ".join(statement.split()))
            if match:
                name, master, x, y = match.groups()
                cells.append((name, master, float(x), float(y)))
    if units is None or die is None or not cells:
        fail(f"{path} has no units, die area or placed components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description="placement map of the AES ring's units and their round-key registers")
    parser.add_argument("def_file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    image = [[WHITE] * width for _ in range(height)]

    def dot(x, y, colour, radius):
        column = int((x - die[0]) / units * args.scale)
        row = height - 1 - int((y - die[1]) / units * args.scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    image[row + dy][column + dx] = colour

    # other logic first, ring registers on top
    layers = {0: [], 1: [], 2: []}
    counts = [0] * len(UNIT_COLOURS)
    for name, master, x, y in cells:
        unit, key = UNIT.search(name), ROUND_KEY.search(name)
        if master.startswith("fake"):
            layers[0].append((x, y, MEMORY, 0))
        elif unit and int(unit.group(1)) < len(UNIT_COLOURS):
            counts[int(unit.group(1))] += 1
            layers[2].append((x, y, UNIT_COLOURS[int(unit.group(1))], 1))
        elif key and int(key.group(1)) > 0:
            shade = tuple(min(255, value + 110) for value in UNIT_COLOURS[(int(key.group(1)) - 1) % len(UNIT_COLOURS)])
            layers[1].append((x, y, shade, 0))
        elif "u_ring.exit" in name:
            layers[2].append((x, y, EXIT, 1))
        else:
            layers[0].append((x, y, OTHER, 0))
    if min(counts) == 0:
        fail(f"no registers found for some ring units: {counts}")
    for layer in sorted(layers):
        for x, y, colour, radius in layers[layer]:
            dot(x, y, colour, radius)
    write_png(args.png, image)
    print(f"ring_map: {len(cells)} cells, ring unit registers {counts}, written {args.png}")


if __name__ == "__main__":
    main()
