#!/usr/bin/env python3
"""Hold cells of a layout netlist counted by the cause of the paths that they serve."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist as structure

CLASSES = ["bus stages", "scan", "port registers", "gated-tree skew", "other"]
HEADER = ["cell", "endpoint", "kind", "reach", "slack_ps", "start", "start_kind", "launch_ps", "capture_ps",
          "crpr_ps", "launch_gates", "capture_gates"]
KINDS = re.compile(r"^(D|SI|port|gate|sram|other:\S+|-)$")
REACHES = {"buffers", "logic", "-"}
START_KINDS = {"register", "port", "none"}
HOLD_CELL = re.compile(r"^hold")
STAGE_START = re.compile(r"^u_dlbus[./]|^u_capture[./]in_")
STAGE_END = re.compile(r"^u_dlbus[./]|^u_capture[./]cap_")


class InputError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_paths(path, mode):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for line_number, line in enumerate(stream, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{where}: {len(fields)} fields, not {len(HEADER)}")
            row = dict(zip(HEADER, fields))
            if not HOLD_CELL.match(row["cell"]):
                raise InputError(f"{where}: {row['cell']} is not a hold cell")
            if not KINDS.match(row["kind"]) or row["reach"] not in REACHES or row["start_kind"] not in START_KINDS:
                raise InputError(f"{where}: kind, reach or start kind not understood")
            if (row["endpoint"] == "-") != (row["kind"] == "-"):
                raise InputError(f"{where}: an endpoint without a kind, or a kind without an endpoint")
            if mode == "shift" and row["kind"] != "SI":
                raise InputError(f"{where}: the shift table holds a {row['kind']} endpoint")
            for field in ("slack_ps", "launch_ps", "capture_ps", "crpr_ps"):
                row[field] = number(row[field], where)
            if (row["slack_ps"] is None) != (row["start_kind"] == "none"):
                raise InputError(f"{where}: a slack without a startpoint, or a startpoint without a slack")
            row["mode"] = mode
            rows.append(row)
    return rows


def instance_of(endpoint):
    return endpoint.rsplit("/", 1)[0]


def skew(row):
    if row["launch_ps"] is None or row["capture_ps"] is None:
        return None
    return row["capture_ps"] - row["launch_ps"] - (row["crpr_ps"] or 0.0)


def classify(row, least_skew):
    """Class of one endpoint's worst path, and for the last class the reason."""
    if row["kind"] == "SI":
        return "scan", ""
    if row["endpoint"] == "-":
        return "other", "no endpoint"
    if row["start_kind"] == "none":
        return "other", "no timed hold path"
    if (row["start_kind"] == "register" and row["kind"] != "port" and STAGE_START.match(row["start"])
            and STAGE_END.match(instance_of(row["endpoint"]))):
        return "bus stages", ""
    if row["start_kind"] == "port" or row["kind"] == "port":
        return "port registers", ""
    late = skew(row)
    if late is not None and late > least_skew:
        if row["launch_gates"] != row["capture_gates"]:
            return "gated-tree skew", ""
        return "other", f"capture later by more than {least_skew:g} ps under the same gates"
    if row["kind"] == "sram":
        return "other", f"SRAM input, capture at most {least_skew:g} ps later"
    if row["kind"] == "gate":
        return "other", f"clock gate enable, capture at most {least_skew:g} ps later"
    return "other", f"register input, capture at most {least_skew:g} ps later"


def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    lines = []
    for row in [columns] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"


