#!/usr/bin/env python3
"""Static drop of the slot's grid at the lanes' supply pins, from a resistor mesh.

A planning estimate for sizing straps, not a check. Each lane draws its
current at the middle of its M6 pins, as the sign-off drop analysis does.
"""

import argparse
import json
import math
import os
import sys
from pathlib import Path

# One thread: the mesh is small
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import LANE_CORE_MARGIN, STRAPS  # noqa: E402

# Sheet resistance (ohm per square) and resistance of one via cut (ohm), as
# the sign-off drop analysis sets them
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401}
CUT_OHMS = {("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}

# Cut size of the kit and the cut pitch that the grid scripts ask for (um)
CUT = {("M6", "M7"): (0.032, 0.078), ("M7", "M8"): (0.032, 0.078), ("M8", "M9"): (0.040, 0.114)}


def cuts(lower, upper, widths):
    size, pitch = CUT[(lower, upper)]
    per_side = [math.floor((widths[layer] - size) / pitch + 1e-9) + 1 for layer in (lower, upper)]
    return per_side[0] * per_side[1]


def strap_centres(strap, start, end, net):
    """Centres of one net's straps between start and end. VSS is the first strap of a pair."""
    first = strap["offset"] + (strap["width"] + strap["spacing"] if net == "VDD" else 0.0)
    index = math.ceil((start - first) / strap["pitch"] - 1e-9)
    centres = []
    while first + index * strap["pitch"] <= end + 1e-9:
        centres.append(first + index * strap["pitch"])
        index += 1
    return centres


class Mesh:
    def __init__(self):
        self.nodes = {}
        self.edges = []          # (node, node, conductance)
        self.to_supply = []      # (node, conductance)

    def node(self, key):
        return self.nodes.setdefault(key, len(self.nodes))

    def resistor(self, a, b, ohms):
        self.edges.append((self.node(a), self.node(b), 1.0 / ohms))

    def chain(self, keys, positions, ohms_per_um):
        order = sorted(range(len(keys)), key=lambda i: positions[i])
        for i, j in zip(order, order[1:]):
            length = positions[j] - positions[i]
            if length > 1e-9:
                self.resistor(keys[i], keys[j], ohms_per_um * length)


def build(plan, straps, net, lane_amps):
    die_width, die_height = plan["die"][2], plan["die"][3]
    widths = {layer: straps[layer]["width"] for layer in ("M6", "M7", "M8", "M9")}
    mesh = Mesh()
    m7_x = strap_centres(straps["M7"], 0.0, die_width, net)
    m8_y = strap_centres(straps["M8"], 0.0, die_height, net)
    m9_x = strap_centres(straps["M9"], 0.0, die_width, net)
    m7_nodes = {x: [] for x in m7_x}
    currents = {}

    # Lane pins on M6, with the lane's current at the middle of every pin
    for lane in plan["macros"]:
        name = lane["name"]
        left = lane["x"] + LANE_CORE_MARGIN
        right = lane["x"] + lane["width"] - LANE_CORE_MARGIN
        middle = lane["x"] + lane["width"] / 2
        bottom = lane["y"] + LANE_CORE_MARGIN
        pins = strap_centres(straps["M6"], 0.0, lane["height"] - 2 * LANE_CORE_MARGIN, net)
        currents[mesh.node(("lane", name))] = lane_amps
        for pin in pins:
            y = bottom + pin
            crossings = [x for x in m7_x if left + widths["M7"] / 2 <= x <= right - widths["M7"] / 2]
            keys = [("M6", x, y) for x in crossings] + [("lane", name)]
            mesh.chain(keys, crossings + [middle], SHEET["M6"] / widths["M6"])
            for x in crossings:
                mesh.resistor(("M6", x, y), ("M7", x, y), CUT_OHMS[("M6", "M7")] / cuts("M6", "M7", widths))
                m7_nodes[x].append(y)

    # M7 straps over the whole height, joined to M8 at every crossing
    for x in m7_x:
        ys = sorted(set(m7_nodes[x] + m8_y))
        mesh.chain([("M7", x, y) for y in ys], ys, SHEET["M7"] / widths["M7"])
        for y in m8_y:
            mesh.resistor(("M7", x, y), ("M8", x, y), CUT_OHMS[("M7", "M8")] / cuts("M7", "M8", widths))

    # M8 straps, fed from M9 at every crossing; M9 is the supply
    for y in m8_y:
        xs = sorted(set(m7_x + m9_x))
        mesh.chain([("M8", x, y) for x in xs], xs, SHEET["M8"] / widths["M8"])
        for x in m9_x:
            node = mesh.node(("M8", x, y))
            mesh.to_supply.append((node, cuts("M8", "M9", widths) / CUT_OHMS[("M8", "M9")]))
    return mesh, currents


def solve(mesh, currents, tolerance, iterations):
    """Node voltages below the supply, by conjugate gradients with a diagonal preconditioner."""
    size = len(mesh.nodes)
    a, b, g = (np.array(column) for column in zip(*mesh.edges))
    a, b = a.astype(int), b.astype(int)
    diagonal = np.bincount(a, g, size) + np.bincount(b, g, size)
    supply_nodes, supply_g = (np.array(column) for column in zip(*mesh.to_supply))
    diagonal += np.bincount(supply_nodes.astype(int), supply_g, size)

    def product(v):
        return diagonal * v - np.bincount(a, g * v[b], size) - np.bincount(b, g * v[a], size)

    load = np.zeros(size)
    for node, amps in currents.items():
        load[node] = amps
    drop = np.zeros(size)
    residual = load.copy()
    z = residual / diagonal
    direction = z.copy()
    rz = residual @ z
    for step in range(iterations):
        q = product(direction)
        alpha = rz / (direction @ q)
        drop += alpha * direction
        residual -= alpha * q
        if np.linalg.norm(residual) <= tolerance * np.linalg.norm(load):
            return drop, step + 1
        z = residual / diagonal
        rz, previous = residual @ z, rz
        direction = z + (rz / previous) * direction
    sys.exit(f"ir_estimate: no convergence in {iterations} iterations "
             f"(residual {np.linalg.norm(residual) / np.linalg.norm(load):.2e} of the load)")


def parse_strap(text):
    layer, _, values = text.partition("=")
    numbers = values.split(",")
    if layer not in STRAPS or len(numbers) != 4:
        raise argparse.ArgumentTypeError(f"expected LAYER=width,spacing,pitch,offset with a layer of {sorted(STRAPS)}")
    return layer, dict(zip(("width", "spacing", "pitch", "offset"), map(float, numbers)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="floorplan.json of the slot, for the die and the lanes")
    parser.add_argument("--lane-mw", type=float, required=True, help="power of one lane on the workload")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--net", choices=["VDD", "VSS"], action="append",
                        help="net to solve (default both)")
    parser.add_argument("--strap", type=parse_strap, action="append", default=[],
                        help="LAYER=width,spacing,pitch,offset in um, in place of the flow's own "
                             "(M6 is the lane's supply pins, offset from the lane's core)")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="calibration factor that multiplies every drop")
    parser.add_argument("--measured-mv", type=float,
                        help="sign-off's worst drop for this plan; prints the calibration factor")
    parser.add_argument("--tolerance", type=float, default=1e-9)
    parser.add_argument("--iterations", type=int, default=20000)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    straps = {layer: dict(values) for layer, values in STRAPS.items()}
    for layer, values in args.strap:
        straps[layer] = values
    lane_amps = args.lane_mw / 1000 / args.volts
    for lower, upper in CUT:
        print(f"ir_estimate: {lower}-{upper} via {cuts(lower, upper, {k: v['width'] for k, v in straps.items()})} cuts")

    worst = (0.0, "", "")
    for net in args.net or ["VDD", "VSS"]:
        mesh, currents = build(plan, straps, net, lane_amps)
        drop, steps = solve(mesh, currents, args.tolerance, args.iterations)
        print(f"ir_estimate: {net}: {len(mesh.nodes)} nodes, {len(mesh.edges)} resistors, {steps} iterations")
        for lane in plan["macros"]:
            millivolts = 1000 * args.scale * drop[mesh.nodes[("lane", lane["name"])]]
            print(f"ir_estimate: {net} {lane['name']:18s} {millivolts:7.3f} mV {100 * millivolts / 1000 / args.volts:6.3f} %")
            worst = max(worst, (millivolts, net, lane["name"]))
    millivolts, net, name = worst
    print(f"ir_estimate: worst {millivolts:.3f} mV, {100 * millivolts / 1000 / args.volts:.3f} % of {args.volts} V "
          f"({net} at {name}, scale {args.scale})")
    if args.measured_mv:
        print(f"ir_estimate: calibration factor {args.measured_mv / millivolts * args.scale:.4f}")


if __name__ == "__main__":
    main()
