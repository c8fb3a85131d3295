#!/usr/bin/env python3
"""Slack of an ECO's new flop, its scan hops and its rerouted nets, against the block's timing targets."""

import argparse
import sys

SETUP_MIN_PS = 25.0
HOLD_MIN_PS = 0.0
COLUMNS = [("setup", "SS", "func"), ("setup", "SS", "shift"), ("hold", "FF", "func"), ("hold", "FF", "shift")]


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: {len(words)} fields, not 3")
            kind, name, slack = words
            if slack != "none":
                slack = float(slack)
            rows[(kind, name)] = slack
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for check, corner, mode in COLUMNS:
        parser.add_argument(f"--{check}-{mode}", required=True, help=f"{check} table at {corner} in {mode}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tables = [read_table(getattr(args, f"{check}_{mode}")) for check, _, mode in COLUMNS]
    except (OSError, ValueError) as error:
        print(f"ECO SLACK FAIL: {error}")
        return 1

    keys = list(tables[0])
    faults = []
    for table, (check, corner, mode) in zip(tables, COLUMNS):
        if list(table) != keys:
            faults.append(f"the {check} table in {mode} lists other items than the setup table in func")
    lines = [f"{'kind':<7} {'item':<44} " + " ".join(f"{check + ' ' + corner + ' ' + mode:>15}"
                                                       for check, corner, mode in COLUMNS)]
    for key in keys:
        values = [table.get(key, "missing") for table in tables]
        cells = []
        for value, (check, corner, mode) in zip(values, COLUMNS):
            limit = SETUP_MIN_PS if check == "setup" else HOLD_MIN_PS
            if value == "missing":
                faults.append(f"{key[1]} has no {check} row in {mode}")
            elif value != "none" and value < limit:
                faults.append(f"{key[0]} {key[1]}: {check} slack {value:.1f} ps at {corner} in {mode}, "
                              f"below {limit:.0f} ps")
            cells.append(f"{value:>15.1f}" if isinstance(value, float) else f"{'-':>15}")
        # the new flop's own paths are functional, so func must time them
        if key[0] == "flop" and "none" in (values[0], values[2]):
            faults.append(f"{key[1]} is not timed in func")
        lines.append(f"{key[0]:<7} {key[1]:<44} " + " ".join(cells))

    lines.append("")
    lines.append(f"limits: setup at SS at least {SETUP_MIN_PS:.0f} ps, hold at FF at least {HOLD_MIN_PS:.0f} ps; "
                 "- is a mode in which no path is timed")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("ECO SLACK FAIL" if faults else "ECO SLACK PASS")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
