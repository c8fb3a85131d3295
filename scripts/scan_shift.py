#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched garwolin_bmt netlist in the four-state simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import kit_models

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
LONGEST = 800


def read_chains(path):
    """Chain lengths and clocks from the stitching report: chain, clock, flops, then the last flop."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
            chains[int(words[0])] = (int(words[2]), words[1])
    return chains


def fault_in(chains):
    if sorted(chains) != list(range(CHAINS)):
        return f"the description has chains {sorted(chains)}, not 0 to {CHAINS - 1}"
    for chain, (length, clock) in sorted(chains.items()):
        if not 0 < length <= LONGEST:
            return f"chain {chain} has {length} flops"
        if clock != ("ring_clk" if chain == CHAINS - 1 else "clk"):
            return f"chain {chain} is on {clock}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with stitched scan chains")
    parser.add_argument("--chains", required=True, help="chain report that the stitching step writes")
    parser.add_argument("--simulator", default=os.environ.get("FOURSTATE_SIM"),
                        help="four-state simulator command with {files} and {top} in it (default: $FOURSTATE_SIM)")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/scan_shift", help="working folder")
    arguments = parser.parse_args()

    if not arguments.simulator or "{files}" not in arguments.simulator:
        print("SCAN SHIFT FAIL: no simulator command with {files} was given")
        return 1
    try:
        chains = read_chains(arguments.chains)
        netlist = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    # before any simulation, a netlist without stitching is refused by name
    if not re.search(r"\.SI\s*\(\s*[^)\s]", netlist):
        print(f"SCAN SHIFT FAIL: {arguments.netlist} has no scan chains, since no scan input of a flop is connected")
        return 1
    fault = fault_in(chains)
    if fault:
        print(f"SCAN SHIFT FAIL: {arguments.chains}: {fault}")
        return 1

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
    clocks = ", ".join("1" if chains[chain][1] == "ring_clk" else "0" for chain in range(CHAINS))
    package = out / "scan_chains_pkg.sv"
    package.write_text("package scan_chains_pkg;\n"
                       f"  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};\n"
                       f"  localparam bit ON_RING_CLK [{CHAINS}] = '{{{clocks}}};\n"
                       "endpackage\n")
    try:
        cells = kit_models.write(out / "kit_cells.v", arguments.platform)
    except (OSError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: no kit cell models: {error}")
        return 1
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    file_list = out / "files.f"
    file_list.write_text("\n".join([str(cells), *macros, str(Path(arguments.netlist).resolve()), str(package),
                                    str(ROOT / "tb" / "scan_shift_tb.sv")]) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_tb"))
    log = out / "scan_shift.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"SCAN SHIFT FAIL: cannot start the simulator: {error}")
        return 1
    lines = log.read_text().splitlines()
    print("\n".join(line for line in lines if "warning" not in line))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in lines or any("SCAN SHIFT FAIL" in line for line in lines):
        print(f"SCAN SHIFT FAIL: the simulator returned {result.returncode}, log in {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
