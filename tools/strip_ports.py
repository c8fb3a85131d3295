#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its first module turned into plain wires."""

import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    kept = [name for name in re.split(r"\s*,\s*", header[1].strip()) if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"output {port} not declared")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST COPY PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    with open(sys.argv[2], "w") as copy:
        copy.write(strip(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
