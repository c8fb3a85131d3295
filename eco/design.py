#!/usr/bin/env python3
"""Write the design file of an ECO's patched copy, with paths from the project's root."""

import argparse
import json
import os
import sys

PATH_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc")]
PATHS = [("spec",), ("model",), ("flow", "config")]


def lookup(design, keys):
    for key in keys[:-1]:
        design = design.get(key, {})
    return design, keys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.tree, path)
        if not os.path.exists(full):
            sys.exit(f"{full} is named in the copy's design.json but missing")
        return full

    for keys in PATH_LISTS:
        table, key = lookup(design, keys)
        if key in table:
            table[key] = [moved(path) for path in table[key]]
    for keys in PATHS:
        table, key = lookup(design, keys)
        if table.get(key):
            table[key] = moved(table[key])

    # The testbench reads tests/cases/NAME from the project's root, so each
    # run is led to the copy's vectors through its test name.
    lead = os.path.relpath(os.path.join(args.tree, "tests", "cases"), os.path.join("tests", "cases"))
    bench = design.get("bench", {})
    bench["plusargs"] = [" ".join(f"+test={lead}/{word[len('+test='):]}" if word.startswith("+test=") else word
                                  for word in plusarg.split())
                         for plusarg in bench.get("plusargs", [])]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
