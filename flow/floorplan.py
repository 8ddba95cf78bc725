#!/usr/bin/env python3
"""Floorplan of vfpu_lane and vfpu_slot, derived from the synthesized netlist and the LEFs.

We size the lane from its own cell area and the slot from the lane's outline,
place the macros and the ports by the data flow, and write Tcl that the
floorplan stage sources, with a JSON record that the placement check reads.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Kit grids (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
TOP_GRID = 0.192          # common pitch of M4, M5, M6 and M7 tracks

# Slot outline
LANE_COLUMNS = 2
STRIP_WIDTH = 40.0
CHANNEL = 12.0
EDGE_MARGIN = 12.0
ASPECT = 1.3

# Lane outline
UTILIZATION = 0.52
LANE_CORE_MARGIN = 1.08
TAP_DISTANCE = 25.0

# Macros and their keep-outs
MACRO_HALO_X = 2.0
MACRO_HALO_Y = 2.16
PIN_CHANNEL = 18.0        # rows of at least 14 um between halos, so they get taps
TOP_HALO_X = 1.0          # lanes in the slot: rails stop short of their edges
TOP_HALO_Y = 1.08

# Power straps, shared with the grid scripts
STRAPS = {
    "M5": {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.300},
    "M6": {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 0.513},
    "M7": {"width": 0.544, "spacing": 0.384, "pitch": 5.4, "offset": 2.0},
    "M8": {"width": 1.6, "spacing": 1.6, "pitch": 10.8, "offset": 4.0},
    "M9": {"width": 1.6, "spacing": 1.6, "pitch": 10.8, "offset": 4.0},
}

# Lane ports by interface, north to south along the west edge
LANE_PORT_GROUPS = [
    ("micro-op", r"uop_"),
    ("load", r"load_"),
    ("operand b out", r"b_out"),
    ("operand b in", r"b_in"),
    ("result", r"result_"),
    ("reset and scan", r"rst_n|scan_"),
]

SCAN_FLOP_OF = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_down(value, grid, offset=0.0):
    return math.floor((value - offset) / grid + 1e-9) * grid + offset


def snap_up(value, grid, offset=0.0):
    return math.ceil((value - offset) / grid - 1e-9) * grid + offset


def snap_near(value, grid, offset=0.0):
    return round((value - offset) / grid) * grid + offset


def um(value):
    return round(value, 4)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)( \w+)?", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).strip() if kind else "CORE",
            }
    return masters


class Netlist:
    """A flat structural Verilog module: its ports and its cell instances."""

    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"floorplan: module {top} not found in {path}")
        body = module.group(1)
        self.ports = []
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
            for name in (n.strip() for n in names.split(",")):
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports.append((f"{name}[{bit}]", direction))
                else:
                    self.ports.append((name, direction))
        self.instances = []
        for master, name, pins in re.findall(
                r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins, re.S):
                connections[pin] = [n.strip() for n in nets.strip("{} ").split(",") if n.strip()]
            self.instances.append((master, name.lstrip("\\"), connections))

    def port_names(self):
        return {name for name, _ in self.ports}


def cell_area(netlist, masters):
    """Standard-cell area with every flop counted at the size of its scan twin."""
    area, flops, missing = 0.0, 0, set()
    for master, _, _ in netlist.instances:
        if master not in masters:
            missing.add(master)
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_FLOP_OF:
            master = f"{SCAN_FLOP_OF[base]}_ASAP7_75t_{flavour}"
            flops += 1
        area += masters[master]["width"] * masters[master]["height"]
    if missing:
        sys.exit(f"floorplan: no LEF for {sorted(missing)[:5]}")
    return area, flops


def strap_free_tracks(start, end, core_start, layer, pitch, offset, clearance=0.6):
    """Track positions between start and end that keep clear of the layer's straps."""
    strap = STRAPS[layer]
    tracks, x = [], snap_up(start, pitch, offset)
    while x <= end:
        phase = (x - core_start - strap["offset"]) % strap["pitch"]
        pair = 2 * strap["width"] + strap["spacing"]
        if clearance < phase < strap["pitch"] - pair - clearance:
            tracks.append(x)
        x += pitch
    return tracks


def spread(positions, count):
    if count > len(positions):
        sys.exit(f"floorplan: {count} pins but only {len(positions)} tracks")
    step = len(positions) / count
    return [positions[int(step * (i + 0.5))] for i in range(count)]


def grid_settings_tcl(levels):
    lines = ["# Strap geometry, written by flow/floorplan.py"]
    for layer in levels:
        for key, value in STRAPS[layer].items():
            lines.append(f"set strap({layer},{key}) {value}")
    return "\n".join(lines) + "\n"


