#!/usr/bin/env python3
"""Outline, macro, keep-out and pin placement for garwolin_bmt, written as Tcl for the layout flow."""

import argparse
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
M4_OFFSET = 0.012
M4_PITCH = 0.048
M5_OFFSET = 0.012
M5_PITCH = 0.048

# The SRAM pins sit on the M4 tracks only when a macro's origin is a multiple
# of 0.048 um, so the height is a multiple of that and of the row height.
MACRO_Y_STEP = 0.048
OUTLINE_Y_STEP = math.lcm(round(ROW_HEIGHT * 1000), round(MACRO_Y_STEP * 1000)) / 1000

ROW_SRAM = "fakeram7_64x256"
TRACKER_SRAM = "fakeram7_64x28"
COLUMN = ("u_ram_pwr", "u_ram_r1", "u_ram_r0")
TRACKERS = ("u_ram_trk0", "u_ram_trk1")
MACRO_PARENT = "u_update"

# starting utilization of 54% at RTL freeze, with the floorplan check's half point
MAX_UTILIZATION = 0.545

PIN_STRIP = 10.0
# The top pins of a 64x256 SRAM lie 0.17 um below its edge, and the router
# cannot keep M4 spacing to the next SRAM's obstruction when the column is
# stacked flush, so the SRAMs stand ten M4 pitches apart.
SRAM_GAP = 10 * M4_PITCH
CORNER_KEEPOUT = 2.0
PIN_PITCH = 0.480
MIN_PIN_PITCH = 0.192
PWR_MOVE_HEIGHT = 172.0
PASS_THROUGH = "u_dlbus"
BUS_INPUT = "dlbus_in"
BUS_STAGES = 3
STAGE_DENSITY = 0.35


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_outline(path):
    areas = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(DIE_AREA|CORE_AREA)\s*[:?]?=\s*(.*)$", line)
        if match:
            areas[match.group(1)] = [float(word) for word in match.group(2).split()]
    if set(areas) != {"DIE_AREA", "CORE_AREA"}:
        sys.exit(f"floorplan: {path} does not set both DIE_AREA and CORE_AREA")
    x0, y0, x1, y1 = areas["DIE_AREA"]
    if areas["CORE_AREA"] != areas["DIE_AREA"] or (x0, y0) != (0.0, 0.0):
        sys.exit("floorplan: the core must fill the die from the origin")
    if abs(snap(x1, SITE_WIDTH) - x1) > 1e-6 or abs(snap(y1, OUTLINE_Y_STEP) - y1) > 1e-6:
        sys.exit(f"floorplan: outline {x1} x {y1} um is off the site and macro grid")
    return x1, y1


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = match.group(1)

    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = range(int(msb), int(lsb) + step, step)
                ports += [(f"{name}[{bit}]", direction) for bit in sorted(bits)]
            else:
                ports.append((name, direction))

    instances = []
    connections = {}
    for master, name, text in re.findall(
            r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        instances.append((master, name))
        connections[name] = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", text)}
    return ports, instances, connections


def pass_through_stages(instances, connections):
    """Groups the pass-through flops by their distance in registers from dlbus_in."""
    masters = {name: master for master, name in instances}
    driver = {}
    for name, pins in connections.items():
        if masters[name].startswith(("INV", "BUF")) and "Y" in pins:
            driver[pins["Y"]] = name
        elif masters[name].startswith("DFFHQN") and "QN" in pins:
            driver[pins["QN"]] = name
    flops = {name for name in connections
             if name.startswith(PASS_THROUGH + ".") and masters[name].startswith("DFFHQN")}

    def source(net):
        for _ in range(8):
            if net.startswith(BUS_INPUT + "["):
                return BUS_INPUT
            if net not in driver:
                return None
            name = driver[net]
            if name in flops or masters[name].startswith("DFFHQN"):
                return name
            net = connections[name].get("A", "")
        return None

    stage = {}
    for flop in sorted(flops):
        chain = [flop]
        while chain[-1] not in stage:
            origin = source(connections[chain[-1]].get("D", ""))
            if origin == BUS_INPUT:
                stage[chain[-1]] = 1
            elif origin in flops and origin not in chain:
                chain.append(origin)
                continue
            else:
                sys.exit(f"floorplan: {chain[-1]} is fed from {origin}, not from {BUS_INPUT} or a stage")
        for index in range(len(chain) - 2, -1, -1):
            stage[chain[index]] = stage[chain[index + 1]] + 1
    stages = {}
    for flop, number in stage.items():
        stages.setdefault(number, []).append(flop)
    return stages


def snap(value, step, offset=0.0):
    return round((value - offset) / step) * step + offset


def snap_down(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def track_positions(low, high, offset, pitch):
    first = math.ceil((low - offset) / pitch - 1e-9)
    last = math.floor((high - offset) / pitch + 1e-9)
    return [offset + index * pitch for index in range(first, last + 1)]


def spread(names, low, high, offset, pitch, centre=None, spacing=PIN_PITCH):
    """Puts names on tracks between low and high, evenly, or at the given spacing around centre."""
    tracks = track_positions(low, high, offset, pitch)
    count = len(names)
    if count > len(tracks):
        sys.exit(f"floorplan: {count} pins do not fit between {low:.3f} and {high:.3f}")
    if centre is None:
        step = len(tracks) / count
        start = (step - 1) / 2
    else:
        step = min(spacing / pitch, (len(tracks) - 1) / max(count - 1, 1))
        middle = min(range(len(tracks)), key=lambda index: abs(tracks[index] - centre))
        start = middle - step * (count - 1) / 2
        start = min(max(start, 0), len(tracks) - 1 - step * (count - 1))
    return {name: tracks[int(round(start + index * step))] for index, name in enumerate(names)}


def pack(wanted, low, high, offset, pitch, spacing):
    """Places pins on tracks near their wanted positions, in order, at least spacing apart."""
    gap = max(1, round(spacing / pitch))
    tracks = track_positions(low, high, offset, pitch)
    order = sorted(wanted, key=lambda name: wanted[name])
    slots = []
    for name in order:
        index = min(range(len(tracks)), key=lambda i: abs(tracks[i] - wanted[name]))
        if slots and index < slots[-1] + gap:
            index = slots[-1] + gap
        slots.append(index)
    overflow = slots[-1] - (len(tracks) - 1)
    if overflow > 0:
        slots = [index - overflow for index in slots]
        for position in range(len(slots) - 2, -1, -1):
            slots[position] = min(slots[position], slots[position + 1] - gap)
    if slots[0] < 0:
        sys.exit("floorplan: south edge pins do not fit")
    return {name: tracks[index] for name, index in zip(order, slots)}


def bus_bits(ports, prefix):
    return [name for name, _ in ports if name == prefix or name.startswith(prefix + "[")]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="garwolin_bmt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings holding DIE_AREA and CORE_AREA")
    parser.add_argument("--cell-area", type=float,
                        help="standard cell area in um2 with the scan flops, in place of the netlist's")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and regions.tcl")
    args = parser.parse_args()

    width, height = read_outline(args.config)

    masters = read_lef(args.lef)
    ports, instances, connections = read_netlist(args.netlist, args.top)

    def area(master):
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = masters[master]["size"]
        return width * height

    # cell area with the scan swap
    macros = {}
    netlist_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, name in instances:
        if master in (ROW_SRAM, TRACKER_SRAM):
            macros[name] = master
            continue
        netlist_area += area(master)
        if master.startswith("DFFHQNx"):
            flops += 1
            scan_area += area(master.replace("DFFHQNx", "SDFHx")) - area(master)
    cell_area = args.cell_area if args.cell_area else netlist_area + scan_area
    macro_area = sum(area(master) for master in macros.values())

    def find_macro(unit, master):
        found = [name for name, kind in macros.items()
                 if kind == master and re.search(r"(^|\.)%s\.%s(\.|$)" % (MACRO_PARENT, unit), name)]
        if len(found) != 1:
            sys.exit(f"floorplan: expected one {master} in {MACRO_PARENT}.{unit}, found {found}")
        return found[0]

    column = [find_macro(unit, ROW_SRAM) for unit in COLUMN]
    trackers = [find_macro(unit, TRACKER_SRAM) for unit in TRACKERS]
    if len(macros) != len(column) + len(trackers):
        sys.exit(f"floorplan: unexpected macros {sorted(set(macros) - set(column) - set(trackers))}")

    # The outline is frozen, so a netlist that has grown past the starting
    # utilization stops here rather than moving the pins the chip has placed against.
    utilization = (cell_area + macro_area) / (width * height)
    print(f"outline {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2 "
          f"(scan {scan_area:.1f} for {flops} flops), macros {macro_area:.1f} um2, "
          f"starting utilization {100 * utilization:.2f}%")
    if utilization > MAX_UTILIZATION:
        sys.exit(f"floorplan: the netlist does not fit the frozen outline, {100 * utilization:.2f}% "
                 f"against at most {100 * MAX_UTILIZATION:.1f}%")
    row_width, row_height = masters[ROW_SRAM]["size"]
    tracker_width, tracker_height = masters[TRACKER_SRAM]["size"]

    # SRAM column at the east edge, pins facing west
    placements = []
    strips = []
    east_x = round(width - row_width, 3)
    stack = column if height >= PWR_MOVE_HEIGHT else column[1:]
    top = height
    for name in stack:
        y = snap_down(top - row_height, MACRO_Y_STEP)
        placements.append((name, east_x, y, "R0"))
        strips.append((east_x - PIN_STRIP, y, east_x, y + row_height))
        top = y - SRAM_GAP
    band_top = top + SRAM_GAP

    # The keep-out in front of the lowest SRAM goes on down through the band to
    # the south edge. Filled with logic, the band beneath the column's foot
    # overflowed the global route where the wires from under the SRAM turn west
    # across the pass-through bus.
    channel = (east_x - PIN_STRIP, 0.0, east_x, band_top)
    west_top = height
    if height < PWR_MOVE_HEIGHT:
        y = snap_down(height - row_height, MACRO_Y_STEP)
        placements.insert(0, (column[0], 0.0, y, "MY"))
        strips.append((row_width, y, row_width + PIN_STRIP, y + row_height))
        west_top = y
    logic_west = row_width + PIN_STRIP if height < PWR_MOVE_HEIGHT else 0.0
    logic_east = east_x - PIN_STRIP

    # Tracker SRAMs at the north edge, centred over the logic, side by side as
    # planned where that leaves room for the record pins, else one above the other.
    records = bus_bits(ports, "beam_valid") + bus_bits(ports, "beam_ready")
    records += sorted(bus_bits(ports, "beam_record"), key=bit_index)
    record_span = len(records) * MIN_PIN_PITCH
    side_by_side = logic_east - logic_west - 2 * (tracker_width + PIN_STRIP) >= 2 * (record_span + 2 * CORNER_KEEPOUT)
    pair_width = 2 * tracker_width + PIN_STRIP if side_by_side else tracker_width
    tracker_x = round(snap((logic_west + logic_east - pair_width) / 2 + PIN_STRIP / 2, SITE_WIDTH), 3)
    for index, name in enumerate(trackers):
        column, row = (index, 0) if side_by_side else (0, index)
        x = round(tracker_x + column * (tracker_width + PIN_STRIP), 3)
        y = snap_down(height - (row + 1) * tracker_height, MACRO_Y_STEP)
        placements.append((name, x, y, "R0"))
        strips.append((x - PIN_STRIP, y, x, y + tracker_height))

    # The pass-through stages stand at the west pins, in the middle and at the east
    # pins, each in a region of the band wide enough to hold it at a low density.
    stages = pass_through_stages(instances, connections)
    if sorted(stages) != list(range(1, BUS_STAGES + 1)):
        sys.exit(f"floorplan: the pass-through bus has stages {sorted(stages)}")
    flop_area = area(SCAN_FLOP)
    regions = []
    for number, members in sorted(stages.items()):
        stage_width = max(len(members) * flop_area / (STAGE_DENSITY * (band_top - 2 * CORNER_KEEPOUT)), 4.0)
        stage_width = math.ceil(stage_width / SITE_WIDTH) * SITE_WIDTH
        centre = (number - 1) * width / (BUS_STAGES - 1)
        x0 = min(max(centre - stage_width / 2, 0.0), width - stage_width)
        regions.append((f"dlbus_stage{number}", x0, 0.0, x0 + stage_width, band_top, sorted(members)))

    # west and east edges
    pins = {}
    dlbus_in = sorted(bus_bits(ports, "dlbus_in"), key=bit_index)
    dlbus_out = sorted(bus_bits(ports, "dlbus_out"), key=bit_index)
    band = spread(dlbus_in, CORNER_KEEPOUT, band_top - CORNER_KEEPOUT, M4_OFFSET, M4_PITCH)
    for name in dlbus_in:
        pins[name] = ("M4", 0.0, band[name])
    for name in dlbus_out:
        pins[name] = ("M4", width, band[name.replace("dlbus_out", "dlbus_in")])

    stream = bus_bits(ports, "srs_valid") + bus_bits(ports, "srs_first") + bus_bits(ports, "srs_last")
    stream += bus_bits(ports, "srs_user") + bus_bits(ports, "srs_ref_i") + bus_bits(ports, "srs_ref_q")
    for port in range(4):
        for part in ("srs_rx_i", "srs_rx_q"):
            stream += [name for name in bus_bits(ports, part) if bit_index(name) // 12 == port]
    stream.reverse()
    west = spread(stream, band_top + CORNER_KEEPOUT, west_top - CORNER_KEEPOUT, M4_OFFSET, M4_PITCH,
                  centre=(band_top + west_top) / 2)
    for name in stream:
        pins[name] = ("M4", 0.0, west[name])

    # north edge, beside the record queue west of the trackers if there is room
    low, high = logic_west + CORNER_KEEPOUT, tracker_x - PIN_STRIP - CORNER_KEEPOUT
    if high - low < record_span:
        low, high = tracker_x + pair_width + CORNER_KEEPOUT, east_x - CORNER_KEEPOUT
    north = spread(records, low, high, M5_OFFSET, M5_PITCH, centre=(low + high) / 2)
    for name in records:
        pins[name] = ("M5", north[name], height)

    # south edge, each core chain under its own stripe and the ring group west of centre
    wanted = {}
    chains = sorted(bus_bits(ports, "scan_in"), key=bit_index)
    core_chains = len(chains) - 1
    for chain in range(core_chains):
        x = (chain + 0.5) * width / core_chains
        wanted[f"scan_in[{chain}]"] = x
        wanted[f"scan_out[{chain}]"] = x + MIN_PIN_PITCH
    ring = ["ring_clk", "ring_rst_n", "ring_in_valid"]
    ring += sorted(bus_bits(ports, "ring_in_data"), key=bit_index)
    ring += ["ring_out_valid"] + sorted(bus_bits(ports, "ring_out_data"), key=bit_index)
    ring += [f"scan_in[{core_chains}]", f"scan_out[{core_chains}]"]
    ring_centre = 0.4 * width
    for index, name in enumerate(ring):
        wanted[name] = ring_centre + (index - len(ring) / 2) * MIN_PIN_PITCH
    for index, name in enumerate(("rst_n", "clk", "scan_en")):
        wanted[name] = 0.5 * width + (index - 1) * PIN_PITCH
    south = pack(wanted, CORNER_KEEPOUT, width - CORNER_KEEPOUT, M5_OFFSET, M5_PITCH, MIN_PIN_PITCH)
    for name, x in south.items():
        pins[name] = ("M5", x, 0.0)

    missing = sorted(set(name for name, _ in ports) - set(pins))
    if missing:
        sys.exit(f"floorplan: ports without a side: {missing[:8]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# outline {width:.3f} x {height:.3f} um with {cell_area:.1f} um2 of cells "
        f"({netlist_area:.1f} in the netlist, {scan_area:.1f} for {flops} scan flops) "
        f"and {macro_area:.1f} um2 of macros at {100 * utilization:.2f}%",
        "",
        "# macros",
    ]
    for name, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")
    lines += ["", "# keep-outs in front of the pin walls"]
    for x0, y0, x1, y1 in strips:
        lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft")
    lines += ["", "# channel beneath the column"]
    x0, y0, x1, y1 = channel
    lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft")
    lines += ["", "# pins"]
    for name, _ in ports:
        layer, x, y = pins[name]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["set block [ord::get_db_block]"]
    for name, x0, y0, x1, y1, members in regions:
        lines += [
            "",
            f"# {name}, {len(members)} flops",
            f"set region [odb::dbRegion_create $block {name}]",
            "$region setRegionType INCLUSIVE",
            f"odb::dbBox_create $region [ord::microns_to_dbu {x0:.3f}] [ord::microns_to_dbu {y0:.3f}] "
            f"[ord::microns_to_dbu {x1:.3f}] [ord::microns_to_dbu {y1:.3f}]",
            f"set group [odb::dbGroup_create $region {name}]",
            "foreach name {",
        ]
        lines += [f"  {{{member}}}" for member in members]
        lines += ["} {", "  $group addInst [$block findInst $name]", "}"]
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")

    print(f"pass-through band {band_top:.3f} um, {len(placements)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
