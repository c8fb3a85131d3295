#!/usr/bin/env python3
"""Power of garwolin_bmt at the workload by unit and by class, from the sign-off power run."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import netlist as structure

CLASSES = ["clock network", "registers", "combinational", "SRAM", "leakage"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>(?:[^()\\]|\\.)+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
ESCAPE = re.compile(r"\\(.)")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF)")
BIT = re.compile(r"(\[\d+\])+")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOTAL_TOLERANCE = 0.001
CLASS_TOLERANCE = 0.01


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: '{text}' is not a finite, non-negative number")
    return value


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, not {len(HEADER)}")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                raise InputError(f"{where}: the parts do not add up to the total")
            if fields[0] in rows:
                raise InputError(f"{where}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    activity = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{line_number}: unreadable activity line")
            where = f"{path}:{line_number}"
            name = ESCAPE.sub(r"\1", match["name"])
            activity[name] = (number(match["density"], where), number(match["duty"], where))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figures(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: no power check or figures ({error})") from None
    if check.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({check.get('status')})")
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "leakage_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path}: figures {', '.join(missing)} are missing")
    return {name: number(str(figures[name]), f"{path}: {name}") for name in names}


def read_macro_power(path):
    """Fixed power of each macro that the sign-off configuration adds to Liberty's, in W, through its includes."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    added = {}
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        added.update(read_macro_power(Path(name)))
    for cell, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        added[cell] = milliwatts / 1000.0
    return added


def unit_of(instance, split):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    depth = 2 if parts[0] in split and len(parts) > 2 else 1
    return ".".join(parts[:depth])


def clock_network(design, clocks):
    """Buffers, inverters and clock gates driven from the clock ports."""
    cells = set()
    frontier = [design.net(port) for port in clocks]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads[net]:
            master = design.masters[instance]
            through = structure.BUFFER.match(master) or (structure.GATE.match(master) and pin == "CLK")
            if through:
                cells.add(instance)
                output = design.output(instance)
                if output is not None:
                    frontier.append(output)
    return cells


def attribute(design, names, split, clock_cells):
    """Unit of every cell: its own name's prefix, else the unit of what it drives, else of what drives it."""
    unit = {name: unit_of(name, split) for name in names}
    pending = [name for name in names if unit[name] is None]
    for _ in range(64):
        changed = []
        for name in pending:
            output = design.output(name) if name in design.masters else None
            if output is None:
                continue
            votes = Counter(unit[load] for load, _ in design.loads[output] if unit.get(load))
            if not votes:
                continue
            if name in clock_cells and len(votes) > 1:
                changed.append((name, "clock tree"))
            else:
                changed.append((name, min(votes, key=lambda key: (-votes[key], key))))
        for name, value in changed:
            unit[name] = value
        pending = [name for name in pending if unit[name] is None]
        if not changed:
            break
    for name in pending:
        driven = [design.driver.get(net) for pin, net in design.pins.get(name, {}).items()
                  if pin not in structure.OUTPUT_PINS]
        votes = Counter(unit[driver[0]] for driver in driven if driver and unit.get(driver[0]))
        unit[name] = min(votes, key=lambda key: (-votes[key], key)) if votes else "top level"
    return unit


def register_group(name):
    return BIT.sub("", CELL_SUFFIX.sub("", name))


def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    lines = [title, ""]
    for row in [columns] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1000:.3f}"


