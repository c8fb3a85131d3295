#!/usr/bin/env python3
"""Runs the four-state reset testbench on the RTL of garwolin_bmt or on one of its netlists."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import kit_models

ROOT = Path(__file__).resolve().parent.parent
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\w+", re.M)


def sources(arguments, out):
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    if arguments.netlist:
        cells = kit_models.write(out / "kit_cells.v", arguments.platform)
        return [str(cells), *macros, str(Path(arguments.netlist).resolve())]

    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if arguments.patch:
        copy = out / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        for path in rtl:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(Path(arguments.patch).resolve())],
                       check=True)
        rtl = [copy / path.relative_to(ROOT) for path in rtl]
    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))

    # kit cells that the RTL instantiates and tb/models does not model
    modelled = {Path(path).stem for path in models}
    used = set()
    for path in rtl:
        used.update(CELL.findall(Path(path).read_text()))
    wanted = {name for name, flavour in used if f"{name}_ASAP7_75t_{flavour}" not in modelled}
    if wanted:
        models.append(str(kit_models.write(out / "kit_cells.v", arguments.platform, names=wanted)))
    return [*models, *macros, *(str(path) for path in rtl)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("FOURSTATE_SIM"),
                        help="four-state simulator command with {files} and {top} in it (default: $FOURSTATE_SIM)")
    parser.add_argument("--netlist", help="netlist to run in place of the RTL, with the kit's cell models")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/fourstate", help="working folder")
    arguments = parser.parse_args()

    if not arguments.simulator or "{files}" not in arguments.simulator:
        print("FOURSTATE FAIL: no simulator command with {files} was given")
        return 1
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        files = sources(arguments, out)
    except (OSError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FOURSTATE FAIL: cannot collect the sources: {error}")
        return 1
    file_list = out / "files.f"
    file_list.write_text("\n".join([*files, str(ROOT / "tb" / "fourstate_tb.sv")]) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="fourstate_tb"))
    log = out / "fourstate.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"FOURSTATE FAIL: cannot start the simulator: {error}")
        return 1
    lines = log.read_text().splitlines()
    print("\n".join(line for line in lines if "warning" not in line))
    failed = any("FOURSTATE FAIL" in line for line in lines)
    if result.returncode != 0 or "FOURSTATE PASS" not in lines or failed:
        print(f"FOURSTATE FAIL: the simulator returned {result.returncode}, log in {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
