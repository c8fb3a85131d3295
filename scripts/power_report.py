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
RATE_TOLERANCE = 0.01
CORE = "clk"
CLOCKED = "registers, SRAMs and clock gates, by clock pin"
TREE = "clock tree, by clock port"
LOGIC = "logic, by the registers it feeds"
PORT_LOGIC = "logic to the ports, by the registers driving it"
DROP_ITEM = re.compile(r"^(?P<pct>\S+) % \(at most (?P<limit>\S+)\), (?P<mv>\S+) mV at (?P<where>\S+) \(\S+, \S+\)$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_VOLTS = re.compile(r'^set ::so::volts "(?P<volts>[^"]+)"$')
DROP_WATTS = re.compile(r"^set ::so::watts \[list (?P<pairs>.*)\]$")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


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


def read_periods(path, clocks):
    report = json.loads(path.read_text())
    periods = {}
    for clock in clocks:
        name = f"period_{clock}_ns"
        if name not in report.get("figures", {}):
            raise InputError(f"{path}: figure {name} is missing")
        periods[clock] = number(str(report["figures"][name]), f"{path}: {name}")
        if periods[clock] == 0:
            raise InputError(f"{path}: {name} is zero")
    return periods


def read_drop_check(path):
    """Sign-off's worst static drop of each supply net, as its ir check states it."""
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check or "ir_drop_pct" not in report.get("figures", {}):
        raise InputError(f"{path}: no ir check or ir_drop_pct")
    if check.get("status") != "pass":
        raise InputError(f"{path}: the ir check did not pass ({check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unreadable ir item {item.get('name')}: '{item.get('text')}'")
        where = f"{path}: {item['name']}"
        rails[item["name"][5:]] = {"pct": number(match["pct"], where), "limit": number(match["limit"], where),
                                   "mv": number(match["mv"], where), "where": match["where"]}
    if not rails:
        raise InputError(f"{path}: the ir check names no supply net")
    return rails, number(str(report["figures"]["ir_drop_pct"]), f"{path}: ir_drop_pct")


def read_rail(folder, net):
    """Supply voltage, power of each instance and the voltage at each instance's pin, of one net's drop run."""
    script = folder / f"{net}.tcl"
    table = folder / f"{net}.voltage.csv"
    for path in (script, table):
        if not path.is_file():
            raise InputError(f"{path}: missing")
    volts = watts = None
    with open(script) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if match := DROP_VOLTS.match(line):
                volts = number(match["volts"], f"{script}: supply")
            elif line.startswith("set ::so::watts "):
                match = DROP_WATTS.match(line)
                fields = QUOTED.findall(match["pairs"]) if match else []
                if not fields or len(fields) % 2 or QUOTED.sub("", match["pairs"]).strip():
                    raise InputError(f"{script}: unreadable instance power list")
                watts = {ESCAPE.sub(r"\1", name): number(value, f"{script}: {name}")
                         for name, value in zip(fields[0::2], fields[1::2])}
    if not volts or watts is None:
        raise InputError(f"{script}: no supply voltage or instance power")

    voltages = {}
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{table}: header {header} is not {VOLTAGE_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            where = f"{table}:{line_number}"
            if len(fields) != len(VOLTAGE_HEADER) or fields[1] != net:
                raise InputError(f"{where}: not a pin of {net} with {len(VOLTAGE_HEADER)} fields")
            name = ESCAPE.sub(r"\1", fields[0])
            if name in voltages:
                raise InputError(f"{where}: {name} is listed twice")
            voltages[name] = number(fields[5], where)
    if not voltages:
        raise InputError(f"{table}: no pins")
    return volts, watts, voltages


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


def clock_pin(master):
    return "clk" if MACRO.match(master) else "CLK"


def output_pins(design, instance):
    return [pin for pin in design.pins[instance] if pin.split("[")[0] in structure.OUTPUT_PINS]


def domains(design, clocks):
    """Clock whose frequency sets each cell's dynamic power, or None, and the reason."""
    domain, basis, clocked = {}, {}, {}
    for name, master in design.masters.items():
        if REGISTER.match(master) or MACRO.match(master) or structure.GATE.match(master):
            net = design.pins[name].get(clock_pin(master))
            source = design.source(net, True)[0] if net else None
            clocked[name] = source if source in clocks else None
            domain[name] = clocked[name]
            basis[name] = CLOCKED if clocked[name] else "unclocked cells"

    tree = defaultdict(set)
    for clock in clocks:
        for name in clock_network(design, [clock]):
            if name not in clocked:
                tree[name].add(clock)
    for name, sources in tree.items():
        domain[name] = min(sources) if len(sources) == 1 else None
        basis[name] = TREE if len(sources) == 1 else "clock tree of several clocks"

    # logic before the data pins of each clock's cells, and after their outputs
    stops = set(clocked) | set(tree)
    fed, driving = defaultdict(set), defaultdict(set)
    for clock in clocks:
        frontier = [name for name in clocked if clocked[name] == clock]
        seen = set()
        while frontier:
            following = []
            for name in frontier:
                for pin, net in design.pins[name].items():
                    if pin in output_pins(design, name) or pin == clock_pin(design.masters[name]) \
                            or net not in design.driver:
                        continue
                    driver = design.driver[net][0]
                    if driver not in stops and driver not in seen:
                        seen.add(driver)
                        fed[driver].add(clock)
                        following.append(driver)
            frontier = following

        frontier = [name for name in clocked if clocked[name] == clock]
        seen = set()
        while frontier:
            following = []
            for name in frontier:
                for pin in output_pins(design, name):
                    for load, _ in design.loads[design.pins[name][pin]]:
                        if load not in stops and load not in seen:
                            seen.add(load)
                            driving[load].add(clock)
                            following.append(load)
            frontier = following

    # logic between two clocks toggles at one and feeds the other, so it has no single clock
    for name, master in design.masters.items():
        if name in domain:
            continue
        if structure.PHYSICAL.match(master):
            domain[name], basis[name] = None, "physical cells"
        elif fed[name]:
            single = len(fed[name]) == 1 and driving[name] <= fed[name]
            domain[name] = min(fed[name]) if single else None
            basis[name] = LOGIC if single else "logic between clocks"
        elif driving[name]:
            single = len(driving[name]) == 1
            domain[name] = min(driving[name]) if single else None
            basis[name] = PORT_LOGIC if single else "logic between clocks"
        else:
            domain[name], basis[name] = None, "logic that reaches no register"
    return domain, basis


def check_domains(design, activity, domain, basis, rates):
    """Faults where the workload's clock pins disagree with the tracing, and logic that toggles faster than its
    clock's cycles, which is moved out of that clock."""
    faults = []
    checked = Counter()
    for name in sorted(domain):
        clock = domain[name]
        if clock is None:
            continue
        rate = rates[clock]
        if basis[name] in (CLOCKED, TREE):
            pin = clock_pin(design.masters[name]) if basis[name] == CLOCKED else output_pins(design, name)[0]
            if f"{name}.{pin}" not in activity:
                raise InputError(f"no activity for {name}.{pin}")
            density = activity[f"{name}.{pin}"][0]
            _, gated = design.source(design.pins[name][pin], True)
            checked["gated" if gated else "ungated"] += 1
            if density > rate * (1 + RATE_TOLERANCE) or not gated and abs(density - rate) > RATE_TOLERANCE * rate:
                faults.append(f"{name}.{pin} toggles at {density:.4g}/s, which does not fit {clock} "
                              f"({rate:.4g}/s{', gated' if gated else ''})")
        else:
            densities = [activity[f"{name}.{pin}"][0] for pin in output_pins(design, name)
                         if f"{name}.{pin}" in activity]
            if not densities:
                raise InputError(f"no activity for the outputs of {name}")
            # glitches are not counted, so logic changes at most once a cycle of its clock
            checked["logic"] += 1
            if max(densities) > rate / 2 * (1 + RATE_TOLERANCE):
                domain[name], basis[name] = None, "logic faster than its clock's cycles"
                checked["moved"] += 1
    return faults, checked


def chip_power(design, rows, added, activity, figures, periods, units, args):
    """Power of the layout at another clk period, from the power run's own instance rows."""
    rates = {clock: activity[clock][0] for clock in args.clocks}
    faults = []
    for clock in args.clocks:
        expected = 2e9 / periods[clock]
        if abs(rates[clock] - expected) > RATE_TOLERANCE * expected:
            faults.append(f"{clock} toggles at {rates[clock]:.4g}/s in the workload, "
                          f"not at the {expected:.4g}/s of its {periods[clock]:g} ns period")
    domain, basis = domains(design, args.clocks)
    found, checked = check_domains(design, activity, domain, basis, rates)
    faults += found

    scale = periods[CORE] / args.chip_period_ns
    parts = ["leakage"] + [f"{clock} dynamic" for clock in args.clocks] + ["SRAM fixed power", "unclassified dynamic"]
    split = dict.fromkeys(parts, 0.0)
    by_basis = defaultdict(lambda: [0, 0, 0.0])
    for name in design.masters:
        cell, internal, switching, leakage = rows[name]
        clock = domain[name]
        split["leakage"] += leakage
        split[f"{clock} dynamic" if clock else "unclassified dynamic"] += internal + switching
        if MACRO.match(cell):
            split["SRAM fixed power"] += added[cell]
            if clock != CORE:
                faults.append(f"{name} is clocked from {clock or 'no single clock'}, not from {CORE}, "
                              f"at which its fixed power is stated")
        group = by_basis[(basis[name], clock or "none")]
        group[0] += 1
        group[1] += 1 if internal + switching > 0 else 0
        group[2] += internal + switching
    total = sum(split.values())
    scaled = [f"{CORE} dynamic", "SRAM fixed power"]
    estimate = total - (1 - scale) * sum(split[part] for part in scaled)
    if abs(total * 1000 - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
        faults.append(f"the split adds up to {total * 1000:.3f} mW, not sign-off's {figures['power_mw']:.3f} mW")

    here, there = f"{1 / periods[CORE]:.4g} GHz", f"{1 / args.chip_period_ns:.4g} GHz"
    text = [f"power in the {there} chip: {estimate * 1000:.3f} mW, against {total * 1000:.3f} mW at {here} "
            f"(sign-off: {figures['power_mw']:.3f} mW)\n"]
    text.append(f"method: the bench runs the same vectors cycle by cycle at either period, so the internal and "
                f"switching power of every {CORE} cell and the SRAMs' fixed power, which the configuration states "
                f"at sign-off's {CORE}, scale with {CORE}'s frequency ({periods[CORE]:g} ns to "
                f"{args.chip_period_ns:g} ns, x{scale:.4f}), while leakage, the other clocks' cells and "
                f"unclassified cells are held\n")
    held = [part for part in parts if part not in scaled]
    text.append(table(f"Split at {here} and in the {there} chip", ["part", f"{here} mW", f"{there} mW"],
                      [[part, milliwatts(split[part]),
                        milliwatts(split[part] * (1 if part in held else scale))] for part in parts]
                      + [["total", milliwatts(total), milliwatts(estimate)]]))
    ordered = sorted(by_basis.items(), key=lambda item: (item[0][1] == "none", -item[1][2], item[0]))
    text.append(table(f"Dynamic power at {here} by clock", ["basis", "clock", "cells", "drawing", "mW"],
                      [[key, clock, count, drawing, milliwatts(power)]
                       for (key, clock), (count, drawing, power) in ordered]))
    others = defaultdict(lambda: [0, 0.0])
    for name, clock in domain.items():
        if clock not in (None, CORE):
            others[(clock, units[name])][0] += 1
            others[(clock, units[name])][1] += rows[name][1] + rows[name][2]
    text.append(table("Cells of the other clocks by unit", ["clock", "unit", "cells", "uW"],
                      [[clock, unit, count, f"{power * 1e6:.2f}"]
                       for (clock, unit), (count, power) in sorted(others.items())]))
    unclassified = sum(drawing for (_, clock), (_, drawing, _) in by_basis.items() if clock == "none")
    text.append(f"unclassified: {unclassified} cells with dynamic power, "
                f"{milliwatts(split['unclassified dynamic'])} mW, held at {there}\n")
    text.append(f"checked against the workload's activity: {checked['ungated']} ungated clock pins (at their "
                f"clock's rate), {checked['gated']} gated ones (at most that rate), {checked['logic']} logic cells "
                f"(at most one change a cycle of their clock, {checked['moved']} of them moved to unclassified)\n")
    return text, faults


def drop_check(folder, rows, added, figures, args):
    """Worst static drop of each net, checked against the drop runs' own power and pin voltages."""
    rails, worst = read_drop_check(folder / "report.json")
    faults = []
    text = []
    sources = {}
    for net in sorted(rails):
        rail = rails[net]
        volts, watts, voltages = read_rail(Path(args.ir_dir) if args.ir_dir else folder / "ir", net)

        # the drop must have been solved at this power, with the SRAMs' fixed power on top
        stray = sorted(set(watts) - set(rows))
        if stray:
            raise InputError(f"{net}: {len(stray)} instances of the drop run have no power row, such as {stray[0]}")
        differing = []
        for name, power in sorted(watts.items()):
            cell, internal, switching, leakage = rows[name]
            expected = internal + switching + leakage + (added.get(cell, 0.0) if MACRO.match(cell) else 0.0)
            if abs(power - expected) > 1e-9 + 1e-6 * expected:
                differing.append(f"{name} draws {power:.6g} W there and {expected:.6g} W in the power run")
        if differing:
            faults.append(f"{net}: {len(differing)} instances differ in the drop run, such as {differing[0]}")
        if abs(sum(watts.values()) * 1000 - figures["power_mw"]) > TOTAL_TOLERANCE * figures["power_mw"]:
            faults.append(f"{net}: the drop run draws {sum(watts.values()) * 1000:.3f} mW, "
                          f"not sign-off's {figures['power_mw']:.3f} mW")
        for name in watts:
            cell = rows[name][0]
            if MACRO.match(cell):
                sources[name] = (cell, watts[name], added.get(cell, 0.0))

        # the pins' voltages must give sign-off's own worst drop
        absent = sorted(name for name, power in watts.items() if power > 0 and name not in voltages)
        if absent:
            faults.append(f"{net}: {len(absent)} instances that draw power have no pin voltage, such as {absent[0]}")
        supply = volts if sum(voltages.values()) / len(voltages) > volts / 2 else 0.0
        drops = {name: abs(voltage - supply) for name, voltage in voltages.items()}
        deepest = max(drops.values())
        pct = 100 * deepest / volts
        if abs(pct - rail["pct"]) > 1e-4 * rail["pct"] + 100 * 2e-6 / volts:
            faults.append(f"{net}: the pins' worst drop is {pct:.5f}%, sign-off's {rail['pct']:.5f}%")
        if abs(drops.get(rail["where"], -1) - deepest) > 2e-6:
            faults.append(f"{net}: sign-off's worst pin {rail['where']} is not the table's worst")
        rail.update(volts=volts, pins=len(voltages))

    if not sources:
        raise InputError("no SRAM draws power in the drop run")
    if abs(max(rail["pct"] for rail in rails.values()) - worst) > 1e-4 * worst + 1e-5:
        faults.append(f"ir_drop_pct {worst:.5f} is not the worst net's drop")
    text.append(table("SRAM power in the drop runs", ["instance", "cell", "mW", "fixed mW"],
                      [[name, cell, milliwatts(power), milliwatts(fixed)]
                       for name, (cell, power, fixed) in sorted(sources.items())]))
    rows_out = []
    for net in sorted(rails):
        rail = rails[net]
        rows_out.append([net, f"{rail['pct']:.5f}", f"{rail['mv']:g}", rail["where"], rail["pins"],
                         f"{rail['limit']:g}"])
        if rail["pct"] > rail["limit"]:
            faults.append(f"{net}: the drop of {rail['pct']:.5f}% is over the {rail['limit']:g}% limit")
    text.append(table("Static drop per net", ["net", "%", "mV", "worst pin", "pins", "limit %"], rows_out))
    return text, faults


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
    # the clock network by kind of cell; switching power is that of the wires
    # and pins that the cells drive, the register clock pins among them, while
    # the registers' own clock pin power is in their internal power
    network = defaultdict(lambda: [0, 0.0, 0.0])
    for name in clock_cells:
        cell, internal, switching, _ = rows[name]
        kind = "clock gates" if structure.GATE.match(cell) else "buffers and inverters"
        network[kind][0] += 1
        network[kind][1] += internal
        network[kind][2] += switching
    text.append(table("Clock network by cell (dynamic)", ["cells", "count", "internal mW", "switching mW", "mW"],
                      [[kind, str(count), milliwatts(internal), milliwatts(switching),
                        milliwatts(internal + switching)] for kind, (count, internal, switching) in sorted(network.items())]))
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

    # the same layout in the slower chip, and the drop runs against this power
    periods = read_periods(folder / "report.json", args.clocks)
    for section in (chip_power(design, rows, added, activity, figures, periods, units, args),
                    drop_check(folder, rows, added, figures, args)):
        text += section[0]
        faults += section[1]

    output = "\n".join(text)
    if faults:
        output += "\n" + "\n".join(f"POWER REPORT FAIL: {fault}" for fault in faults) + "\n"
    else:
        output += f"\nPOWER REPORT PASS: {len(design.masters)} instances, classes within " \
                  f"{100 * CLASS_TOLERANCE:g}% of sign-off's groups, clocks and drops as sign-off's\n"
    return output, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="output folder of a sign-off run with the power check")
    parser.add_argument("--config", default="signoff/garwolin_bmt.toml", help="sign-off configuration of that run")
    parser.add_argument("--instances", help="instance power table in place of the run's own")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--split", nargs="*", default=["u_update"], help="units reported one level deeper")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--chip-period-ns", type=float, default=0.888888,
                        help="clk period of the slower chip")
    parser.add_argument("--ir-dir", help="static drop folder in place of the run's own")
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
