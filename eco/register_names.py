"""The spare flops that carry the patch's added registers, each with the register's name in the patched netlist."""

import argparse
import sys


def fail(message):
    print(f"register names: {message}", file=sys.stderr)
    print("register names: FAIL", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", help="the cones' new cells of added registers and their patched names (cones.py --names)")
    parser.add_argument("report", help="the metal stage's report, with a line 'used SPARE MASTER CELL X Y' for each mapped cell")
    parser.add_argument("-o", "--output", required=True, help="lines of SPARE NAME")
    args = parser.parse_args()

    wanted = {}
    with open(args.names) as names:
        for number, line in enumerate(names, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{args.names}:{number}: cannot read '{line.rstrip()}'")
            wanted[words[0]] = words[1]
    if not wanted:
        fail(f"{args.names} names no register")

    spares = {}
    with open(args.report) as report:
        for line in report:
            words = line.split()
            if words[:1] != ["used"]:
                continue
            if len(words) != 6:
                fail(f"{args.report}: cannot read '{line.rstrip()}'")
            spare, master, cell = words[1:4]
            if cell in wanted:
                if cell in spares:
                    fail(f"{cell} is mapped twice, on {spares[cell][0]} and {spare}")
                if not master.startswith(("SDFH", "DFF")):
                    fail(f"{cell} is mapped on {spare}, a {master}, which is no flip-flop")
                spares[cell] = (spare, master)

    missing = sorted(set(wanted) - set(spares))
    if missing:
        fail(f"no spare carries {', '.join(missing)} in {args.report}")
    with open(args.output, "w") as out:
        for cell in sorted(wanted):
            out.write(f"{spares[cell][0]} {wanted[cell]}\n")
    print(f"register names: {len(wanted)} spare flops take the names of the patched registers")


if __name__ == "__main__":
    main()
