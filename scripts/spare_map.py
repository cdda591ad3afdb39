#!/usr/bin/env python3
import argparse
import sys

from ir_map import write_png
from spare_report import centre, read_def, read_pins, region, region_bounds, spare_groups
from utilization import FILL, read_lef

REGION_COLOURS = {"south band": ("blue", (0, 130, 200)), "SRAM band": ("orange", (245, 130, 48)),
                  "east column": ("green", (60, 180, 75))}
CELL, MEMORY, EDGE, USED, WHITE = (215, 215, 215), (150, 150, 150), (0, 0, 0), (230, 25, 75), (255, 255, 255)


def fail(message):
    print(f"spare_map: {message}")
    sys.exit(1)


def read_used(path):
    names = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["used"] and len(words) >= 3:
                names.add(words[1])
    if not names:
        fail(f"{path} names no used spare")
    return names


def main():
    parser = argparse.ArgumentParser(description="placement map of the spare groups, coloured by region")
    parser.add_argument("def_file")
    parser.add_argument("used", nargs="?", help="ECO report with a line 'used NAME MASTER ...' for every spare taken")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    macros = {master for master, (block, _) in read_pins(args.lef).items() if block}
    die, components, _, _ = read_def(args.def_file)
    groups, centroids = spare_groups(components, sizes)
    if not groups:
        fail(f"{args.def_file} has no spare cells")
    used = read_used(args.used) if args.used else set()
    missing = sorted(used - set(components))
    if missing:
        fail(f"{len(missing)} used spares are not in {args.def_file}, such as {missing[0]}")

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = [[WHITE] * width for _ in range(height)]

    def box(x0, y0, x1, y1, colour):
        left, right = int((x0 - die[0]) * args.scale), int((x1 - die[0]) * args.scale)
        top, bottom = height - 1 - int((y1 - die[1]) * args.scale), height - 1 - int((y0 - die[1]) * args.scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            image[row][max(0, left):min(width, right + 1)] = [colour] * (min(width, right + 1) - max(0, left))

    def marker(point, colour, radius):
        pixel = radius / args.scale
        box(point[0] - pixel - 1 / args.scale, point[1] - pixel - 1 / args.scale,
            point[0] + pixel + 1 / args.scale, point[1] + pixel + 1 / args.scale, EDGE)
        box(point[0] - pixel, point[1] - pixel, point[0] + pixel, point[1] + pixel, colour)

    # cells lightly, then macros, outline and groups
    for name, (master, location) in components.items():
        if location and master not in macros and not FILL.match(master):
            box(*centre((master, location), sizes), *centre((master, location), sizes), CELL)
    for master, (x, y) in [(master, location) for master, location in components.values() if master in macros and location]:
        box(x, y, x + sizes[master][0], y + sizes[master][1], MEMORY)
    for row in (image[0], image[-1]):
        row[:] = [EDGE] * width
    for row in image:
        row[0] = row[-1] = EDGE
    bounds = region_bounds(die, components, sizes, macros)
    counts = dict.fromkeys(REGION_COLOURS, 0)
    for point in centroids.values():
        counts[region(point, bounds)] += 1
        marker(point, REGION_COLOURS[region(point, bounds)][1], 3)
    for name in sorted(used):
        marker(centre(components[name], sizes), USED, 2)

    write_png(args.png, image)
    legend = ", ".join(f"{name} {count} in {REGION_COLOURS[name][0]}" for name, count in counts.items())
    print(f"spare_map: {len(groups)} groups ({legend}), {len(used)} used spares in red, written {args.png}")


if __name__ == "__main__":
    main()
