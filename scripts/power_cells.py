#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# the simulator writes no activity inside a module that holds a specify block.
# Once the block is gone, the delayed copies of clock and data that its timing
# checks drove are taken straight from the pins, as with specify switched off.

MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", re.S)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
CHECK = re.compile(r"\$(?:setuphold|recrem)\s*\((.*?)\)\s*;", re.S)
DELAYED = re.compile(r"\bdelayed_\w+")
GATE_OUTPUT = re.compile(r"^\s*\w+\s*(?:#\s*\([^)]*\)\s*)?(?:\w+\s*)?\(\s*(\w+)\s*,", re.M)


def event_signal(text):
    text = text.split("&&&")[0]
    text = re.sub(r"\b(posedge|negedge)\b", "", text)
    return text.strip()


def plain_module(name, ports, body):
    drives = {}
    for check in CHECK.finditer(body):
        arguments = [part.strip() for part in check.group(1).split(",")]
        if len(arguments) < 9:
            continue
        reference, data = event_signal(arguments[0]), event_signal(arguments[1])
        for source, delayed in ((reference, arguments[7]), (data, arguments[8])):
            if delayed and drives.setdefault(delayed, source) != source:
                raise ValueError(f"{name}: {delayed} follows both {drives[delayed]} and {source}")

    plain = SPECIFY.sub("", body)
    declared = set()
    for line in re.findall(r"^\s*wire\b([^;]*);", plain, re.M):
        declared.update(word for word in DELAYED.findall(line))
    driven = set(GATE_OUTPUT.findall(plain))
    port_names = {port.strip() for port in ports.split(",")}
    for delayed in sorted(declared - driven):
        source = drives.get(delayed)
        if source is None:
            raise ValueError(f"{name}: nothing drives {delayed} once specify is gone")
        if source not in port_names:
            raise ValueError(f"{name}: {delayed} follows {source}, which is no port")
        plain = plain.rstrip() + f"\n\tassign {delayed} = {source};\n"
    return f"module {name} ({ports});{plain}\nendmodule"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.models).read_text()
    count = 0
    try:
        def replace(match):
            nonlocal count
            count += 1
            return plain_module(match.group(1), match.group(2), match.group(3))
        plain = MODULE.sub(replace, text)
    except ValueError as error:
        sys.exit(f"power_cells: {error}")
    if count == 0:
        sys.exit(f"power_cells: no modules in {args.models}")
    if SPECIFY.search(plain):
        sys.exit(f"power_cells: a specify block is left in {args.output}")
    pathlib.Path(args.output).write_text(plain)
    print(f"power_cells: {count} modules without specify")


if __name__ == "__main__":
    main()
