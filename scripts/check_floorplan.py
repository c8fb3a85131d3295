#!/usr/bin/env python3
"""Holds the floorplan and the placed design of garwolin_bmt to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTLINE = (132.678, 185.760)
ASPECT = 1.4
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
PIN_STRIP = 10.0
PWR_MOVE_HEIGHT = 172.0
TAP_REACH = 30.0
CHAINS = 16
CHAIN_LIMIT = 800
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M8"
M4_PITCH = 0.048
RESET_PORTS = {"rst_n", "ring_rst_n"}
ROW_SRAM = "fakeram7_64x256"
TRACKER_SRAM = "fakeram7_64x28"
BUFFER = re.compile(r"BUF|INV|^HB")
BUS = "u_dlbus"
BUS_INPUT = "dlbus_in"


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points(text)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                parse_statement(layout, section, " ".join(statement))
                statement = []
    if layout.die is None or not layout.components:
        sys.exit(f"check_floorplan: {path} holds no die or no components")
    return layout


def parse_statement(layout, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    if section == "COMPONENTS":
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        location = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        layout.components[unescape(words[1])] = (words[2], location)
    elif section == "PINS":
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", text)
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        shapes = []
        if match:
            x, y = int(match.group(2)), int(match.group(3))
            for layer, rect in layers:
                (x0, y0), (x1, y1) = points(rect)
                shapes.append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        layout.pins[unescape(words[1])] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    elif section == "BLOCKAGES":
        if "PLACEMENT" in words:
            (x0, y0), (x1, y1) = points(text)[:2]
            layout.blockages.append(("SOFT" in words, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    elif section == "NETS":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        layout.nets[unescape(words[1])] = [(unescape(owner), unescape(pin)) for owner, pin in connections]


def read_lef(paths):
    masters = {}
    grid = None
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if grid is None:
        sys.exit("check_floorplan: no MANUFACTURINGGRID in the LEF files")
    return masters, grid


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def master_of(layout, masters, name):
    master = layout.components[name][0]
    if master not in masters:
        sys.exit(f"check_floorplan: no LEF for {master}")
    return masters[master]


def macros_of(layout, masters):
    return {name: component for name, component in layout.components.items()
            if masters.get(component[0], {}).get("class", "").startswith("BLOCK")}


def check_settings(check, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    check.expect(top == SIGNAL_LAYERS[-1], f"signal routing ends at {top or 'an unset layer'}, not M7")
    check.expect(bottom in SIGNAL_LAYERS, f"signal routing starts at {bottom or 'an unset layer'}")
    frozen = f"0.000 0.000 {OUTLINE[0]:.3f} {OUTLINE[1]:.3f}"
    for name in ("DIE_AREA", "CORE_AREA"):
        value = " ".join(f"{float(word):.3f}" for word in settings.get(name, "").split())
        check.expect(value == frozen, f"{name} is '{value}', not the frozen outline '{frozen}'")
    print(f"routing layers {bottom} to {top}")


def check_outline(check, layout, masters, scale):
    x0, y0, x1, y1 = layout.die
    width, height = (x1 - x0) / scale, (y1 - y0) / scale
    check.expect((x0, y0) == (0, 0) and (round(width, 3), round(height, 3)) == OUTLINE,
                 f"outline {width:.3f} x {height:.3f} um is not the frozen {OUTLINE[0]:.3f} x {OUTLINE[1]:.3f} um")
    check.expect(abs(height / width - ASPECT) <= 0.005 * ASPECT,
                 f"west edge over south edge is {height / width:.4f}, not {ASPECT}")

    area = 0.0
    for name, (master, _) in layout.components.items():
        lef = master_of(layout, masters, name)
        if lef["class"] == "CORE WELLTAP":
            continue
        area += lef["size"][0] * lef["size"][1]
    utilization = 100 * area / (width * height)
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan is {utilization:.2f}%, not {UTILIZATION}%")
    unswapped = [name for name, (master, _) in layout.components.items() if master.startswith("DFFHQN")]
    check.expect(not unswapped, f"{len(unswapped)} flops without scan at the floorplan, such as {unswapped[:1]}")
    print(f"outline {width:.3f} x {height:.3f} um, ratio {height / width:.4f}, "
          f"utilization at the floorplan {utilization:.2f}%")


def check_macros(check, layout, masters, grid, scale):
    x_min, y_min, x_max, y_max = layout.die
    height = (y_max - y_min) / scale
    macros = macros_of(layout, masters)
    kinds = sorted(master for master, _ in macros.values())
    check.expect(kinds == sorted([TRACKER_SRAM] * 2 + [ROW_SRAM] * 3), f"macros are {kinds}")

    column_bottom = y_max
    boxes = {}
    for name, (master, location) in sorted(macros.items()):
        if not check.expect(location is not None, f"{name} is not placed"):
            continue
        x, y, orientation = location
        width, tall = (round(size * scale) for size in masters[master]["size"])
        boxes[name] = (x, y, x + width, y + tall)
        check.expect(x % round(grid * scale) == 0 and y % round(grid * scale) == 0,
                     f"{name} is off the manufacturing grid")
        check.expect(y % round(M4_PITCH * scale) == 0, f"{name} pins are off the M4 tracks")
        check.expect(x >= x_min and y >= y_min and x + width <= x_max and y + tall <= y_max,
                     f"{name} lies outside the die")

        # pins face the logic, east when mirrored into the north-west corner
        if master == ROW_SRAM:
            moved = height < PWR_MOVE_HEIGHT and x == x_min
            if moved:
                check.expect(orientation == "FN", f"{name} in the north-west corner is {orientation}, not mirrored")
                check.expect(y + tall == y_max, f"{name} is not at the north edge")
                strip = (x + width, y, x + width + round(PIN_STRIP * scale), y + tall)
            else:
                check.expect(orientation == "N", f"{name} is {orientation}, not R0 with its pins to the west")
                check.expect(x + width == x_max, f"{name} is not flush with the east edge")
                strip = (x - round(PIN_STRIP * scale), y, x, y + tall)
                column_bottom = min(column_bottom, y)
        else:
            # one tracker SRAM may stand on the other where they do not fit side by side
            check.expect(orientation == "N", f"{name} is {orientation}, not R0 with its pins to the west")
            check.expect(y + tall == y_max or any(other_x == x and other_y == y + tall
                                                  for other, (kind, (other_x, other_y, _)) in macros.items()
                                                  if kind == TRACKER_SRAM and other != name),
                         f"{name} is not at the north edge")
            strip = (x - round(PIN_STRIP * scale), y, x, y + tall)

        covered = any(soft and bx0 <= strip[0] and by0 <= strip[1] and bx1 >= strip[2] and by1 >= strip[3]
                      for soft, bx0, by0, bx1, by1 in layout.blockages)
        check.expect(covered, f"{name} has no {PIN_STRIP:.0f} um soft keep-out in front of its pins")
        print(f"macro {name:28s} {master:16s} ({x / scale:8.3f}, {y / scale:8.3f}) {orientation}")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]),
                         f"{first} overlaps {second}")
    return boxes, column_bottom


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def wanted_edge(name):
    if name.startswith(("srs_", "dlbus_in")):
        return "west"
    if name.startswith("dlbus_out"):
        return "east"
    if name.startswith("beam_"):
        return "north"
    return "south"


def check_pins(check, layout, column_bottom):
    sides = defaultdict(int)
    for name, pin in sorted(layout.pins.items()):
        if not check.expect(pin["shapes"], f"pin {name} is not placed"):
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin["shapes"]}
            check.expect(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} is on {sorted(layers)}")
            continue
        shape = pin["shapes"][0]
        check.expect(shape[0] in SIGNAL_LAYERS, f"pin {name} is on {shape[0]}, above M7")
        edge = edge_of(shape, layout.die)
        sides[edge] += 1
        check.expect(edge == wanted_edge(name), f"pin {name} is on the {edge} edge, not the {wanted_edge(name)}")
        if name.startswith("dlbus_"):
            check.expect(shape[4] <= column_bottom, f"pin {name} lies above the pass-through band")
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))


def check_taps(check, layout, masters, scale):
    taps = defaultdict(list)
    for name, (master, location) in layout.components.items():
        if masters.get(master, {}).get("class") == "CORE WELLTAP" and location:
            taps[location[1]].append(location[0])
    reach = round(TAP_REACH * scale)
    short = 0
    for x0, y, x1 in layout.rows:
        row_taps = sorted(x for x in taps[y] if x0 <= x < x1)
        if not row_taps:
            check.expect(False, f"row at y {y / scale:.3f} from x {x0 / scale:.3f} has no tap")
            continue
        gaps = [row_taps[0] - x0, x1 - row_taps[-1]] + [b - a for a, b in zip(row_taps, row_taps[1:])]
        check.expect(max(gaps[:2] + [gap / 2 for gap in gaps[2:]]) <= reach,
                     f"row at y {y / scale:.3f} from x {x0 / scale:.3f} has a cell beyond {TAP_REACH} um of a tap")
        short += (x1 - x0) < 2 * reach
    print(f"rows {len(layout.rows)}, of them {short} short ones beside macros")


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(list)
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(owner, pin)] = net
                if self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, instance):
        return self.layout.components[instance][0]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin, {}).get("direction", "INPUT")

    def passes(self, instance):
        return BUFFER.search(self.master(instance)) is not None

    def output_net(self, instance):
        for pin, info in self.masters[self.master(instance)]["pins"].items():
            if info["direction"] == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def input_nets(self, instance):
        return [self.net_of[(instance, pin)] for pin, info in self.masters[self.master(instance)]["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (instance, pin) in self.net_of]

    def source(self, net, through_gates=False):
        """Walks back through buffers and inverters, and clock gates if asked, to a port or a driver."""
        for _ in range(64):
            if self.ports[net] and net not in self.driver:
                return ("PIN", self.ports[net][0])
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            master = self.master(instance)
            if through_gates and master.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            elif self.passes(instance):
                net = self.input_nets(instance)[0]
            else:
                return (instance, master)
        return None

    def sinks(self, net, pin_name, port_name):
        """Pins named pin_name, and the port port_name, reached from net through buffers and inverters."""
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if port_name in self.ports[current] and current in self.driver:
                found.append(("PIN", port_name))
            for instance, pin in self.loads[current]:
                if pin == pin_name:
                    found.append((instance, pin))
                elif self.passes(instance):
                    output = self.output_net(instance)
                    if output:
                        frontier.append(output)
        return found


def clock_of(netlist, flop):
    net = netlist.net_of.get((flop, "CLK"))
    origin = netlist.source(net, through_gates=True) if net else None
    return origin[1] if origin and origin[0] == "PIN" else None


def receives_crossing(netlist, flop, clock, clocks):
    frontier = [netlist.net_of.get((flop, "D"))]
    seen = set()
    for _ in range(8):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            if RESET_PORTS & set(netlist.ports[net]):
                return True
            if net not in netlist.driver:
                continue
            instance, _ = netlist.driver[net]
            if instance in clocks:
                if clocks[instance] != clock:
                    return True
                continue
            following += netlist.input_nets(instance)
        frontier = following
    return False


def check_scan(check, netlist):
    layout = netlist.layout
    flops = sorted(name for name, (master, _) in layout.components.items() if master.startswith("SDFH"))
    plain = [name for name, (master, _) in layout.components.items() if master.startswith(("DFFHQN", "DFFHQx"))]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:1]}")
    clocks = {flop: clock_of(netlist, flop) for flop in flops}

    chained = {}
    lengths = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((net for net, ports in netlist.ports.items() if port_in in ports), None)
        if not check.expect(net is not None, f"{port_in} drives no net"):
            lengths.append(0)
            continue
        order = []
        while True:
            sinks = netlist.sinks(net, "SI", port_out)
            if ("PIN", port_out) in sinks and len(sinks) == 1:
                break
            if not check.expect(len(sinks) == 1 and sinks[0][0] != "PIN",
                                f"chain {chain} forks or breaks after {len(order)} flops: {sinks[:3]}"):
                break
            flop = sinks[0][0]
            if not check.expect(flop not in chained, f"{flop} is in chains {chained.get(flop)} and {chain}"):
                break
            chained[flop] = chain
            order.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if not check.expect(net is not None, f"chain {chain} ends at {flop}, whose QN drives nothing"):
                break
        lengths.append(len(order))

        wanted = "ring_clk" if chain == CHAINS - 1 else "clk"
        foreign = [flop for flop in order if clocks[flop] != wanted]
        check.expect(not foreign, f"chain {chain} holds {len(foreign)} flops not on {wanted}, such as {foreign[:1]}")
        check.expect(0 < len(order) <= CHAIN_LIMIT, f"chain {chain} holds {len(order)} flops")
        if order:
            check.expect(not receives_crossing(netlist, order[-1], wanted, clocks),
                         f"chain {chain} ends on {order[-1]}, which receives a crossing")

    loose = [flop for flop in flops if flop not in chained]
    check.expect(not loose, f"{len(loose)} scan flops in no chain, such as {loose[:1]}")
    ring_flops = sum(1 for clock in clocks.values() if clock == "ring_clk")
    print(f"scan flops {len(flops)}, ring domain {ring_flops}, chains {len(lengths)}: "
          + " ".join(str(length) for length in lengths))

    # scan enable tree
    def from_scan_enable(instance):
        net = netlist.net_of.get((instance, "SE"))
        return net is not None and netlist.source(net) == ("PIN", "scan_en")

    stray = [flop for flop in flops if not from_scan_enable(flop)]
    check.expect(not stray, f"{len(stray)} scan flops not enabled from scan_en, such as {stray[:1]}")
    gates = [name for name, (master, _) in layout.components.items() if master.startswith("ICG")]
    tested = sum(1 for gate in gates if from_scan_enable(gate))
    inferred = [gate for gate in gates if not gate.endswith(".u_icg") and not from_scan_enable(gate)]
    check.expect(not inferred, f"{len(inferred)} inferred clock gates stay shut in shift, such as {inferred[:1]}")
    tree = [net for net in netlist.loads if any(pin == "SE" for _, pin in netlist.loads[net])]
    fanout = max((len(netlist.loads[net]) for net in tree), default=0)
    print(f"scan_en reaches {len(flops) - len(stray)} scan flops and {tested} of {len(gates)} clock gates "
          f"over {len(tree)} nets, largest fanout {fanout}")


def check_bus(check, netlist, column_bottom, scale):
    """The pass-through stages lie in the band, the first at the west pins, the last at the east pins."""
    layout = netlist.layout
    flops = {name for name, (master, _) in layout.components.items()
             if name.startswith(BUS + ".") and master.startswith("SDFH")}
    stage = {}

    def stage_of(flop, depth=0):
        if flop not in stage and depth < 8:
            origin = netlist.source(netlist.net_of.get((flop, "D")))
            if origin and origin[0] == "PIN" and origin[1].startswith(BUS_INPUT):
                stage[flop] = 1
            elif origin and origin[0] in flops:
                stage[flop] = stage_of(origin[0], depth + 1) + 1
            else:
                stage[flop] = 0
        return stage.get(flop, 0)

    width = layout.die[2] - layout.die[0]
    places = defaultdict(list)
    for flop in flops:
        x, y, _ = layout.components[flop][1]
        places[stage_of(flop)].append(x)
        check.expect(y < column_bottom, f"{flop} lies above the pass-through band")
    check.expect(sorted(places) == [1, 2, 3], f"the pass-through bus has stages {sorted(places)}")
    for number, xs in sorted(places.items()):
        middle = sorted(xs)[len(xs) // 2]
        wanted = (number - 1) * width / 2
        check.expect(abs(middle - wanted) <= width / 4,
                     f"pass-through stage {number} stands at x {middle / scale:.1f} um, not near {wanted / scale:.1f}")
    print("pass-through stages at x " + ", ".join(
        f"{sorted(xs)[len(xs) // 2] / scale:.1f}" for _, xs in sorted(places.items())) + " um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after the scan stitch and placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's design config")
    args = parser.parse_args()

    for path in [args.floorplan, args.placed, args.config] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    masters, grid = read_lef(args.lef)
    settings = read_settings(args.config)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    scale = placed.units

    check = Checker()
    check_settings(check, settings)
    check_outline(check, floorplan, masters, scale)
    check.expect(floorplan.die == placed.die, "the placed die differs from the floorplan's")
    _, column_bottom = check_macros(check, placed, masters, grid, scale)
    check_pins(check, placed, column_bottom)
    netlist = Netlist(placed, masters)
    check_bus(check, netlist, column_bottom, scale)
    check_taps(check, placed, masters, scale)
    check_scan(check, netlist)

    for fault in check.faults:
        print(f"FAULT {fault}")
    if check.faults:
        sys.exit(f"check_floorplan: {len(check.faults)} faults")
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main()
