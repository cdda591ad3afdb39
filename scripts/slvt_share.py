#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def masters(path):
    with open(path) as design:
        text = design.read()
    if re.search(r"^COMPONENTS\s", text, re.M):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    counts = collections.Counter()
    for master in masters(args.design):
        flavour = CELL.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no standard cells in {args.design}")

    share = counts["SL"] / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in ("SL", "L", "R", "SRAM") if counts[name])
    verdict = "FAIL" if share > args.limit else "pass"
    print(f"slvt share {100 * share:.1f}% of {total} standard cells ({flavours}), "
          f"limit {100 * args.limit:.0f}%, {verdict}")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
