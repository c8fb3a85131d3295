#!/usr/bin/env python3
"""Counts the inverters whose input is a flip-flop output in a flat gate-level netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"QN", "Q", "Y", "CON", "SN", "GCLK", "H", "L", "rd_out"}
FLOP = re.compile(r"^S?DFF|^SDF")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
KINDS = ("flop", "sram", "port", "logic", "clock gate", "mixed", "unloaded")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def line(self):
        if self.index < len(self.items):
            return self.items[self.index][2]
        return self.items[-1][2] if self.items else 0

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"line {self.line()}: the netlist ends early"
                               + (f", where {expected!r} was expected" if expected else ""))
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: {expected!r} expected, found {value!r}")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {self.line()}: a name expected, found {value!r}")
        return value.lstrip("\\")

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {self.line()}: an index expected, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


class Netlist:
    def __init__(self, text):
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Parser(text))

    def bits(self, name):
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def expression(self, parser):
        """Nets of one pin connection, most significant first."""
        if parser.peek() == ")":
            return []
        if parser.peek() == "{":
            parser.take("{")
            nets = self.expression(parser)
            while parser.peek() == ",":
                parser.take(",")
                nets += self.expression(parser)
            parser.take("}")
            return nets
        kind, value = parser.take()
        if kind == "number":
            return [None]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {parser.line()}: a net expected, found {value!r}")
        name = value.lstrip("\\")
        if parser.peek() == "[":
            parser.take("[")
            bit = parser.integer()
            parser.take("]")
            return [f"{name}[{bit}]"]
        return self.bits(name)

    def declaration(self, parser, keyword):
        bits = parser.range() if parser.peek() == "[" else None
        while True:
            name = parser.name()
            if bits is not None:
                self.buses[name] = bits
            if keyword != "wire":
                for net in self.bits(name):
                    self.ports[net] = keyword
            if parser.peek() != ",":
                break
            parser.take(",")
        parser.take(";")

    def instance(self, parser, master):
        name = parser.name()
        if name in self.cells:
            raise NetlistError(f"line {parser.line()}: instance {name} appears twice")
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.name()
            parser.take("(")
            nets = self.expression(parser)
            parser.take(")")
            pins[pin] = nets
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        self.cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, parser):
        if parser.peek() != "module":
            raise NetlistError(f"line {parser.line()}: no module found")
        parser.take("module")
        parser.name()
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                parser.take()
            parser.take(")")
        parser.take(";")
        while True:
            word = parser.peek()
            if word is None:
                raise NetlistError("the netlist ends before endmodule")
            if word == "endmodule":
                parser.take()
                break
            if word in ("input", "output", "inout", "wire"):
                parser.take()
                self.declaration(parser, word)
            elif word == "assign":
                parser.take()
                left = self.expression(parser)
                parser.take("=")
                right = self.expression(parser)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {parser.line()}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if source is not None:
                        self.loads[source].append(("assign", target))
            else:
                self.instance(parser, parser.name())
        if parser.peek() is not None:
            raise NetlistError(f"line {parser.line()}: more than one module")


def unit_of(instance):
    """Instance path of the module that holds a register, without generate scopes."""
    path = instance.split("$")[0].split(".")
    units = [part for part in path[:-1] if part.startswith("u_")]
    return ".".join(units) or "(top)"


def register_of(instance):
    path = instance.split("$")[0]
    path = re.sub(r"\[\d+\]$", "", path)
    return re.sub(r"\[\d+\]", "[*]", path)


def load_kind(netlist, net):
    kinds = set()
    if netlist.ports.get(net) == "output":
        kinds.add("port")
    for instance, pin in netlist.loads.get(net, []):
        if instance == "assign":
            kinds.add("port" if netlist.ports.get(pin) == "output" else "logic")
            continue
        master = netlist.cells[instance][0]
        if FLOP.match(master):
            kinds.add("flop")
        elif CLOCK_GATE.match(master):
            kinds.add("clock gate")
        elif not KIT_CELL.search(master):
            kinds.add("sram")
        else:
            kinds.add("logic")
    if not kinds:
        return "unloaded"
    return kinds.pop() if len(kinds) == 1 else "mixed"


def count(netlist):
    flops = [name for name, (master, _) in netlist.cells.items() if FLOP.match(master)]
    inverters = [name for name, (master, _) in netlist.cells.items() if INVERTER.match(master)]
    by_unit = defaultdict(Counter)
    by_register = Counter()
    for name in inverters:
        pins = netlist.cells[name][1]
        source = (pins.get("A") or [None])[0]
        output = (pins.get("Y") or [None])[0]
        driver = netlist.driver.get(source)
        if driver is None or not FLOP.match(netlist.cells[driver[0]][0]):
            continue
        by_unit[unit_of(driver[0])][load_kind(netlist, output)] += 1
        by_register[register_of(driver[0])] += 1
    return flops, inverters, by_unit, by_register


def report(path, netlist, flops, inverters, by_unit, by_register, top):
    total = Counter()
    for counts in by_unit.values():
        total.update(counts)
    behind = sum(total.values())
    lines = [
        f"netlist {path}",
        f"cells {len(netlist.cells)}, flops {len(flops)}, inverters {len(inverters)}, "
        f"inverters behind flops {behind}",
        "",
        "unit".ljust(36) + "".join(kind.rjust(11) for kind in KINDS) + "total".rjust(8),
    ]
    for unit in sorted(by_unit, key=lambda name: (-sum(by_unit[name].values()), name)):
        counts = by_unit[unit]
        lines.append(unit.ljust(36) + "".join(str(counts[kind]).rjust(11) for kind in KINDS)
                     + str(sum(counts.values())).rjust(8))
    lines.append("all".ljust(36) + "".join(str(total[kind]).rjust(11) for kind in KINDS) + str(behind).rjust(8))
    if top:
        lines += ["", "registers with the most inverters behind them"]
        lines += [f"{number:6d}  {name}" for name, number in by_register.most_common(top)]
    return "\n".join(lines) + "\n", behind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="report file, beside the printed copy")
    parser.add_argument("--registers", type=int, default=30, help="registers to list")
    parser.add_argument("--max", type=int, help="fail above this many inverters behind flops")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist.read_text())
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"FLOP INVERTERS FAIL: {args.netlist}: {error}")
        return 1
    flops, inverters, by_unit, by_register = count(netlist)
    if not flops:
        print(f"FLOP INVERTERS FAIL: {args.netlist} holds no flip-flops")
        return 1

    text, behind = report(args.netlist, netlist, flops, inverters, by_unit, by_register, args.registers)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    if args.max is not None and behind > args.max:
        print(f"FLOP INVERTERS FAIL: {behind} inverters behind flops, more than {args.max}")
        return 1
    print(f"FLOP INVERTERS PASS: {behind} inverters behind {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
