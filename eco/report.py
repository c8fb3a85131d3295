#!/usr/bin/env python3
"""Report of a metal-only ECO: the spares it used, the wires it changed and
the figures of sign-off's frozen check."""

import argparse
import json
import re
import sys
from collections import Counter


def read_nets(path):
    """Net name to (connections, set of routed segments), for one section."""
    nets = {}
    special = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", stripped):
                section = special if stripped.startswith("SPECIAL") else nets
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                current = stripped[2:].split()[0]
                section[current] = [stripped[2 + len(current):], []]
            elif current is not None:
                section[current][1].append(stripped)
    return nets, special


def segments(lines):
    text = " ".join(lines)
    text = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", " NEW ", text)
    result = set()
    for part in text.split(" NEW "):
        part = re.sub(r"\+ USE \w+|;", "", part).strip()
        if part and re.match(r"^[A-Za-z]\w*\s", part):
            result.add(" ".join(part.split()))
    return result


def connections(head, lines):
    text = head + " " + " ".join(line for line in lines if not re.match(r"^(\+ ROUTED|NEW|\+ FIXED)", line))
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def compare(base, eco):
    changed = {}
    for name in sorted(set(base) | set(eco)):
        before = base.get(name, ["", []])
        after = eco.get(name, ["", []])
        difference = segments(before[1]) ^ segments(after[1])
        if difference or connections(*before) != connections(*after):
            changed[name] = difference
    return changed


def layers(changed):
    count = Counter()
    for difference in changed.values():
        found = set()
        for segment in difference:
            found.add(segment.split()[0])
            found.update(re.findall(r"\b(V\d+|M\d+_M\d+\w*|VIA\w*)\b", segment))
        count.update(found)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="listing of the ECO stage")
    parser.add_argument("--frozen", required=True, help="report.json of a sign-off run with frozen")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Metal-only ECO on {args.base}", ""]
    listing = [line.rstrip() for line in open(args.patch) if line.strip()]
    gates = [line for line in listing if line.startswith("gate ")]
    flops = [line for line in listing if line.startswith("flop ")]
    lines.append(f"Spares used: {len(gates) + len(flops)}")
    for line in flops:
        match = re.match(r"flop (\S+) (\S+): (\S+) (\S+) at (\(.*?\)) um; (.*); scan (.*)", line)
        if not match:
            sys.exit(f"unread line of {args.patch}: {line}")
        name, function, spare, master, place, nets, scan = match.groups()
        lines.append(f"  {name:22} {function:6} {spare} ({master}) at {place} um")
        lines.append(f"  {'':22} joins {nets}")
        lines.append(f"  {'':22} scan {scan}")
    for line in gates:
        match = re.match(r"gate (\S+) (\S+): (\S+) (\S+) at (\(.*?\)) um; (.*)", line)
        if not match:
            sys.exit(f"unread line of {args.patch}: {line}")
        name, function, spare, master, place, nets = match.groups()
        lines.append(f"  {name:22} {function:6} {spare} ({master}) at {place} um")
        lines.append(f"  {'':22} joins {nets}")
    lines.append("")
    lines.append("Signals and moved drivers")
    lines += ["  " + line for line in listing if line.startswith(("signal ", "move "))]
    lines.append("")
    lines.append("Revision bits")
    lines += ["  " + line for line in listing if line.startswith("tie ")]
    lines.append("")

    base_nets, base_special = read_nets(args.base)
    eco_nets, eco_special = read_nets(args.eco)
    if not base_nets or not eco_nets:
        sys.exit("a DEF has no NETS section")
    changed = compare(base_nets, eco_nets)
    special = compare(base_special, eco_special)
    lines.append(f"Wires: {len(changed)} of {len(eco_nets)} signal nets changed, "
                 f"{len(special)} of {len(eco_special)} special nets")
    for layer, count in sorted(layers(changed).items()):
        lines.append(f"  {layer:8} {count} nets")
    lines.append("  nets: " + " ".join(changed))
    lines.append("")

    report = json.load(open(args.frozen))
    frozen = report.get("checks", {}).get("frozen")
    if frozen is None:
        sys.exit(f"{args.frozen} has no frozen check")
    figures = {name: figure["value"] if isinstance(figure, dict) else figure
               for name, figure in frozen.get("figures", {}).items()}
    lines.append(f"Sign-off [frozen]: {frozen['status']} ({args.frozen})")
    for name in ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]:
        if name not in figures:
            sys.exit(f"{args.frozen} gives no {name}")
        lines.append(f"  {name:14} {figures[name]:g}")
    for item in frozen.get("items", []):
        lines.append(f"  {item['status']:5} {item['name']}: {item['text']}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