def plan_lane(args, masters):
    netlist = Netlist(args.netlist, "vfpu_lane")
    cells, flops = cell_area(netlist, masters)
    macros = [(name, master, pins) for master, name, pins in netlist.instances
              if masters[master]["class"].startswith("BLOCK")]
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for _, m, _ in macros)
    # Taps are estimated for a lane of about 160 x 60 um, two end caps and a
    # tap every TAP_DISTANCE in each row. The placement check measures them.
    tap = masters["TAPCELL_ASAP7_75t_R"]
    rows_estimate = 60 / ROW_HEIGHT
    taps = rows_estimate * (2 + math.ceil(160 / TAP_DISTANCE)) * tap["width"] * tap["height"]
    core_area = (cells + taps + macro_area) / UTILIZATION

    # Lane height from the slot's aspect: the slot is STRIP + 2 lanes + CHANNEL
    # wide and rows x lane + (rows - 1) x CHANNEL + 2 x EDGE_MARGIN tall, so
    # lane width = a x lane height + b, and the core area fixes the height.
    rows = args.lanes // LANE_COLUMNS
    a = ASPECT * rows / LANE_COLUMNS
    b = (ASPECT * ((rows - 1) * CHANNEL + 2 * EDGE_MARGIN) - STRIP_WIDTH
         - (LANE_COLUMNS - 1) * CHANNEL) / LANE_COLUMNS
    def core_for(height):
        return (a * height + b - 2 * LANE_CORE_MARGIN) * (height - 2 * LANE_CORE_MARGIN)
    low, high = 10.0, 500.0
    while high - low > 1e-6:
        middle = (low + high) / 2
        if core_for(middle) < core_area:
            low = middle
        else:
            high = middle
    core_height = snap_near(low - 2 * LANE_CORE_MARGIN, ROW_HEIGHT)
    core_width = snap_up(core_area / core_height, SITE_WIDTH)
    tallest = max(masters[m]["height"] for _, m, _ in macros) + 2 * MACRO_HALO_Y
    if core_height < tallest:
        sys.exit(f"floorplan: a core {core_height:.2f} um tall can't hold the macros")
    die = [0.0, 0.0, um(core_width + 2 * LANE_CORE_MARGIN), um(core_height + 2 * LANE_CORE_MARGIN)]
    core = [LANE_CORE_MARGIN, LANE_CORE_MARGIN, um(LANE_CORE_MARGIN + core_width), um(LANE_CORE_MARGIN + core_height)]

    # Macros: the one whose pins meet the most ports stands nearest the west
    # edge with its pins facing it; the others face each other across a
    # shared channel, east of it.
    ports = netlist.port_names()
    def port_pins(entry):
        return sum(1 for nets in entry[2].values() for net in nets if net in ports)
    ranked = sorted(macros, key=lambda entry: (-port_pins(entry), entry[0]))
    placements = []
    x = core[0] + PIN_CHANNEL
    orientations = ["R0", "MY", "R0"] + ["R0"] * max(0, len(ranked) - 3)
    for index, (name, master, _) in enumerate(ranked):
        width, height = masters[master]["width"], masters[master]["height"]
        y = snap_down(core[3] - height, TOP_GRID)
        placements.append({"name": name, "master": master, "x": um(snap_near(x, SITE_WIDTH)),
                           "y": um(y), "width": width, "height": height,
                           "orientation": orientations[index],
                           "port_pins": port_pins(ranked[index])})
        gap = 2 * MACRO_HALO_X if orientations[index] == "R0" and index == 0 else PIN_CHANNEL
        x += width + gap

    # Signal ports on the west edge, grouped by interface
    signal_ports = [name for name, _ in netlist.ports if name != "clk"]
    groups, placed = [], set()
    for label, pattern in LANE_PORT_GROUPS:
        members = [p for p in signal_ports if re.match(pattern, p) and p not in placed]
        placed.update(members)
        groups.append((label, members))
    stray = [p for p in signal_ports if p not in placed]
    if stray:
        sys.exit(f"floorplan: ports in no interface group: {stray[:8]}")
    tracks = [t for t in (snap_up(die[3] - 1.0, M4_PITCH, M4_OFFSET) - i * M4_PITCH
                          for i in range(int((die[3] - 2.0) / M4_PITCH))) if t > 1.0]
    gap_tracks = 8
    usable = len(tracks) - gap_tracks * (len(groups) - 1)
    total = sum(len(members) for _, members in groups)
    pins, cursor = [], 0
    for label, members in groups:
        band = max(len(members), int(usable * len(members) / total))
        for port, y in zip(sorted(members, key=port_order), spread(tracks[cursor:cursor + band], len(members))):
            pins.append({"port": port, "layer": "M4", "x": 0.0, "y": um(y), "edge": "west", "group": label})
        cursor += band + gap_tracks

    # Clock at the middle of the south edge, between M5 straps
    middle = (die[0] + die[2]) / 2
    free = strap_free_tracks(middle - 3, middle + 3, core[0], "M5", M5_PITCH, M5_OFFSET)
    clock_x = min(free, key=lambda t: abs(t - middle))
    pins.append({"port": "clk", "layer": "M5", "x": um(clock_x), "y": 0.0, "edge": "south", "group": "clock"})

    return {
        "level": "lane", "design": "vfpu_lane", "die": die, "core": core,
        "utilization_target": UTILIZATION,
        "cell_area": um(cells), "scan_flops": flops, "tap_area_estimate": um(taps),
        "macro_area": um(macro_area), "core_area": um(core_width * core_height),
        "utilization_at_floorplan": um((cells + taps + macro_area) / (core_width * core_height)),
        "macro_halo": [MACRO_HALO_X, MACRO_HALO_Y], "macros": placements, "pins": pins,
        "routing_layers": ["M1", "M6"], "supply_pin_layer": "M6",
        "tap_distance": TAP_DISTANCE, "lanes": args.lanes,
    }


