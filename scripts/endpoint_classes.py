#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

CLASSES = ["port budget", "macro pin", "clock gate enable", "launch flop", "clock skew and derate", "wire", "logic depth"]
COLUMNS = ["slack", "start_unit", "end_unit", "start", "end", "start_kind", "end_kind", "launch", "capture", "crpr", "skew",
           "launch_delay", "launch_cell", "launch_fanout", "cells", "wires", "stages"]

# a launch flop counts as slow above this clock-to-output delay, and is measured against a lightly loaded one
SLOW_LAUNCH_PS = 100.0
FAST_LAUNCH_PS = 60.0
WIRE_SHARE = 0.2


def number(row, key, line):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        raise SystemExit(f"endpoint_classes: line {line}: {key} is not a number: {row.get(key)!r}")


def classify(row, line):
    deficit = -number(row, "slack", line)
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port budget"
    if "memory" in (row["start_kind"], row["end_kind"]):
        return "macro pin"
    if row["end"].endswith("/ENA"):
        return "clock gate enable"
    launch = number(row, "launch_delay", line)
    if launch >= SLOW_LAUNCH_PS and launch - FAST_LAUNCH_PS >= deficit:
        return "launch flop"
    if -number(row, "skew", line) >= deficit:
        return "clock skew and derate"
    wires = number(row, "wires", line)
    cells = number(row, "cells", line)
    if wires >= deficit and wires >= WIRE_SHARE * (wires + cells):
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    counts = defaultdict(lambda: defaultdict(int))
    worst = defaultdict(lambda: 0.0)
    rows = 0
    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"endpoint_classes: {args.table} has columns {reader.fieldnames}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                sys.exit(f"endpoint_classes: {args.table} line {line}: cannot parse")
            slack = number(row, "slack", line)
            if slack >= 0:
                continue
            rows += 1
            kind = classify(row, line)
            unit = row["end_unit"]
            counts[unit][kind] += 1
            worst[kind] = min(worst[kind], slack)
    if rows == 0:
        sys.exit(f"endpoint_classes: {args.table} has no failing end")

    units = sorted(counts, key=lambda unit: -sum(counts[unit].values()))
    width = max(len(unit) for unit in units + ["unit"])
    with open(args.output, "w") as out:
        out.write(f"{'unit':<{width}}  " + "  ".join(f"{kind:>{len(kind)}}" for kind in CLASSES) + "  total\n")
        for unit in units:
            out.write(f"{unit:<{width}}  " + "  ".join(f"{counts[unit][kind]:>{len(kind)}}" for kind in CLASSES)
                      + f"  {sum(counts[unit].values()):>5}\n")
        totals = [sum(counts[unit][kind] for unit in units) for kind in CLASSES]
        out.write(f"{'all':<{width}}  " + "  ".join(f"{total:>{len(kind)}}" for kind, total in zip(CLASSES, totals))
                  + f"  {rows:>5}\n")
        out.write(f"{'worst':<{width}}  " + "  ".join(f"{worst[kind]:>{len(kind)}.1f}" for kind in CLASSES) + "\n")
    print(f"endpoint_classes: {rows} failing ends in {len(units)} units, table in {args.output}")


if __name__ == "__main__":
    main()
