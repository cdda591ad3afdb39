#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def utilization(path, sizes, sites):
    with open(path) as def_file:
        text = def_file.read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # core from the rows
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y = int(x) / dbu, int(y) / dbu
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count) * int(step) / dbu)
        y1 = max(y1, y + sites[site][1])
    core = (x1 - x0) * (y1 - y0)

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    area = 0.0
    missing = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if missing:
        sys.exit(f"utilization: no LEF size for {', '.join(sorted(missing))}")
    return area, core


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="DEF at the floorplan")
    parser.add_argument("--final", help="DEF of the finished layout")
    parser.add_argument("--target", type=float, default=0.63)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--pending", help="open items list, whose key starting_utilization lets a miss pass")
    args = parser.parse_args()
    if not args.start and not args.final:
        parser.error("give --start, --final or both")

    sizes, sites = read_lef(args.lef)
    failed = False
    for label, path in (("starting", args.start), ("final", args.final)):
        if not path:
            continue
        area, core = utilization(path, sizes, sites)
        share = area / core
        line = f"{label} utilization {100 * share:.1f}% ({area:.0f} of {core:.0f} um2)"
        if label == "starting":
            line += f", target {100 * args.target:.0f}%"
            off = abs(share - args.target) > args.tolerance
            listed = args.pending and "starting_utilization" in pending_keys(args.pending)
            if off and listed:
                line += f", pending ({args.pending})"
            elif off:
                line += ", FAIL"
                failed = True
            elif listed:
                line += f", FAIL: met, but {args.pending} still lists starting_utilization"
                failed = True
        print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