def port_order(port):
    """Bus bits in ascending order, then by name."""
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def plan_top(args, masters):
    netlist = Netlist(args.netlist, "vfpu_slot")
    lane = masters["vfpu_lane"]
    cells, flops = cell_area(netlist, masters)
    lanes = [(name, pins) for master, name, pins in netlist.instances if master == "vfpu_lane"]
    if len(lanes) != args.lanes:
        sys.exit(f"floorplan: {len(lanes)} lanes in the netlist, {args.lanes} expected")
    lanes.sort(key=lambda entry: [int(n) for n in re.findall(r"\d+", entry[0])] or [0])
    rows = args.lanes // LANE_COLUMNS

    # Lanes in rows of two east of the strip, on the common track grid so that
    # their pins and straps land on the slot's tracks. The pitches are rounded
    # down, so that no channel exceeds CHANNEL.
    pitch_x = snap_down(lane["width"] + CHANNEL, TOP_GRID)
    pitch_y = snap_down(lane["height"] + CHANNEL, TOP_GRID)
    channel = min(pitch_x - lane["width"], pitch_y - lane["height"])
    strip = snap_near(STRIP_WIDTH, TOP_GRID)
    margin = snap_up(EDGE_MARGIN, TOP_GRID)
    width = um(strip + (LANE_COLUMNS - 1) * pitch_x + lane["width"])
    height = um(2 * margin + (rows - 1) * pitch_y + lane["height"])
    die = [0.0, 0.0, snap_up(width, TOP_GRID), snap_up(height, TOP_GRID)]
    core = [0.0, 0.0, die[2], die[3]]
    # Lane origins count up from the south margin, so that they stay on the
    # grid; the lane's height is no multiple of it, and origins counted down
    # from the north edge put every lane pin off the M4 tracks.
    def lane_bottom(row):
        return margin + (rows - 1 - row) * pitch_y

    placements = []
    for index, (name, _) in enumerate(lanes):
        row, column = divmod(index, LANE_COLUMNS)
        placements.append({"name": name, "master": "vfpu_lane", "orientation": "R0",
                           "x": um(strip + column * pitch_x),
                           "y": um(lane_bottom(row)),
                           "width": lane["width"], "height": lane["height"], "port_pins": 0})

    # West edge: each lane row's load and result words beside that row, and
    # the issue port with the shared load and result controls in the middle
    ports = [name for name, _ in netlist.ports]
    pins = []
    def lane_word(port):
        match = re.match(r"(load_data|result_data|result_flags)\[(\d+)\]$", port)
        if not match:
            return None
        bits = 8 if match.group(1) == "result_flags" else 64
        return int(match.group(2)) // bits
    bands = []
    for row in range(rows):
        top = lane_bottom(row) + lane["height"]
        members = [p for p in ports if lane_word(p) is not None and lane_word(p) // LANE_COLUMNS == row]
        bands.append((f"lane row {row}", top - lane["height"], top, members))
    # The shared ports take the row channel nearest the middle of the west
    # edge. With an odd number of rows the middle lies beside a lane row,
    # whose band is already full of that row's words.
    central = [p for p in ports if re.match(r"issue_|load_|result_|rst_n$", p) and lane_word(p) is None]
    gaps = [lane_bottom(row) for row in range(rows - 1)]
    gap_top = min(gaps, key=lambda top: abs(top - channel / 2 - die[3] / 2)) if gaps else die[3] / 2 + channel / 2
    bands.append(("issue and controls", gap_top - channel + 0.5, gap_top - 0.5, central))
    for label, low, high, members in bands:
        tracks = [snap_up(low, M4_PITCH, M4_OFFSET) + i * M4_PITCH
                  for i in range(int((high - low) / M4_PITCH))]
        for port, y in zip(sorted(members, key=port_order), spread(tracks, len(members))):
            pins.append({"port": port, "layer": "M4", "x": 0.0, "y": um(y), "edge": "west", "group": label})

    # South edge under the strip: register interface, then scan
    south = [p for p in ports if re.match(r"s_axi_|axi_rst_n$", p)]
    south += [p for p in ports if re.match(r"scan_", p)]
    tracks = strap_free_tracks(1.0, strip - 1.0, core[0], "M5", M5_PITCH, M5_OFFSET)
    for port, x in zip(south, spread(tracks, len(south))):
        group = "scan" if port.startswith("scan_") else "register interface"
        pins.append({"port": port, "layer": "M5", "x": um(x), "y": 0.0, "edge": "south", "group": group})

    # Clocks at the northeast corner
    tracks = strap_free_tracks(die[2] - 8.0, die[2] - 1.0, core[0], "M5", M5_PITCH, M5_OFFSET)
    for port, x in zip(["axi_clk", "clk"], [tracks[0], tracks[-1]]):
        pins.append({"port": port, "layer": "M5", "x": um(x), "y": die[3], "edge": "north", "group": "clock"})

    placed = {pin["port"] for pin in pins}
    stray = [p for p in ports if p not in placed]
    if stray:
        sys.exit(f"floorplan: ports in no interface group: {stray[:8]}")

    # Channel blockages
    # Top logic stays in the strip. The blockages over the margins and the
    # channels are hard up to legal placement and soft afterwards, so that
    # repair may put buffers on the long nets between the east lanes and the
    # strip there.
    blockages = []
    for row in range(rows + 1):
        high = die[3] if row == 0 else placements[(row - 1) * LANE_COLUMNS]["y"]
        low = placements[row * LANE_COLUMNS]["y"] + lane["height"] if row < rows else 0.0
        if high - low > 0.01:
            blockages.append([um(strip), um(low), um(die[2]), um(high)])
    for row in range(rows):
        bottom = placements[row * LANE_COLUMNS]["y"]
        for column in range(LANE_COLUMNS - 1):
            left = strip + column * pitch_x + lane["width"]
            blockages.append([um(left), um(bottom), um(left + pitch_x - lane["width"]), um(bottom + lane["height"])])

    strip_area = strip * die[3]
    return {
        "level": "top", "design": "vfpu_slot", "die": [um(v) for v in die], "core": [um(v) for v in core],
        "cell_area": um(cells), "scan_flops": flops, "strip_width": um(strip), "channel": um(channel),
        "channels": [um(pitch_x - lane["width"]), um(pitch_y - lane["height"])], "channel_limit": CHANNEL,
        "edge_margin": um(margin), "aspect": um(die[2] / die[3]),
        "strip_utilization": um(cells / strip_area),
        "macro_halo": [TOP_HALO_X, TOP_HALO_Y], "macros": placements, "pins": pins,
        "blockages": blockages, "routing_layers": ["M1", "M7"], "supply_pin_layer": "M9", "tap_distance": TAP_DISTANCE,
        "lanes": args.lanes,
    }


def write_tcl(plan, folder):
    die, core = plan["die"], plan["core"]
    (folder / "outline.tcl").write_text(
        "# Die and core, written by flow/floorplan.py\n"
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}\n")
    lines = ["# Macro placement, written by flow/floorplan.py"]
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orientation']} -exact")
    lines.append(f"set macro_halo {{{plan['macro_halo'][0]} {plan['macro_halo'][1]}}}")
    (folder / "macros.tcl").write_text("\n".join(lines) + "\n")
    lines = ["# Port placement, written by flow/floorplan.py"]
    for pin in plan["pins"]:
        lines.append(f"place_pin -pin_name {{{pin['port']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']} {pin['y']}}} -force_to_die_boundary")
    (folder / "pins.tcl").write_text("\n".join(lines) + "\n")
    lines = ["# Placement blockages, written by flow/floorplan.py"]
    for box in plan.get("blockages", []):
        lines.append(f"create_blockage -region {{{' '.join(map(str, box))}}}")
    (folder / "blockages.tcl").write_text("\n".join(lines) + "\n")
    layers = ["M5", "M6"] if plan["level"] == "lane" else ["M5", "M6", "M7", "M8", "M9"]
    (folder / "straps.tcl").write_text(grid_settings_tcl(layers))
    (folder / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the Tcl and JSON")
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    plan = plan_lane(args, masters) if args.level == "lane" else plan_top(args, masters)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, folder)
    summary = {k: plan[k] for k in ("die", "core", "cell_area") if k in plan}
    print(f"floorplan: {plan['design']} {json.dumps(summary)}")
    if plan["level"] == "lane":
        print(f"floorplan: utilization at the floorplan {plan['utilization_at_floorplan']:.3f}, "
              f"{plan['scan_flops']} flops counted as scan flops")


if __name__ == "__main__":
    main()
