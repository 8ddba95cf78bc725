#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of its level."""

import argparse
import json
import re
import sys

sys.dont_write_bytecode = True
from floorplan import read_lef_masters  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UPRIGHT = {"N", "S", "FN", "FS"}          # R0, R180, MY, MX


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section, re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in (re.split(r"\n\s*- ", section.group(1)) if section else []):
        words = block.strip().lstrip("- ").split()
        if not words:
            continue
        name = words[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            pins[name] = (layer.group(1) if layer else None, int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wire_layers = set()
    for block in (re.split(r"\n\s*- ", section.group(1)) if section else []):
        words = block.strip().lstrip("- ").split(None, 1)
        if not words:
            continue
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        nets[words[0].replace("\\", "")] = terms
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", block))
    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(1)))
    return units, die, components, pins, nets, wire_layers, special_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--first-chain", type=int, required=True, help="index of the level's first scan chain")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--utilization", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="allowed utilization after placement, as fractions")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    masters = read_lef_masters(args.lef)
    _, die, components, pins, nets, wire_layers, special_layers = read_def(args.def_file)
    faults, notes = [], []

    # Utilization: cells, taps and macros over the core
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in components.values():
        if master not in masters:
            faults.append(f"no LEF for {master}")
            continue
        if not re.match(r"(FILLER|DECAP)", master):
            used += masters[master]["width"] * masters[master]["height"]
    utilization = used / core_area
    notes.append(f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core")
    if args.utilization and not args.utilization[0] <= utilization <= args.utilization[1]:
        faults.append(f"utilization {100 * utilization:.1f}% outside "
                      f"{100 * args.utilization[0]:.0f} to {100 * args.utilization[1]:.0f}%")

    # Macros: place, orientation and keep-out
    halo_x, halo_y = plan["macro_halo"]
    keep_outs = []
    for macro in plan["macros"]:
        placed = components.get(macro["name"])
        if not placed:
            faults.append(f"macro {macro['name']} is missing")
            continue
        master, x, y, orient = placed
        if orient not in UPRIGHT:
            faults.append(f"macro {macro['name']} is turned ({orient})")
        if abs(x - macro["x"]) > 0.001 or abs(y - macro["y"]) > 0.001:
            faults.append(f"macro {macro['name']} at ({x}, {y}), planned ({macro['x']}, {macro['y']})")
        width, height = masters[master]["width"], masters[master]["height"]
        keep_outs.append((macro["name"], x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = 0
    for name, (master, x, y, _) in components.items():
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        width, height = masters[master]["width"], masters[master]["height"]
        for macro, left, bottom, right, top in keep_outs:
            if x < right - 1e-6 and x + width > left + 1e-6 and y < top - 1e-6 and y + height > bottom + 1e-6:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the keep-out of {macro}")
    notes.append(f"{len(keep_outs)} macros, {intruders} cells in their keep-outs")

    # Channels between hardened blocks
    if "channel_limit" in plan:
        blocks = [(x, y, x + masters[master]["width"], y + masters[master]["height"])
                  for master, x, y, _ in components.values()
                  if masters.get(master, {}).get("class", "").startswith("BLOCK")]
        widest = 0.0
        for left, bottom, right, top in blocks:
            gaps = [other[0] - right for other in blocks if other[0] >= right - 1e-6
                    and other[1] < top and bottom < other[3]]
            gaps += [other[1] - top for other in blocks if other[1] >= top - 1e-6
                     and other[0] < right and left < other[2]]
            if gaps:
                widest = max(widest, min(gaps))
        notes.append(f"widest channel between blocks {widest:.3f} um")
        if widest > plan["channel_limit"] + 1e-6:
            faults.append(f"a channel of {widest:.3f} um, over {plan['channel_limit']} um")

    # Ports on their planned edges and layers
    edge_of = {"west": lambda x, y: abs(x - die[0]) < 0.5, "east": lambda x, y: abs(x - die[2]) < 0.5,
               "south": lambda x, y: abs(y - die[1]) < 0.5, "north": lambda x, y: abs(y - die[3]) < 0.5}
    for pin in plan["pins"]:
        placed = pins.get(pin["port"])
        if not placed:
            faults.append(f"port {pin['port']} is not placed")
            continue
        layer, x, y = placed
        if not edge_of[pin["edge"]](x, y):
            faults.append(f"port {pin['port']} at ({x}, {y}) is off the {pin['edge']} edge")
        if layer != pin["layer"]:
            faults.append(f"port {pin['port']} on {layer}, planned {pin['layer']}")
    stray = set(pins) - {pin["port"] for pin in plan["pins"]} - {"VDD", "VSS"}
    if stray:
        faults.append(f"ports outside the plan: {sorted(stray)[:5]}")
    notes.append(f"{len(plan['pins'])} ports on their planned edges checked")

    # Routing layers
    lowest, highest = (LAYER_ORDER.index(layer) for layer in plan["routing_layers"])
    supply = LAYER_ORDER.index(plan["supply_pin_layer"])
    signal_pins = {layer for name, (layer, _, _) in pins.items() if layer and name not in ("VDD", "VSS")}
    for layer in wire_layers | signal_pins:
        if not lowest <= LAYER_ORDER.index(layer) <= highest:
            faults.append(f"signal wires or pins on {layer}, outside {'-'.join(plan['routing_layers'])}")
    for layer in special_layers:
        if LAYER_ORDER.index(layer) > supply:
            faults.append(f"supply wires on {layer}, above {plan['supply_pin_layer']}")

    # Scan chains: each from scan_in[k] through SI and QN to scan_out[k]
    loads_of = {}
    driver_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                driver_of[(inst, pin)] = net
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, *_) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    seen = set()
    lengths = []
    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        inputs, ports, pending, visited = [], set(), [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.add(pin)
                elif pin == "SI":
                    inputs.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]):
                    pending.append(driver_of.get((inst, "Y")))
        return inputs, ports

    for index in range(args.first_chain, args.first_chain + args.chains):
        net = next((n for n, terms in nets.items() if ("PIN", f"scan_in[{index}]") in terms), None)
        length, ended = 0, False
        while net is not None:
            following, ports = reach(net)
            if f"scan_out[{index}]" in ports and not following:
                ended = True
                break
            if len(following) != 1:
                break
            inst = following[0]
            if inst in seen:
                faults.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            length += 1
            net = driver_of.get((inst, "QN"))
        if not ended:
            faults.append(f"chain {index} is broken after {length} flops")
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {plan['design']} {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