def report(args):
    folder = Path(args.power_dir)
    rows = read_instances(Path(args.instances) if args.instances else folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    figures = read_figures(folder / "report.json")
    added = read_macro_power(Path(args.config))
    netlist_path = folder / "layout" / "final.v"
    if not netlist_path.is_file():
        raise InputError(f"{netlist_path}: missing")
    design = structure.read(netlist_path)

    # every cell that draws power must be in the netlist
    powered = {name for name, (_, internal, switching, leakage) in rows.items() if internal + switching + leakage > 0}
    unknown = sorted(powered - set(design.masters))
    if unknown:
        raise InputError(f"{len(unknown)} powered instances are not in {netlist_path}, such as {unknown[0]}")
    missing_rows = sorted(set(design.masters) - set(rows))
    if missing_rows:
        raise InputError(f"{len(missing_rows)} netlist instances have no power row, such as {missing_rows[0]}")

    for clock in args.clocks:
        if clock not in activity:
            raise InputError(f"no activity for the clock port {clock}")
    clock_cells = clock_network(design, args.clocks)
    units = attribute(design, sorted(design.masters), set(args.split), clock_cells)

    # classes, with leakage apart
    by_unit = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    with_leakage = Counter()
    for name in design.masters:
        cell, internal, switching, leakage = rows[name]
        dynamic = internal + switching
        if MACRO.match(cell):
            if cell not in added:
                raise InputError(f"{cell} has no fixed power in {args.config}")
            dynamic += added[cell]
            kind = "SRAM"
        elif name in clock_cells:
            kind = "clock network"
        elif REGISTER.match(cell):
            kind = "registers"
        else:
            kind = "combinational"
        by_unit[units[name]][kind] += dynamic
        by_unit[units[name]]["leakage"] += leakage
        with_leakage[kind] += dynamic + leakage
    totals = {kind: sum(unit[kind] for unit in by_unit.values()) for kind in CLASSES}
    total = sum(totals.values())

    # the sum and each class must agree with sign-off's own figures
    faults = []
    if abs(total * 1000 - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
        faults.append(f"total {total * 1000:.3f} mW differs from sign-off's {figures['power_mw']:.3f} mW")
    pairs = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("SRAM", "macro_power_mw")]
    for kind, figure in pairs:
        if abs(with_leakage[kind] * 1000 - figures[figure]) > CLASS_TOLERANCE * figures[figure]:
            faults.append(f"{kind} with its leakage is {with_leakage[kind] * 1000:.3f} mW, "
                          f"sign-off's {figure} is {figures[figure]:.3f}")

    text = [f"power at the workload: {total * 1000:.3f} mW (sign-off: {figures['power_mw']:.3f} mW)\n"]
    text.append(table("By class", ["class", "mW", "share"],
                      [[kind, milliwatts(totals[kind]), f"{100 * totals[kind] / total:.1f}%"] for kind in CLASSES]))
    text.append(table("Classes against sign-off's groups, leakage included", ["class", "this report", "sign-off"],
                      [[kind, milliwatts(with_leakage[kind]), f"{figures[figure]:.3f}"] for kind, figure in pairs]))
    ordered = sorted(by_unit, key=lambda key: -sum(by_unit[key].values()))
    text.append(table("By unit (mW)", ["unit"] + CLASSES + ["total"],
                      [[unit] + [milliwatts(by_unit[unit][kind]) for kind in CLASSES]
                       + [milliwatts(sum(by_unit[unit].values()))] for unit in ordered]))

    # registers behind a clock gate, and the share of cycles that each gate is open
    clock_rate = {clock: activity[clock][0] for clock in args.clocks}
    # spare cells are tied off and unclocked, so they have leakage alone
    spares = [name for name in design.masters if name.startswith("spare_")]
    spare_leakage = sum(rows[name][3] for name in spares if name in rows)
    text.append(f"spare cells: {len(spares)}, leakage {1e6 * spare_leakage:.3f} uW\n")
    registers = [name for name in design.masters
                 if REGISTER.match(design.masters[name]) and not name.startswith("spare_")]
    gate_of = {}
    gated_power = 0.0
    register_power = 0.0
    for name in registers:
        net = design.pins[name].get("CLK")
        gate = None
        for _ in range(256):
            if net is None or net not in design.driver:
                break
            driver = design.driver[net][0]
            if structure.GATE.match(design.masters[driver]):
                gate = driver
                break
            if not structure.BUFFER.match(design.masters[driver]):
                break
            net = design.pins[driver].get("A")
        gate_of[name] = gate
        _, internal, switching, _ = rows[name]
        register_power += internal + switching
        if gate:
            gated_power += internal + switching
    gated = [name for name in registers if gate_of[name]]
    text.append(f"registers behind a clock gate: {len(gated)} of {len(registers)} "
                f"({100 * len(gated) / len(registers):.1f}%), drawing {milliwatts(gated_power)} of "
                f"{milliwatts(register_power)} mW of register power\n")

    gates = sorted(name for name in design.masters
                   if structure.GATE.match(design.masters[name]) and not name.startswith("spare_"))
    fanout = Counter(gate_of[name] for name in gated)
    gate_rows = []
    open_share = {}
    for gate in gates:
        source, _ = design.source(design.pins[gate].get("CLK"), True)
        pins = [f"{gate}.{pin}" for pin in ("CLK", "ENA", "GCLK")]
        absent = [pin for pin in pins if pin not in activity]
        if source not in clock_rate or absent:
            raise InputError(f"clock gate {gate}: no activity for {', '.join(absent) or 'its clock ' + str(source)}")
        share = activity[pins[2]][0] / clock_rate[source]
        open_share[gate] = share
        gate_rows.append([gate, source, fanout[gate], f"{100 * share:.1f}%", f"{100 * activity[pins[1]][1]:.1f}%"])
    gate_rows.sort(key=lambda row: (-float(row[3][:-1]) * row[2], row[0]))
    text.append(table("Clock gates, by registers times open share",
                      ["gate", "clock", "registers", "open cycles", "enable high"], gate_rows))

    # register groups by power, with the share of cycles they are clocked and their data changes
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, None])
    for name in registers:
        group = groups[register_group(name)]
        source, _ = design.source(design.pins[name].get("CLK"), True)
        if source not in clock_rate:
            raise InputError(f"register {name} is clocked from {source}, which has no activity")
        output = f"{name}.QN" if f"{name}.QN" in activity else f"{name}.Q"
        if output not in activity:
            raise InputError(f"register {name}: no output activity")
        cycles = clock_rate[source] / 2
        _, internal, switching, _ = rows[name]
        group[0] += 1
        group[1] += internal + switching
        group[2] += open_share[gate_of[name]] if gate_of[name] else 1.0
        group[3] += activity[output][0] / cycles
        group[4] = gate_of[name] or "none"
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]
    text.append(table(f"The {len(ranked)} register groups that draw most",
                      ["group", "bits", "mW", "clocked", "data changes", "gate"],
                      [[name, count, milliwatts(power), f"{100 * clocked / count:.1f}%",
                        f"{100 * changes / count:.1f}%", gate] for name, (count, power, clocked, changes, gate) in ranked]))

    output = "\n".join(text)
    if faults:
        output += "\n" + "\n".join(f"POWER REPORT FAIL: {fault}" for fault in faults) + "\n"
    else:
        output += f"\nPOWER REPORT PASS: {len(design.masters)} instances, classes within " \
                  f"{100 * CLASS_TOLERANCE:g}% of sign-off's groups\n"
    return output, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="output folder of a sign-off run with the power check")
    parser.add_argument("--config", default="signoff/garwolin_bmt.toml", help="sign-off configuration of that run")
    parser.add_argument("--instances", help="instance power table in place of the run's own")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--split", nargs="*", default=["u_update"], help="units reported one level deeper")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    if args.out:
        Path(args.out).unlink(missing_ok=True)
    try:
        output, passed = report(args)
    except (InputError, ValueError, KeyError, OSError) as error:
        print(f"POWER REPORT FAIL: {error}")
        return 1
    print(output, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(output)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
