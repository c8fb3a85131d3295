#!/usr/bin/env python3
"""Find the nets of a synthesized netlist that carry given register functions.

Every flip-flop and macro output of the netlist is a free input, set by
random patterns that favour the addresses of the register map, and the
combinational cells are evaluated from their Liberty functions. A net whose
value equals a target, or its complement, in every pattern is a candidate,
and the equivalence check of the patched netlist is the proof.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    """Cell name to ({output: function}, inputs, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", body))
            outputs, inputs = {}, []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = (outputs, inputs, sequential)
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over the pin dictionary p."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
    return compile(text.strip(), function, "eval")


def read_netlist(path):
    """Instances as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def register_name(instance):
    """u_regs.state[0]$_SDFF_PP0_ -> u_regs.state[0]"""
    return instance.split("$")[0]


class Simulation:
    def __init__(self, instances, cells, seed):
        self.rng = random.Random(seed)
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.state_of = {}
        self.instances = instances
        gates = []
        for cell, name, pins in instances:
            outputs, inputs, sequential = cells.get(cell, ({}, [], True))
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = f"{name}/{pin}"
                else:
                    self.loads[net].append(f"{name}/{pin}")
            if sequential or cell.startswith("fakeram"):
                self.registers[register_name(name)] = (name, pins, outputs)
            elif outputs:
                gates.append((name, pins, outputs, inputs))
        self.gates = gates

    def set_registers(self, chosen):
        """Random state, with the chosen registers' values given by chosen(name)."""
        for reg, (name, pins, outputs) in self.registers.items():
            state = chosen(reg)
            if state is None:
                state = self.rng.getrandbits(PATTERNS)
            self.state_of[reg] = state
            for pin, net in pins.items():
                if pin in outputs:
                    self.value[net] = (~state & MASK) if pin == "QN" else (
                        state if pin == "Q" else self.rng.getrandbits(PATTERNS))

    def evaluate(self, ports):
        for net in ports:
            self.value[net] = self.rng.getrandbits(PATTERNS)
        pending = list(self.gates)
        compiled = {}
        while pending:
            waiting = []
            for gate in pending:
                name, pins, outputs, inputs = gate
                p = {}
                ready = True
                for pin in inputs:
                    net = pins.get(pin)
                    if net is None:
                        p[pin] = 0
                    elif net in self.value:
                        p[pin] = self.value[net]
                    elif net in self.driver:
                        ready = False
                        break
                    else:
                        p[pin] = 0
                if not ready:
                    waiting.append(gate)
                    continue
                for pin, function in outputs.items():
                    if pin not in pins:
                        continue
                    if function is None:
                        self.value[pins[pin]] = self.rng.getrandbits(PATTERNS)
                        continue
                    code = compiled.setdefault(function, compile_function(function))
                    if function.strip() in ("1", "(1)"):
                        self.value[pins[pin]] = MASK
                    elif function.strip() in ("0", "(0)"):
                        self.value[pins[pin]] = 0
                    else:
                        self.value[pins[pin]] = eval(code, {}, {"p": p}) & MASK
            if len(waiting) == len(pending):
                sys.exit(f"combinational loop through {len(waiting)} gates, such as {waiting[0][0]}")
            pending = waiting


    def reached_registers(self, net):
        """Registers and macros in the combinational fan-out of net."""
        gate_of = {name: (pins, outputs) for name, pins, outputs, _ in self.gates}
        reached, seen, stack = set(), {net}, [net]
        while stack:
            for load in self.loads.get(stack.pop(), []):
                instance = load.rsplit("/", 1)[0]
                if instance in gate_of:
                    pins, outputs = gate_of[instance]
                    for pin in outputs:
                        if pins.get(pin) and pins[pin] not in seen:
                            seen.add(pins[pin])
                            stack.append(pins[pin])
                else:
                    reached.add(register_name(instance))
        return reached

    def sources_avoiding(self, prefix, cut):
        """Registers in the combinational fan-in of the registers named prefix*,
        on paths that pass none of the nets in cut."""
        gate_inputs = {name: [pins[pin] for pin in inputs if pin in pins]
                       for name, pins, _, inputs in self.gates}
        register_of = {}
        for reg, (name, pins, outputs) in self.registers.items():
            for pin in outputs:
                if pin in pins:
                    register_of[pins[pin]] = reg
        stack = [net for reg, (name, pins, outputs) in self.registers.items() if reg.startswith(prefix)
                 for pin, net in pins.items() if pin not in outputs and net not in cut]
        seen, found = set(stack), set()
        while stack:
            net = stack.pop()
            if net in register_of:
                found.add(register_of[net])
                continue
            driver = self.driver.get(net)
            if driver is None:
                continue
            for source in gate_inputs.get(driver.rsplit("/", 1)[0], []):
                if source not in cut and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found


def bits(rng, values, width, share):
    """A bus whose patterns take one of values with probability share."""
    result = [0] * width
    for pattern in range(PATTERNS):
        word = rng.choice(values) if rng.random() < share else rng.getrandbits(width)
        for bit in range(width):
            if word >> bit & 1:
                result[bit] |= 1 << pattern
    return result


def biased(rng, share):
    word = 0
    for pattern in range(PATTERNS):
        if rng.random() < share:
            word |= 1 << pattern
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    missing = sorted({cell for cell, _, _ in instances if cell not in cells and not cell.startswith("fakeram")})
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing)}")
    simulation = Simulation(instances, cells, args.seed)
    rng = simulation.rng

    # register map decode, in terms of the registers behind the ring node
    addr = bits(rng, list(range(16)), 16, 0.9)
    wdata = bits(rng, [0x8000, 0x800F, 0x000F, 0x7FFF], 16, 0.5)
    given = {f"u_ring_node.addr[{bit}]": addr[bit] for bit in range(16)}
    given.update({f"u_ring_node.wdata[{bit}]": wdata[bit] for bit in range(16)})
    state = bits(rng, [1], 3, 0.75)
    given.update({f"u_regs.state[{bit}]": state[bit] for bit in range(3)})
    given["u_ring_node.write"] = biased(rng, 0.75)
    given["u_ring_cdc.u_req_sync.q"] = biased(rng, 0.75)
    given["u_ring_cdc.u_ring_reset_sync.q"] = biased(rng, 0.25)
    for name in given:
        if name not in simulation.registers:
            sys.exit(f"register {name} is not in the netlist")

    ports = [net for cell, name, pins in instances for net in pins.values()
             if net not in simulation.driver]
    simulation.set_registers(given.get)
    simulation.evaluate(set(ports))

    def equal(bus, value):
        result = MASK
        for bit, word in enumerate(bus):
            result &= word if value >> bit & 1 else ~word & MASK
        return result

    take_write = equal(state, 1) & given["u_ring_cdc.u_req_sync.q"] \
        & ~given["u_ring_cdc.u_ring_reset_sync.q"] & given["u_ring_node.write"] & MASK
    targets = {
        "take_write": take_write,
        "status_write": take_write & equal(addr, 0x0004),
        "wdata_15": wdata[15],
    }
    reset = simulation.state_of["u_core_reset.rst"]
    for index, name in enumerate(["drop", "short", "framing", "job"]):
        clear = take_write & equal(addr, 0x0005 + index)
        targets[f"{name}_clear"] = clear
        targets[f"{name}_clear_or_reset"] = clear | reset

    # registers that each counter's clear must reach, and the decode's sources
    counters = {f"u_regs.g_counter[{index}].": [f"{name}_clear", f"{name}_clear_or_reset"]
                for index, name in enumerate(["drop", "short", "framing", "job"])}
    sources = {f"u_ring_node.addr[{bit}]" for bit in range(16)}

    lines = [f"generated by eco/find_nets.py from {args.netlist}, seed {args.seed}"]
    candidates = defaultdict(list)
    for target, word in targets.items():
        ones = bin(word).count("1")
        lines.append(f"{target}: true in {ones} of {PATTERNS} patterns")
        if ones == 0 or ones == PATTERNS:
            sys.exit(f"target {target} is constant in the patterns")
        found = 0
        for net, value in sorted(simulation.value.items()):
            if value == word or value == ~word & MASK:
                polarity = "+" if value == word else "-"
                driver = simulation.driver.get(net, "port")
                loads = simulation.loads.get(net, [])
                reached = simulation.reached_registers(net)
                lines.append(f"  {polarity} {net}  driver {driver}  loads {len(loads)}: "
                             + " ".join(sorted(loads)[:6]) + (" ..." if len(loads) > 6 else ""))
                groups = sorted({re.sub(r"\[\d+\]$", "", reg) for reg in reached})
                lines.append(f"    reaches {len(reached)} registers and gates of " + " ".join(groups[:8])
                             + (f" and {len(groups) - 8} more" if len(groups) > 8 else ""))
                candidates[target].append((net, reached))
                found += 1
        if not found:
            lines.append("  no net")

    # A counter's candidates that reach nothing else are cut together. Every
    # path from the address to the counter must cross one of them, and those
    # of the clear alone may not be enough.
    for prefix, names in counters.items():
        inside = {name: {net for net, reached in candidates[name] if all(reg.startswith(prefix) for reg in reached)}
                  for name in names}
        clear = inside[names[0]]
        both = clear | inside[names[1]]
        alone = simulation.sources_avoiding(prefix, clear) & sources
        together = simulation.sources_avoiding(prefix, both) & sources
        lines.append(f"{prefix}*: {len(alone)} address bits reach it past {' '.join(sorted(clear))}, "
                     f"{len(together)} past {' '.join(sorted(both))}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