def report(args):
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        raise InputError(f"{netlist_path}: missing")
    design = structure.read(netlist_path)
    instances = sorted(name for name in design.masters if HOLD_CELL.match(name))
    masters = Counter(design.masters[name] for name in instances)

    func = read_paths(Path(args.func), "func")
    shift = read_paths(Path(args.shift), "shift")
    faults = []

    # every SI endpoint of the functional table has its shift path
    shift_rows = {(row["cell"], row["endpoint"]): row for row in shift}
    func_keys = {(row["cell"], row["endpoint"]) for row in func}
    for key in shift_rows:
        if key not in func_keys:
            faults.append(f"{key[0]} serves {key[1]} in shift, not in func")
    rows = []
    for row in func:
        if row["kind"] == "SI":
            key = (row["cell"], row["endpoint"])
            if key not in shift_rows:
                faults.append(f"{key[0]} serves {key[1]}, which has no shift path")
                continue
            rows.append(shift_rows[key])
        else:
            rows.append(row)

    by_cell = defaultdict(list)
    for row in rows:
        by_cell[row["cell"]].append((row, *classify(row, args.skew)))
    for row in func:
        by_cell.setdefault(row["cell"], [])

    counts = Counter()
    reasons = Counter()
    endpoints = Counter()
    slacks = defaultdict(list)
    shared = Counter()
    through_logic = 0
    for cell, served in by_cell.items():
        classes = {name for _, name, _ in served}
        if len(classes) > 1:
            shared[" and ".join(name for name in CLASSES if name in classes)] += 1
        if any(row["reach"] == "logic" for row, _, _ in served):
            through_logic += 1
        chosen = next((name for name in CLASSES if name in classes), "other")
        counts[chosen] += 1
        if chosen == "other":
            found = sorted({reason for _, name, reason in served if name == "other"})
            reasons[found[0] if found else "no endpoint"] += 1
        for row, name, _ in served:
            if name == chosen:
                endpoints[chosen] += 1
                slacks[chosen].append(row["slack_ps"])

    listed = set(by_cell)
    missing = sorted(set(instances) - listed)
    unknown = sorted(listed - set(instances))
    if missing:
        faults.append(f"{len(missing)} hold cells of the netlist are not in the path table, first {missing[0]}")
    if unknown:
        faults.append(f"{len(unknown)} cells of the path table are not hold cells of the netlist, first {unknown[0]}")
    total = sum(counts.values())
    if total != len(instances):
        faults.append(f"{total} hold cells classified against {len(instances)} in the netlist")

    text = [f"Hold cells of {netlist_path} at {args.corner}", ""]
    text.append(table(["cell", "count"], [[master, count] for master, count in sorted(masters.items())]))
    text.append(f"{len(func)} functional and {len(shift)} shift paths, {through_logic} cells ahead of logic other "
                f"than buffers, skew bound {args.skew:g} ps")
    text.append(f"{sum(shared.values())} cells serve endpoints of more than one class and count under the first")
    if shared:
        text.append(table(["classes", "cells"], sorted(shared.items(), key=lambda item: -item[1])))
    if reasons:
        text.append("Other causes\n")
        text.append(table(["cause", "cells"], sorted(reasons.items(), key=lambda item: -item[1])))
    text.append(table(["class", "cells", "endpoints", "worst slack ps"],
                      [[name, counts[name], endpoints[name], worst(slacks[name])] for name in CLASSES]
                      + [["total", total, sum(endpoints.values()), worst(sum(slacks.values(), []))]]))

    output = "\n".join(text)
    if faults:
        output += "\n" + "\n".join(f"HOLD REPORT FAIL: {fault}" for fault in faults) + "\n"
    else:
        output += f"\nHOLD REPORT PASS at {args.corner}: {total} hold cells, as many as the netlist's hold* instances\n"
    return output, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="layout netlist")
    parser.add_argument("--func", required=True, help="path table of the functional mode")
    parser.add_argument("--shift", required=True, help="path table of the shift mode")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--skew", type=float, default=10.0, help="least late capture, in ps, that counts as skew")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    if args.out:
        Path(args.out).unlink(missing_ok=True)
    try:
        output, passed = report(args)
    except (InputError, ValueError, KeyError, OSError) as error:
        print(f"HOLD REPORT FAIL: {error}")
        return 1
    print(output, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(output)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
