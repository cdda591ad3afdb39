"""Placement map of a functional ECO: the new cells, the places of the removed ones and the changed registers."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from ir_map import write_png  # noqa: E402
from ring_map import read_def  # noqa: E402

OTHER, FILL, WHITE = (215, 215, 215), (245, 245, 245), (255, 255, 255)
ADDED, REMOVED, REGISTER = (230, 25, 75), (0, 130, 200), (0, 0, 0)


def fail(message):
    print(f"eco_map: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the routed release layout")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("cones", help="the ECO's patch, as the cone script writes it")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    parser.add_argument("--border", type=float, default=10.0, help="um around the changed cells")
    args = parser.parse_args()

    registers, removed = set(), set()
    for line in open(args.cones):
        words = line.split()
        if words and words[0] == "register":
            registers.add(words[1].strip("{}"))
        elif words and words[0] == "dead":
            removed.add(words[1].strip("{}"))
    if not registers:
        fail(f"{args.cones} names no register")

    units, _, start_cells = read_def(args.start)
    _, _, final_cells = read_def(args.final)
    start_names = {plain(name) for name, _, _, _ in start_cells}
    added = [(x, y) for name, master, x, y in final_cells if plain(name) not in start_names and not master.startswith(("FILLER", "DECAP"))]
    gone = [(x, y) for name, _, x, y in start_cells if plain(name) in removed]
    changed = [(x, y) for name, _, x, y in final_cells if plain(name) in registers]
    if len(gone) != len(removed) or len(changed) != len(registers):
        fail(f"found {len(gone)} of {len(removed)} removed cells and {len(changed)} of {len(registers)} registers")

    points = added + gone + changed
    border = args.border * units
    window = (min(x for x, _ in points) - border, min(y for _, y in points) - border,
              max(x for x, _ in points) + border, max(y for _, y in points) + border)
    width = int((window[2] - window[0]) / units * args.scale) + 1
    height = int((window[3] - window[1]) / units * args.scale) + 1
    image = [[WHITE] * width for _ in range(height)]

    def dot(x, y, colour, radius):
        column = int((x - window[0]) / units * args.scale)
        row = height - 1 - int((y - window[1]) / units * args.scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    image[row + dy][column + dx] = colour

    for name, master, x, y in final_cells:
        if window[0] <= x <= window[2] and window[1] <= y <= window[3]:
            dot(x, y, FILL if master.startswith(("FILLER", "DECAP")) else OTHER, 1)
    for x, y in gone:
        dot(x, y, REMOVED, 2)
    for x, y in added:
        dot(x, y, ADDED, 2)
    for x, y in changed:
        dot(x, y, REGISTER, 3)
    write_png(args.png, image)
    size = [(window[2] - window[0]) / units, (window[3] - window[1]) / units]
    print(f"eco_map: {len(added)} cells added, {len(gone)} removed, {len(changed)} registers, "
          f"window {size[0]:.1f} x {size[1]:.1f} um, written {args.png}")


if __name__ == "__main__":
    main()
