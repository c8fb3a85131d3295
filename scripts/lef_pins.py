import argparse
import hashlib
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def number(text, where):
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise LefError(f"{where}: not a number: {text}")


def statement(line, where, count):
    words = line.rstrip(";").split()
    if not line.endswith(";") or len(words) != count:
        raise LefError(f"{where}: unparsed line: {line}")
    return words


def read_lef(path, macro):
    size = None
    origin = ("0", "0")
    pins = {}
    pin = None
    layer = None
    state = "outside"
    with open(path) as stream:
        for index, raw in enumerate(stream, 1):
            where = f"{path}:{index}"
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if state == "outside":
                if words[:2] == ["MACRO", macro]:
                    state = "macro"
                continue

            if state == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    continue
                if words[0] == "SIZE":
                    words = statement(line, where, 4)
                    if words[2] != "BY":
                        raise LefError(f"{where}: unparsed line: {line}")
                    size = (number(words[1], where), number(words[3], where))
                elif words[0] == "ORIGIN":
                    words = statement(line, where, 3)
                    origin = (number(words[1], where), number(words[2], where))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in pins:
                        raise LefError(f"{where}: pin {pin} defined twice")
                    pins[pin] = {"direction": None, "use": None, "shapes": []}
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obs"
                elif words == ["END", macro]:
                    state = "done"
                    break
                else:
                    raise LefError(f"{where}: unparsed line: {line}")

            elif state == "pin":
                if words[0] == "DIRECTION":
                    pins[pin]["direction"] = statement(line, where, 2)[1].lower()
                elif words[0] == "USE":
                    pins[pin]["use"] = statement(line, where, 2)[1].lower()
                elif words == ["PORT"]:
                    layer = None
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    raise LefError(f"{where}: unparsed line: {line}")

            elif state == "port":
                if words[0] == "LAYER":
                    layer = statement(line, where, 2)[1]
                elif words[0] == "RECT":
                    words = statement(line, where, 5)
                    if layer is None:
                        raise LefError(f"{where}: shape before any layer")
                    box = [Decimal(number(word, where)) for word in words[1:]]
                    corners = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                    pins[pin]["shapes"].append((layer,) + tuple(format(value, "f") for value in corners))
                elif words == ["END"]:
                    state = "pin"
                else:
                    raise LefError(f"{where}: unparsed line: {line}")

            elif state == "obs":
                if words == ["END"]:
                    state = "macro"

    if state != "done":
        raise LefError(f"{path}: no complete MACRO {macro}")
    if size is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise LefError(f"{path}: pin {name} lacks its direction, use or shapes")
    return size, origin, pins


def table_lines(size, origin, pins):
    lines = [f"size {size[0]} {size[1]}", f"origin {origin[0]} {origin[1]}"]
    for name in sorted(pins):
        pin = pins[name]
        for shape in sorted(pin["shapes"], key=lambda shape: (shape[0],) + tuple(Decimal(v) for v in shape[1:])):
            lines.append(" ".join((name, pin["direction"], pin["use"]) + shape))
    return lines


def read_table(path):
    entries = {}
    with open(path) as stream:
        for index, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] in ("size", "origin") and len(words) == 3:
                entries.setdefault(words[0], []).append(" ".join(words[1:]))
            elif len(words) == 8:
                entries.setdefault(words[0], []).append(" ".join(words[1:]))
            else:
                raise LefError(f"{path}:{index}: unparsed line: {line}")
    if "size" not in entries or len(entries) < 3:
        raise LefError(f"{path}: no size or no pins")
    return entries


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", default="garwolin_bmt")
parser.add_argument("--out", help="table to write")
parser.add_argument("--compare", help="table that the LEF must equal")
args = parser.parse_args()
if not args.out and not args.compare:
    parser.error("give --out, --compare or both")

try:
    size, origin, pins = read_lef(args.lef, args.macro)
    lines = table_lines(size, origin, pins)
    if args.out:
        header = (f"# generated by scripts/lef_pins.py from {os.path.basename(args.lef)} "
                  f"(sha256 {digest(args.lef)}), do not edit by hand")
        with open(args.out, "w") as stream:
            stream.write("\n".join([header] + lines) + "\n")
    if args.compare:
        with open(args.compare) as stream:
            print(f"reference: {args.compare}, {stream.readline().strip()}")
        reference = read_table(args.compare)
        built = {}
        for line in lines:
            words = line.split()
            built.setdefault(words[0], []).append(" ".join(words[1:]))
except (OSError, LefError) as error:
    sys.exit(f"lef pin check FAIL: {error}")

if not args.compare:
    sys.exit(0)

print(f"checked:   {args.lef}, sha256 {digest(args.lef)}")
faults = []
for name in sorted(set(built) | set(reference)):
    if name not in built:
        faults.append(f"{name}: in the reference, not in the LEF")
    elif name not in reference:
        faults.append(f"{name}: in the LEF, not in the reference")
    else:
        for entry in sorted((Counter(reference[name]) - Counter(built[name])).elements()):
            faults.append(f"{name}: {entry} in the reference only")
        for entry in sorted((Counter(built[name]) - Counter(reference[name])).elements()):
            faults.append(f"{name}: {entry} in the LEF only")

for fault in faults:
    print(fault)
if faults:
    print(f"lef pin check FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
    sys.exit(1)
shapes = sum(len(pin["shapes"]) for pin in pins.values())
print(f"lef pin check PASS: size {size[0]} x {size[1]} um, {len(pins)} pins and {shapes} shapes "
      f"equal to the reference")
