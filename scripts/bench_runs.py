#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL in the simulator at a given clk period."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = re.compile(r"^test (\S+): .*, clk ([0-9.]+) ns$")
CYCLES = re.compile(r"^FIGURE cycles (\d+)$")


def sources(design):
    if design.get("inc") or design["bench"].get("inc") or design.get("defines") or design["bench"].get("defines"):
        raise ValueError("design.json gives include folders or defines, which the file list cannot carry")
    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    files = [*models, *macros, *(str(ROOT / name) for name in design["files"] + design["bench"]["files"])]
    missing = [name for name in files if not Path(name).is_file()]
    if missing or not models or not macros:
        raise FileNotFoundError(f"missing sources: {', '.join(missing) or 'cell or SRAM models'}")
    return files


def judge(words, period_ns, lines, returncode):
    """The verdict of one finished run, and its cycle count where it printed one."""
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "smoke")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passes = [line for line in lines if line == "BENCH PASS"]
    headers = [match for match in map(HEADER.match, lines) if match]
    cycles = next((match.group(1) for match in map(CYCLES.match, lines) if match), None)
    if failures:
        return failures[0], cycles
    if returncode != 0:
        return f"the simulator returned {returncode}", cycles
    if not passes:
        return "no verdict", cycles
    if len(passes) > 1:
        return f"{len(passes)} lines of BENCH PASS", cycles
    if len(headers) != 1:
        return "no line naming the test and its clk period", cycles
    name, applied = headers[0].groups()
    if name != test or abs(float(applied) - period_ns) > 1e-6:
        return f"ran test {name} at {applied} ns, not {test} at {period_ns} ns", cycles
    return None, cycles


def run(command, words, period_ns, root, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=root, stdout=stream, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            return f"cannot start the simulator: {error}", None, 0.0
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout:g} s", None, time.monotonic() - start
    seconds = time.monotonic() - start
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    fault, cycles = judge(words, period_ns, lines, returncode)
    return fault, cycles, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in it")
    parser.add_argument("--period-ns", required=True, help="clk period given to every run")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
    parser.add_argument("--root", default=str(ROOT), help="folder the runs start in, which holds tests/cases")
    parser.add_argument("--out", default="build/bench_runs", help="working folder")
    arguments = parser.parse_args()

    if not all(field in arguments.simulator for field in ("{files}", "{top}", "{plusargs}")):
        print("BENCH RUNS FAIL: no simulator command with {files}, {top} and {plusargs} was given")
        return 1
    try:
        period_ns = float(arguments.period_ns)
    except ValueError:
        print(f"BENCH RUNS FAIL: the period {arguments.period_ns} is not a number")
        return 1
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = sources(design)
        top = design["bench"]["top"]
        entries = design["bench"]["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        print(f"BENCH RUNS FAIL: cannot read the bench from design.json: {error}")
        return 1
    if not entries:
        print("BENCH RUNS FAIL: design.json lists no bench runs")
        return 1
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    for log in out.glob("*.log"):
        log.unlink()

    # one run per plusargs entry, the period last
    runs = []
    for entry in entries:
        words = [*shlex.split(entry), f"+period_ns={arguments.period_ns}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(entry))
        plusargs = " ".join(shlex.quote(word) for word in words)
        command = shlex.split(arguments.simulator.format(files=file_list, top=top, plusargs=plusargs))
        runs.append((name, command, words))

    root = Path(arguments.root).resolve()
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = [pool.submit(run, command, words, period_ns, root, out / f"{name}.log", arguments.timeout)
                   for name, command, words in runs]
        failed = []
        for (name, _, _), result in zip(runs, results):
            fault, cycles, seconds = result.result()
            detail = fault or (f"{cycles} cycles" if cycles else "")
            print(f"{name:<24} {'FAIL' if fault else 'PASS'}  {seconds:6.1f} s  {detail}", flush=True)
            if fault:
                failed.append(name)
    elapsed = time.monotonic() - start

    setting = f"clk {arguments.period_ns} ns, {arguments.jobs} at a time in {elapsed:.1f} s, logs in {arguments.out}"
    if failed:
        print(f"BENCH RUNS FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)}), {setting}")
        return 1
    print(f"BENCH RUNS PASS: {len(runs)} of {len(runs)} runs passed, {setting}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
