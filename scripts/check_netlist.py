#!/usr/bin/env python3
"""Holds a netlist of garwolin_bmt to the Vt, pass-through and scan chain targets of the specification."""

import argparse
import re
import sys
from collections import Counter

import netlist as structure

SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SPARE = "spare_"


def check_vt(masters, limit):
    kit = [name for name in masters if KIT_CELL.search(masters[name]) and not structure.PHYSICAL.match(masters[name])]
    if not kit:
        return ["no kit cells in the netlist"]
    slvt = sum(1 for name in kit if SLVT.search(masters[name]))
    share = 100.0 * slvt / len(kit)
    print(f"vt: {slvt} SLVT of {len(kit)} cells, {share:.1f}% (at most {limit:g}%)")
    return [] if share <= limit else [f"SLVT share {share:.1f}% is over {limit:g}%"]


def unit_of(register):
    """The unit that a register belongs to by its name, with u_update split into its parts."""
    parts = [re.sub(r"\[\d+\]$", "", part) for part in register.split(".")]
    if parts[0] == "u_update" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def vt_by_unit(design):
    """SLVT share of each unit. A register or SRAM belongs to its unit by name, and every other cell to the unit of
    the nearest register or SRAM whose data it feeds, counted in cells. Cells that feed no register's data (clock
    buffers, clock gates and their enables) form the clock tree, those that reach only output ports the ports, those
    that reach nothing (tie cells) a group of their own, and so do the spares."""
    unit = {}
    frontier = []
    for instance, master in design.masters.items():
        if (structure.FLOP.match(master) or master.startswith("fakeram")) and not instance.startswith(SPARE):
            unit[instance] = unit_of(instance)
            frontier.append(instance)
    while frontier:
        following = []
        for instance in frontier:
            for pin, net in design.pins[instance].items():
                if pin.split("[")[0] in structure.OUTPUT_PINS or pin == "CLK" or net not in design.driver:
                    continue
                driver = design.driver[net][0]
                if driver not in unit:
                    unit[driver] = unit[instance]
                    following.append(driver)
        frontier = following
    counts = {}
    for instance, master in design.masters.items():
        if not KIT_CELL.search(master) or structure.PHYSICAL.match(master):
            continue
        if instance.startswith(SPARE):
            name = "spares"
        elif instance in unit:
            name = unit[instance]
        else:
            loads, ports = design.reach(design.output(instance)) if design.output(instance) else ([], [])
            name = "ports" if ports and not loads else "clock tree" if loads else "no register load"
        total, slvt = counts.get(name, (0, 0))
        counts[name] = (total + 1, slvt + (1 if SLVT.search(master) else 0))
    for name, (total, slvt) in sorted(counts.items(), key=lambda item: -item[1][0]):
        print(f"vt unit {name:24} {slvt:6} SLVT of {total:6} cells, {100.0 * slvt / total:5.1f}%")


def trace_bit(design, bit, width_in, width_out, stages):
    """Flops in series from bus input bit to bus output bit, or the reason the path is not a plain pipeline."""
    net = design.net(f"{width_in}[{bit}]")
    target = f"{width_out}[{bit}]"
    flops = []
    while True:
        loads, ports = design.reach(net)
        ports = [port for port in ports if not port.startswith("scan_out")]
        data = [(instance, pin) for instance, pin in loads
                if not (structure.FLOP.match(design.masters[instance]) and pin in ("SI", "SE"))]
        if ports or not data:
            break
        if len(data) != 1 or data[0][1] != "D" or not structure.FLOP.match(design.masters[data[0][0]]):
            names = ", ".join(f"{instance}/{pin} ({design.masters[instance]})" for instance, pin in data[:3])
            return flops, f"{f'stage {len(flops)}' if flops else 'the input'} drives {names}"
        flop = data[0][0]
        if flop in flops or len(flops) > stages:
            return flops, "the path does not end at the output"
        clock, gated = design.source(design.pins[flop].get("CLK"), True)
        if clock != "clk" or gated:
            return flops, f"{flop} is clocked from {clock or 'logic'}{' through a clock gate' if gated else ''}"
        flops.append(flop)
        net = design.output(flop)
    if ports != [target] or data:
        return flops, f"stage {len(flops)} reaches {', '.join(ports) or 'nothing'} and {len(data)} other loads"
    return flops, None


