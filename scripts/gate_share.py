#!/usr/bin/env python3
import argparse
import bisect
import collections
import gzip
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
TOP_LEVEL = "top level"


class InputError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def passes_clock(self):
        # buffers and inverters only
        if self.is_flop or self.is_latch or self.is_clock_gate:
            return False
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        pin = inputs[0]
        return function in (pin, f"!{pin}", f"!({pin})", f"{pin}'")


def strip_quotes(value):
    return value.strip().strip('"').strip()


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = register_depth = None
    in_comment = False
    with opener(path, "rt") as stream:
        for raw in stream:
            line = raw
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line = line[:line.index("/*")]
                in_comment = True
            text = line.strip()
            opens = text.count("{")
            closes = text.count("}")
            if not opens and not closes and ":" not in text:
                continue
            keyword = re.split(r"[\s(:]", text, maxsplit=1)[0]

            if keyword == "cell" and opens:
                match = re.match(r'^cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth + 1
            elif cell is not None and depth == cell_depth:
                if keyword in ("pin", "bus") and opens:
                    pin = re.match(r'^\w+\s*\(\s*"?([^")\s]+)"?\s*\)', text).group(1)
                    pin_depth = depth + 1
                elif keyword in ("ff", "ff_bank") and opens:
                    cell.is_flop = True
                    register_depth = depth + 1
                elif keyword in ("latch", "latch_bank") and opens:
                    cell.is_latch = True
                elif keyword == "clock_gating_integrated_cell":
                    cell.is_clock_gate = True
            elif register_depth is not None and depth == register_depth and keyword == "clocked_on":
                value = text.split(":", 1)[1].rstrip(";")
                cell.clock_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", strip_quotes(value)))
            elif pin is not None and depth == pin_depth and keyword in ("direction", "function", "state_function"):
                value = strip_quotes(text.split(":", 1)[1].rstrip(";"))
                if keyword == "direction":
                    cell.directions[pin] = value
                else:
                    cell.functions[pin] = value

            depth += opens - closes
            if pin is not None and depth < pin_depth:
                pin = None
            if register_depth is not None and depth < register_depth:
                register_depth = None
            if cell is not None and depth < cell_depth:
                cell = None
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


class Netlist:
    def __init__(self):
        self.modules = []
        self.instances = []
        self.widths = {}
        self.aliases = {}
        self.ports = set()

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokenize(path):
    text = pathlib.Path(path).read_text()
    breaks = [index for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect_left(breaks, position) + 1
            raise InputError(f"{path} line {line}: cannot parse")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens, breaks


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens, self.breaks = tokenize(path)
        self.index = 0
        self.netlist = Netlist()

    def line(self, index=None):
        index = self.index if index is None else index
        position = self.tokens[min(index, len(self.tokens) - 1)][2]
        return bisect.bisect_left(self.breaks, position) + 1

    def fail(self, index=None):
        raise InputError(f"{self.path} line {self.line(index)}: cannot parse")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail()
        self.index += 1
        return token[1]

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail()
        self.index += 1
        return value[1:] if kind == "escaped" else value

    def integer(self):
        return int(self.take(kind="number"))

    def bits(self):
        # a net expression as a list of bit names, constants as None
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if kind == "number":
            self.index += 1
            return [None]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return self.expand(name, high, low)
        if name in self.netlist.widths:
            high, low = self.netlist.widths[name]
            return self.expand(name, high, low)
        return [name]

    @staticmethod
    def expand(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def module(self):
        start = self.index
        self.take("module")
        self.netlist.modules.append((self.identifier(), self.line(start)))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def declaration(self):
        keyword = self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span:
                self.netlist.widths[name] = span
            if keyword in ("input", "output", "inout"):
                self.netlist.ports.update(self.expand(name, *span) if span else [name])
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self):
        start = self.index
        self.take("assign")
        left = self.bits()
        self.take("=")
        right = self.bits()
        self.take(";")
        if len(left) != len(right):
            self.fail(start)
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.netlist.aliases[target] = source

    def instance(self):
        start = self.index
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail()
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.bits() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append((name, cell, pins, self.line(start)))

    def parse(self):
        while self.index < len(self.tokens):
            kind, value, _ = self.peek()
            if value == "module":
                self.module()
            elif value == "endmodule":
                self.take()
            elif value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail()
        return self.netlist


def unit_of(name, units):
    parts = name.split(".")
    for depth in range(len(parts) - 1, 1, -1):
        prefix = ".".join(parts[:depth])
        if prefix in units:
            return prefix
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return TOP_LEVEL


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def classify(netlist, cells):
    drivers = {}
    for name, cell_name, pins, line in netlist.instances:
        cell = cells[cell_name]
        for pin in cell.outputs():
            for bit in pins.get(pin, []):
                if bit is not None:
                    drivers[netlist.root(bit)] = (name, cell, pins)

    def source_of(net):
        seen = set()
        while True:
            net = netlist.root(net)
            if net in seen:
                return "loop", net
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return ("port", net) if net in netlist.ports else ("undriven", net)
            name, cell, pins = driver
            if cell.is_clock_gate:
                return "gate", name
            if not cell.passes_clock():
                return "other", cell.name
            connected = pins.get(cell.inputs()[0], [])
            if len(connected) != 1 or connected[0] is None:
                return "constant", name
            net = connected[0]

    flops = []
    for name, cell_name, pins, line in netlist.instances:
        cell = cells[cell_name]
        if not cell.is_flop:
            continue
        if len(cell.clock_pins) != 1:
            raise InputError(f"{cell_name}: cannot tell the clock pin of the flop {name}")
        connected = pins.get(next(iter(cell.clock_pins)), [])
        if len(connected) != 1 or connected[0] is None:
            kind, source = "unconnected", ""
        else:
            kind, source = source_of(connected[0])
        flops.append((name, kind, source))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[], help="an instance below the top that is counted apart")
    parser.add_argument("--registers", type=int, default=0, help="list this many registers with the most ungated flops")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        netlist = Parser(args.netlist).parse()
        if len(netlist.modules) != 1:
            raise InputError(f"{args.netlist}: {len(netlist.modules)} modules, and only a flat netlist is read")
        for name, cell_name, pins, line in netlist.instances:
            if cell_name not in cells:
                raise InputError(f"{args.netlist} line {line}: no Liberty cell {cell_name} for {name}")
        flops = classify(netlist, cells)
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"gate_share: {error}")
    if not flops:
        sys.exit(f"gate_share: {args.netlist}: no flip-flops")

    units = set(args.unit)
    counts = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(collections.Counter)
    for name, kind, source in flops:
        counts[unit_of(name, units)][kind] += 1
        registers[register_of(name)][kind] += 1
    kinds = ("gate", "port", "other", "undriven", "constant", "unconnected", "loop")
    seen_kinds = [kind for kind in kinds if any(counter[kind] for counter in counts.values())]
    headings = {"gate": "gated", "port": "from port", "other": "other cell", "undriven": "undriven",
                "constant": "constant", "unconnected": "no clock", "loop": "loop"}

    total = collections.Counter()
    for counter in counts.values():
        total.update(counter)
    lines = [f"{args.netlist}: {len(netlist.instances)} cells, {len(flops)} flip-flops", ""]
    lines.append(f"{'unit':<28}{'flops':>8}" + "".join(f"{headings[kind]:>12}" for kind in seen_kinds) + f"{'share':>9}")
    order = sorted(counts, key=lambda unit: (unit == TOP_LEVEL, -sum(counts[unit].values()), unit))
    for unit in order + ["total"]:
        counter = total if unit == "total" else counts[unit]
        flop_count = sum(counter.values())
        lines.append(f"{unit:<28}{flop_count:>8}" + "".join(f"{counter[kind]:>12}" for kind in seen_kinds)
                     + f"{100.0 * counter['gate'] / flop_count:>8.1f}%")
    others = collections.Counter(source for _, kind, source in flops if kind == "other")
    if others:
        lines.append("")
        lines.append("clock pins driven by other cells: " + ", ".join(f"{cell} {count}" for cell, count in
                                                                         others.most_common()))
    if args.registers:
        lines.append("")
        lines.append(f"{'register':<60}{'flops':>8}{'gated':>8}")
        ungated = sorted(registers, key=lambda name: (-(sum(registers[name].values()) - registers[name]["gate"]), name))
        for name in ungated[:args.registers]:
            counter = registers[name]
            lines.append(f"{name:<60}{sum(counter.values()):>8}{counter['gate']:>8}")
    lines.append("")
    lines.append(f"gate_share: {total['gate']} of {len(flops)} flip-flops behind a clock gate "
                 f"({100.0 * total['gate'] / len(flops):.1f}%)")
    text = "\n".join(lines) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
