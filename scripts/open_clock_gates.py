import argparse
import re
import sys

# The kit's ICG cells time the falling edge from CLK to GCLK only "when" the
# gate is open, and with SE held at 1 by case analysis OpenSTA then passes no
# rising edge either, so the gated registers go untimed in shift. The
# condition is dropped from that one arc, as sign-off does in its timing.
OPEN_WHEN = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

with open(args.source) as stream:
    lines = stream.read().split("\n")

stack = []
opened = {}
kept = []
for line in lines:
    if (OPEN_WHEN.match(line) and len(stack) >= 3 and stack[-1][0] == "timing" and stack[-2] == ("pin", "GCLK")
            and stack[-3][0] == "cell" and stack[-3][1] in opened):
        opened[stack[-3][1]] += 1
        continue
    kept.append(line)

    match = GROUP.match(line)
    openings = line.count("{")
    if match:
        stack.append((match.group(1), match.group(2)))
        openings -= 1
        if match.group(1) == "cell" and match.group(2).startswith("ICG"):
            opened[match.group(2)] = 0
    stack.extend([("", "")] * openings)
    for _ in range(line.count("}")):
        if not stack:
            sys.exit(f"{args.source}: a group closes that never opened")
        stack.pop()

faults = [f"{cell} has {count} such arcs, not one" for cell, count in sorted(opened.items()) if count != 1]
if not opened:
    faults.append("no ICG cell was found")
if stack:
    faults.append("the file ends inside a group")
if faults:
    sys.exit("\n".join(f"{args.source}: {fault}" for fault in faults))

with open(args.output, "w") as stream:
    stream.write("\n".join(kept))
print(f"{args.output}: the CLK to GCLK arc of {len(opened)} clock gate cells no longer has a condition")
