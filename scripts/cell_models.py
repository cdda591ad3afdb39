#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")


def read_kit(folder):
    primitives = {}
    modules = {}
    folder = pathlib.Path(folder)
    for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def lef_stubs(paths):
    stubs = []
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.S | re.M):
            ports = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(2), re.S | re.M):
                body = pin.group(2)
                if re.search(r"USE\s+(POWER|GROUND)", body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
                name = pin.group(1)
                bit = re.match(r"(\w+)\[(\d+)\]$", name)
                base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
                width, _ = ports.get(base, (0, direction))
                ports[base] = (max(width, index + 1 if index is not None else 0), direction)
            lines = [f"module {macro.group(1)} ({', '.join(ports)});"]
            for base, (width, direction) in ports.items():
                kind = {"input": "input", "output": "output"}.get(direction, "inout")
                lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
            lines.append("endmodule")
            stubs.append("\n".join(lines))
    return stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flop-delay", default="0.02")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    primitives, modules = read_kit(args.kit)
    if not modules:
        sys.exit(f"no cell models in {args.kit}")

    # flop outputs get a small delay, so that a shift never depends on the
    # order of events behind the buffers of a clock tree.
    for name, text in modules.items():
        if re.search(r"\baltos_dff\s*\(", text):
            modules[name] = re.sub(r"\bbuf\s*\((\w+),\s*(int_fwire_IQN?)\)",
                                   rf"buf #({args.flop_delay}) (\1, \2)", text)

    # one copy of each table, cells in every threshold flavour
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    for flavour in THRESHOLDS:
        for name, text in modules.items():
            parts.append(re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavour}", text, count=1))
    parts.extend(lef_stubs(args.lef))
    pathlib.Path(args.output).write_text("\n\n".join(parts) + "\n")
    print(f"{len(modules)} cells in {len(THRESHOLDS)} flavours, {len(primitives)} tables, "
          f"{len(args.lef)} macro files")


if __name__ == "__main__":
    main()
