#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

# 5x7 glyphs, rows top to bottom
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    ">": ".#...|..#..|...#.|....#|...#.|..#..|.#...",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|####.|#....|#....",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.####|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
}
STOPS = [(0.0, (20, 20, 140)), (0.25, (0, 150, 230)), (0.5, (0, 190, 60)), (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]
OVER, EMPTY, WHITE, BLACK = (230, 0, 230), (200, 200, 200), (255, 255, 255), (0, 0, 0)


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


def read_nodes(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows, [])]
        if not header:
            fail(f"{path}: empty")
        try:
            columns = [next(i for i, name in enumerate(header) if name.startswith(key)) for key in ("x", "y", "volt")]
        except StopIteration:
            fail(f"{path}: header {header} lacks x, y and voltage columns")
        named = header.index("instance") if "instance" in header else None
        nodes = []
        for number, row in enumerate(rows, start=2):
            try:
                values = tuple(float(row[i]) for i in columns)
                if len(row) != len(header) or not all(map(math.isfinite, values)):
                    raise ValueError
                nodes.append(values + (row[named] if named is not None else "",))
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot parse {','.join(row)!r}")
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def supply(path, default):
    # the nominal stands in the log beside the voltage file, as 'Supply voltage : 7.00e-01 V'
    log = re.sub(r"\.voltage\.csv$", ".log", path)
    if log != path and os.path.exists(log):
        with open(log) as handle:
            found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
        if found:
            return float(found.group(1)), os.path.basename(log)
    return default, "argument"


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, a), (high, b) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (max(fraction, 0.0) - low) / (high - low)
            return tuple(round(p + t * (q - p)) for p, q in zip(a, b))


def text(image, x, y, string, scale=2):
    for char in string:
        for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "]).split("|")):
            for column, bit in enumerate(bits):
                if bit == "#":
                    for dy in range(scale):
                        for dx in range(scale):
                            image[y + row * scale + dy][x + column * scale + dx] = BLACK
        x += 6 * scale


def write_png(path, image):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def rail_map(rail, nodes, nominal, source, args, die, path):
    # static drop is linear in the load current, so the drop at a multiple of the load is that multiple of each node's drop.
    # VSS rises above 0 V where VDD falls below its nominal, and a node beyond its supply is an error.
    sign = -1.0 if rail == "VSS" else 1.0
    x0, y0, x1, y1 = die
    width = args.width
    height = round(width * (y1 - y0) / (x1 - x0))
    bins = [[None] * width for _ in range(height)]
    worst = None
    for x, y, volts, instance in nodes:
        drop = sign * (nominal - volts)
        if drop < -1e-6:
            fail(f"{rail} node at ({x}, {y}) um reads {volts} V, beyond its supply of {nominal} V")
        column = min(width - 1, max(0, int((x - x0) / (x1 - x0) * width)))
        row = min(height - 1, max(0, int((y1 - y) / (y1 - y0) * height)))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
        if worst is None or drop > worst[0]:
            worst = (drop, x, y, row, column, instance)
    worst_mv = 1000 * args.scale * worst[0]

    top, left, bar = 40, 8, width + 20
    image = [[WHITE] * (width + 110) for _ in range(top + height + 8)]
    for row in range(height):
        for column in range(width):
            drop = bins[row][column]
            image[top + row][left + column] = EMPTY if drop is None else colour(1000 * args.scale * drop / args.limit_mv)
    for row in range(height):
        for column in range(bar, bar + 14):
            image[top + row][column] = colour(1.0 - row / (height - 1))
    text(image, bar + 18, top, f"{args.limit_mv:g}")
    text(image, bar + 18, top + height - 14, "0 mV")
    for column in range(bar, bar + 14):
        for row in range(top - 14, top - 4):
            image[row][column] = OVER
    text(image, bar + 18, top - 16, ">")
    row, column = top + worst[3], left + worst[4]
    for offset in range(-6, 7):
        for y, x in ((row + offset, column), (row, column + offset)):
            if 0 <= y < len(image) and 0 <= x < len(image[0]) and abs(offset) > 1:
                image[y][x] = BLACK
    text(image, left, 2, f"{rail} worst drop {worst_mv:.1f} mV at {args.scale:g}x")
    text(image, left, 20, f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, limit {args.limit_mv:g} mV")
    write_png(path, image)
    over = worst_mv > args.limit_mv
    print(f"ir {rail}: worst drop {worst_mv:.1f} mV at {args.scale:g}x ({worst[1]:.1f}, {worst[2]:.1f} um), "
          f"limit {args.limit_mv:g} mV, {'FAIL' if over else 'pass'}; {worst[5] or 'no instance named'}, "
          f"nominal {nominal:g} V from {source}")
    return not over


def main():
    parser = argparse.ArgumentParser(description="static IR maps of VDD and VSS at a multiple of the load")
    parser.add_argument("--vdd", required=True, help="VDD voltage file (CSV)")
    parser.add_argument("--vss", required=True, help="VSS voltage file (CSV)")
    parser.add_argument("--scale", type=float, default=1.25, help="load multiple")
    parser.add_argument("--limit-mv", type=float, default=19.0, help="limit on the scaled drop")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD nominal in volts where no NET.log gives it")
    parser.add_argument("--width", type=int, default=420, help="map width in pixels")
    parser.add_argument("--vdd-png", required=True)
    parser.add_argument("--vss-png", required=True)
    args = parser.parse_args()

    rails = {"VDD": read_nodes(args.vdd), "VSS": read_nodes(args.vss)}
    points = [node for nodes in rails.values() for node in nodes]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"the nodes span no area: {die}")
    passed = [rail_map("VDD", rails["VDD"], *supply(args.vdd, args.supply), args, die, args.vdd_png),
              rail_map("VSS", rails["VSS"], *supply(args.vss, 0.0), args, die, args.vss_png)]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