def check_pass_through(design, width, stages):
    faults = []
    for bit in range(width):
        flops, fault = trace_bit(design, bit, "dlbus_in", "dlbus_out", stages)
        if fault is None and len(flops) != stages:
            fault = f"{len(flops)} stages"
        if fault:
            faults.append(f"dlbus bit {bit}: {fault}")
    print(f"pass-through: {width - len(faults)} of {width} bits with exactly {stages} flops and only buffers between")
    return faults


def check_chains(design, chains, longest, ring_chain):
    flops = {name for name, master in design.masters.items() if structure.FLOP.match(master)}
    # a spare that an ECO took has its data input off the spare ties and must be chained
    spares = {name for name in flops
              if name.startswith(SPARE) and str(design.pins[name].get("D", SPARE)).startswith(SPARE)}
    flops -= spares
    chained = {}
    faults = []
    lengths = []
    for chain in range(chains):
        net = design.net(f"scan_in[{chain}]")
        order = []
        clocks = Counter()
        while True:
            loads, ports = design.reach(net)
            scan = [instance for instance, pin in loads if pin == "SI"]
            ports = [port for port in ports if port.startswith("scan_out")]
            if ports or len(scan) != 1:
                break
            flop = scan[0]
            if flop in spares:
                faults.append(f"chain {chain} runs into the spare flop {flop}")
                break
            if flop in chained:
                faults.append(f"chain {chain} runs into {flop} of chain {chained[flop]}")
                break
            chained[flop] = chain
            order.append(flop)
            clocks[design.source(design.pins[flop].get("CLK"), True)[0]] += 1
            net = design.output(flop)
        lengths.append(len(order))

        wanted = "ring_clk" if chain == ring_chain else "clk"
        if ports != [f"scan_out[{chain}]"] or scan:
            ending = ", ".join(ports) or "no port"
            faults.append(f"chain {chain} ends after {len(order)} flops at {ending} with {len(scan)} scan loads")
        if len(order) > longest:
            faults.append(f"chain {chain} holds {len(order)} flops, over {longest}")
        foreign = sum(count for clock, count in clocks.items() if clock != wanted)
        if foreign:
            faults.append(f"chain {chain}: {foreign} of its flops are not clocked from {wanted}")

    loose = sorted(flops - set(chained))
    if loose:
        faults.append(f"{len(loose)} flops are in no chain, such as {loose[0]}")
    print(f"chains: {len(flops)} flops and {len(spares)} spares outside them, lengths {' '.join(str(length) for length in lengths)} (at most {longest} each)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--width", type=int, default=272, help="bits of dlbus_in and dlbus_out")
    parser.add_argument("--stages", type=int, default=3, help="flops between dlbus_in and dlbus_out")
    parser.add_argument("--chains", type=int, default=16, help="scan chains, the last one on ring_clk")
    parser.add_argument("--longest", type=int, default=800, help="most flops in one chain")
    arguments = parser.parse_args()

    try:
        design = structure.read(arguments.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"NETLIST CHECK FAIL: cannot read {arguments.netlist}: {error}")
        return 1

    faults = check_vt(design.masters, arguments.slvt_limit)
    vt_by_unit(design)
    faults += check_pass_through(design, arguments.width, arguments.stages)
    faults += check_chains(design, arguments.chains, arguments.longest, arguments.chains - 1)
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print(f"NETLIST CHECK {'FAIL' if faults else 'PASS'}: {arguments.netlist}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
