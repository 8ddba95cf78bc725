#!/usr/bin/env python3
"""Hand-off folder: the layout views and written constraints of each level,
then its timing, power and IR, and cell reports with the sign-off runs'
figures, a summary of their key figures and a checksum list."""

import argparse
import hashlib
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

SETUP_HOLD = re.compile(r"^Worst setup slack (-?[0-9.]+) ps, worst hold slack (-?[0-9.]+) ps$", re.M)
CLOCK_ROW = re.compile(r"^(\S+)\s+(registers|macro pins|lane pins)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s", re.M)
LATENCY_ROW = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", re.M)
DROP_ROW = re.compile(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+) (\S+) (\S+) ([0-9.]+) ([0-9.]+)$", re.M)
RUN_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", re.M)
DRAWN = re.compile(r"^Power drawn from the grid: ([0-9.]+) mW$", re.M)
SLVT = re.compile(r"^SLVT share: ([0-9.]+)% by cell count, ([0-9.]+)% by cell area\.", re.M)
WITHDRAWN = re.compile(r"^Withdrawn cells \(kit cells outside the restricted list\): (\d+) instances$", re.M)
SCAN_CHAIN = re.compile(r"^scan_chains: \S+ chain (\d+): (\d+) flops, (\d+) inversions, in (.+)$", re.M)
SCAN_TOTAL = re.compile(r"^scan_chains: \S+ (\d+) chains, (\d+) of (\d+) scan flops$", re.M)
BUDGET_HEAD = re.compile(r"^Corner (\S+), functional mode", re.M)
SHIFT_TOTAL = re.compile(r"^handoff shift (\S+) (\S+): flops (\d+), timed (\d+), untimed (\d+)$", re.M)
SHIFT_VIEWS = re.compile(r"^handoff shift \S+ \S+ views: .*inputs checked (\d+) of (\d+), outputs launched (\d+) of (\d+)$", re.M)
EDGES_ROW = re.compile(r"^(\S+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+)$", re.M)
BUDGET_REFERENCE = re.compile(r"^  (\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+)  (\S+)$", re.M)
DENSITY_RATE = re.compile(r"^DensityRate\s+(\d+)", re.M)
CLEAN_ROW = re.compile(r"^(func|shift)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", re.M)

# Why the flow's figures differ from the sign-off run's, by figure
POWER_NOTE = [
    "Both come from the testbench's workload run on the routed netlists at the typical corner, over the",
    "whole run, with 3 mW added to each register file macro. The sign-off command runs its own",
    "simulation. Its lane figure is that of the lane at dut.g_lane[0].u_lane, which the slot's run then",
    "counts for each of its lanes, where the flow gives each lane instance its own run.",
]
DROP_NOTE = [
    "Neither sign-off configuration names supply sources (power.sources), so both analyses feed each",
    "net over the level's own pins on their top layer. The flow's analysis takes the platform's",
    "resistance table, with M8 and M9 scaled from M7 as flow/handoff.mk says, and draws each macro's",
    "current (a register file macro in the lane, a whole lane at the top) at a single node near the",
    "macro's centre (see the macro table below). The sign-off command takes the kit's resistances for",
    "every layer, whatever the flow sets, and draws each macro's current through its supply pins.",
]


def fail(message):
    sys.exit(f"collect: FAIL {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def find(pattern, text, path, what):
    match = pattern.search(text)
    if not match:
        fail(f"{path} has no {what}")
    return match


def pairs(values, option):
    result = []
    for value in values:
        if "=" not in value:
            fail(f"{option} {value} is not NAME=FILE")
        result.append(tuple(value.split("=", 1)))
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_files(args):
    copies = pairs(args.copy, "--copy")
    for folder in sorted({Path(destination).parts[0] for destination, _ in copies}):
        shutil.rmtree(args.out / folder, ignore_errors=True)
    for destination, source in copies:
        source = Path(source)
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"{source} is missing or empty")
        target = args.out / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    print(f"collect: {len(copies)} files copied to {args.out}")


def signoff_configuration(path):
    """The drop limit of a sign-off configuration and whether it names
    supply sources, the file that it includes taken first."""
    try:
        configuration = tomllib.loads(read(path))
        included = tomllib.loads(read(configuration["include"])) if "include" in configuration else {}
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    limit = {**included.get("limits", {}), **configuration.get("limits", {})}.get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        fail(f"{path} gives no ir_drop_pct limit")
    sources = "sources" in included.get("power", {}) or "sources" in configuration.get("power", {})
    return limit, sources


def signoff_figures(level, path, layout, configuration):
    """The sign-off run's published figures for this level, from a run on
    the handed-off layout, and the level's drop limit."""
    if not Path(path).is_file():
        fail(f"{level} has no sign-off report at {path}")
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "ir_drop_pct", "ir_drop_mv", "setup_slack_ns", "hold_slack_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    if sha256(layout) not in report.get("inputs", {}).values():
        fail(f"{path} was not made on {layout}, whose content it does not list among its inputs")
    limit, sources = signoff_configuration(configuration)
    if sources:
        fail(f"{configuration} names supply sources, which the flow's drop analysis does not take")
    return {
        "path": path,
        "verdict": report.get("verdict", "no verdict"),
        "version": report.get("version", "unknown version"),
        "figures": {name: figures[name] for name in wanted},
        "limit": limit,
        "configuration": configuration,
    }


def report(args):
    release = f"release {args.release}"
    summary = [f"Hand-off figures, {release}", ""]
    timing = {}
    for level, path in pairs(args.timing, "--timing"):
        timing.setdefault(level, []).append(path)
    constraints = dict(pairs(args.constraints, "--constraints"))
    layouts = dict(pairs(args.layout, "--layout"))
    configurations = dict(pairs(args.configuration, "--configuration"))
    signoff = {}
    for level, path in pairs(args.signoff, "--signoff"):
        if level not in layouts or level not in configurations:
            fail(f"{level} needs --layout and --configuration")
        signoff[level] = signoff_figures(level, path, layouts[level], configurations[level])

    # Timing, one report per level
    for level, reports in timing.items():
        if level not in constraints:
            fail(f"no read-back section for {level}")
        rows = []
        clocks = []
        latencies = []
        for path in reports:
            text = read(path)
            head = find(re.compile(r"^\S+ timing, mode (\S+), corner (\S+)$", re.M), text, path, "title line")
            setup, hold = find(SETUP_HOLD, text, path, "worst slack line").groups()
            rows.append((head.group(1), head.group(2), float(setup), float(hold)))
            found = CLOCK_ROW.findall(text)
            if not found:
                fail(f"{path} has no clock arrival table")
            clocks += [(head.group(1), head.group(2), *row) for row in found]
            table = find(re.compile(r"^clock +min +max +skew\n((?:.+\n)+)", re.M), text, path, "latency table")
            found = LATENCY_ROW.findall(table.group(1))
            if not found:
                fail(f"{path} has an empty latency table")
            latencies += [(head.group(1), head.group(2), *row) for row in found]
        read_back = read(constraints[level])
        clean_rows = CLEAN_ROW.findall(read_back)
        if len(clean_rows) != len(reports):
            fail(f"{constraints[level]} has {len(clean_rows)} cases, {len(reports)} timing reports were given")
        first = read(reports[0]).splitlines()
        notes = first[1:next(index for index, line in enumerate(first) if line.startswith("Database:"))]
        lines = [f"{level} timing, {release}", *notes, "Worst setup and hold slack of each mode and corner (ps)", ""]
        lines.append(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8}")
        lines += [f"{mode:6} {corner:6} {setup:8.1f} {hold:8.1f}" for mode, corner, setup, hold in rows]
        lines += ["", "Clock insertion from the clock's source pin and skew, from the late arrivals (ps)", ""]
        lines.append(f"{'mode':6} {'corner':6} {'clock':8} {'sinks':11} {'count':>6} {'min':>8} {'max':>8} {'skew':>8}")
        for mode, corner, clock, kind, count, early, low, high, skew in clocks:
            lines.append(f"{mode:6} {corner:6} {clock:8} {kind:11} {int(count):6d} {float(low):8.1f} {float(high):8.1f} {float(skew):8.1f}")
        lines += ["", "Rising-edge latency from report_clock_latency, early and late derates apart (ps)", ""]
        lines.append(f"{'mode':6} {'corner':6} {'clock':8} {'min':>8} {'max':>8} {'skew':>8}")
        for mode, corner, clock, low, high, skew in latencies:
            lines.append(f"{mode:6} {corner:6} {clock:8} {float(low):8.1f} {float(high):8.1f} {float(skew):8.1f}")
        lines += ["", read_back.rstrip(), ""]
        for path in reports:
            lines += ["=" * 100, read(path).rstrip(), ""]
        target = args.out / level / f"{level}.timing.rpt"
        target.write_text("\n".join(lines) + "\n")
        summary += [f"{level} timing (ps)"]
        summary += [f"  {mode:6} {corner:3} setup {setup:7.1f}  hold {hold:7.1f}" for mode, corner, setup, hold in rows]
        summary += [f"  {mode:6} {corner:3} {clock:8} {kind:11} insertion {float(low):6.1f} to {float(high):6.1f}  skew {float(skew):6.1f}"
                    for mode, corner, clock, kind, count, early, low, high, skew in clocks if mode == "func"]
        summary += [f"  {mode:6} {corner:3} {clock:8} report_clock_latency {float(low):6.1f} to {float(high):6.1f}  skew {float(skew):6.1f}"
                    for mode, corner, clock, low, high, skew in latencies if mode == "func"]
        summary += [f"  constraints in sdc/: {find(re.compile(r'^Read back: (.*)$', re.M), read_back, constraints[level], 'read-back summary').group(1)}"]

    # Power and IR, the sign-off run's figures first
    for level, path in pairs(args.power, "--power"):
        if level not in signoff:
            fail(f"no sign-off report was given for {level}")
        run = signoff[level]
        figures = run["figures"]
        text = read(path)
        drawn = float(find(DRAWN, text, path, "power drawn").group(1))
        drops = DROP_ROW.findall(text)
        if sorted(row[0] for row in drops) != ["VDD", "VSS"]:
            fail(f"{path} does not give the drop of both VDD and VSS")
        runs = RUN_ROW.findall(text)
        if not runs:
            fail(f"{path} lists no runs")
        flow_power = [float(row[3]) for row in runs]
        flow_drop = max(max(float(row[4]), float(row[5])) for row in runs)
        power_range = (f"{min(flow_power):.2f} to {max(flow_power):.2f} mW" if len(runs) > 1
                       else f"{flow_power[0]:.2f} mW")
        head, _, body = text.partition("\n")
        lines = [
            f"{head}, {release}",
            "",
            "Figures that count",
            "Integration budgets against the sign-off run's power and static drop, and the drop limit applies",
            "to its figure. Both are read from the run's report as published, not computed here. The flow's",
            "own analysis follows for the place of the worst drop and the drop at each macro.",
            "",
            f"  Sign-off run:    {run['path']} (signoff {run['version']}, verdict {run['verdict']})",
            f"  Power:           {figures['power_mw']:.2f} mW on the workload (power_mw)",
            f"  Static drop:     {figures['ir_drop_pct']:.2f}% of the supply, {figures['ir_drop_mv']:.2f} mV "
            f"(ir_drop_pct, ir_drop_mv)",
            f"  Limit:           {run['limit']}% (ir_drop_pct of {run['configuration']}), applied to the sign-off figure",
            "",
            f"  Flow, below:     {power_range} drawn, worst drop {flow_drop:.2f}%",
            "",
            "Power, why the figures differ",
            *[f"  {line}" for line in POWER_NOTE],
            "",
            "Drop, why the figures differ",
            *[f"  {line}" for line in DROP_NOTE],
            "",
            "=" * 100,
            body.lstrip("\n").rstrip(),
        ]
        (args.out / level / f"{level}.power_ir.rpt").write_text("\n".join(lines) + "\n")
        summary += [f"{level} power and IR at TT",
                    f"  sign-off run ({run['path']}): {figures['power_mw']:.2f} mW, "
                    f"drop {figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.2f} mV), limit {run['limit']}%; "
                    "these count",
                    f"  flow's analysis: {power_range} drawn, worst drop {flow_drop:.2f}%"]
        summary += [f"    {net} worst drop {float(mv):.2f} mV ({float(percent):.2f}%) at {instance}, {layer} ({x}, {y})"
                    for net, supply, mv, percent, mean, instance, pin, layer, x, y in drops]
        macro_rows = re.search(r"^  macro +VDD +VSS\n((?:  \S+ +[0-9.]+ +[0-9.]+\n)+)", text, re.M)
        if macro_rows:
            rows = [line.split() for line in macro_rows.group(1).splitlines()]
            vdd = max(rows, key=lambda row: float(row[1]))
            vss = max(rows, key=lambda row: float(row[2]))
            summary += [f"    worst drop at a macro's node: VDD {float(vdd[1]):.2f} mV ({vdd[0]}), "
                        f"VSS {float(vss[2]):.2f} mV ({vss[0]})"]

    # Cells
    for level, path in pairs(args.cells, "--cells"):
        text = read(path)
        by_count, by_area = find(SLVT, text, path, "SLVT share").groups()
        withdrawn = int(find(WITHDRAWN, text, path, "withdrawn count").group(1))
        if withdrawn:
            fail(f"{path} counts {withdrawn} withdrawn instances")
        shutil.copyfile(path, args.out / level / f"{level}.cells.rpt")
        summary += [f"{level} cells: SLVT {by_count}% by count, {by_area}% by area, {withdrawn} withdrawn instances"]

    # Timing of the sign-off runs
    for level, run in signoff.items():
        figures = run["figures"]
        summary += [f"{level} sign-off run ({run['path']}, {run['verdict']}): worst setup "
                    f"{figures['setup_slack_ns'] * 1e3:.1f} ps, worst hold {figures['hold_slack_ns'] * 1e3:.1f} ps"]

    summary += added_reports(args, release)

    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")

    # Checksums of everything handed off
    delivered = sorted(path for path in args.out.rglob("*")
                       if path.is_file() and path.parts[len(args.out.parts)] != "work" and path.name != "SHA256SUMS")
    with open(args.out / "SHA256SUMS", "w") as handle:
        for path in delivered:
            handle.write(f"{sha256(path)}  {path.relative_to(args.out)}\n")
    print("\n".join(summary))
    print(f"collect: {len(delivered)} files in {args.out}")

SCAN_NOTE = [
    "Each chain was traced in the routed netlists from its scan_in port to the scan_out port of the",
    "same index by checks/scan_chains.py, the tracer of the project's shift simulation. The flops have a",
    "QN output only, so every flop inverts, and a chain inverts end to end when its count is odd.",
    "Buffers and inverters on the way are followed, and each chain's flops lie in the block named.",
]
BUDGET_NOTE = [
    "The port budgets count from the clock arrival at a reference register inside the slot, the one",
    "nearest the mean arrival of the slot's own registers. The table of each corner gives that",
    "register, its clock arrival from the clock pin, and at the slot's pins the windows that the routed",
    "slot with its extracted parasitics needs, all counted from the edge at the clock pins, whose",
    "rising edges are aligned. An input must arrive by the setup figure before the capturing edge (a",
    "negative figure allows it after the edge) and hold until the hold figure after the edge. An output",
    "changes between the earliest and the latest figure after its launching edge. The slack columns are",
    "those of the budgets as set: a core register clocked at the reference's arrival sees them. The",
    "figures include the constraints' margins (5% derates, 40 ps setup and 8 ps hold uncertainty, a",
    "BUFx2_ASAP7_75t_R driver on every input and 3 fF on every output). The path from rst_n to",
    "issue_stall, the only one from pin to pin, is given apart and left out of the windows.",
]

SHIFT_NOTE = [
    "The shift-mode files under sdc/ hold scan_en at 1 on the scan enable pins of the flops and lanes, not",
    "on the port, so that a stock timer keeps the clock gates' unconditional arc and passes both clock",
    "edges. A plain OpenSTA session on the hand-off's own files and the kit's Liberty counted the flops",
    "whose scan input has both a setup and a hold check, and at the top the lane views' input checks",
    "and output arcs, through which the lanes' own flops are timed.",
]


def added_reports(args, release):
    """Scan chain and port budget reports, and the notes on names, finishing
    and parasitics, which only some releases ask for."""
    summary = []
    modules = dict(pairs(args.module, "--module"))
    if modules:
        summary += ["Names: the files under " + " and ".join(f"{name}/" for name in modules)
                    + " carry the sign-off names, and the modules inside them keep "
                    + " and ".join(modules.values()) + ", as the layouts have them"]
    for level, stage in pairs(args.finished, "--finished"):
        summary += [f"{level} finished from the routed stage {stage}"]

    if args.extraction_rules:
        text = read(args.extraction_rules)
        rate = find(DENSITY_RATE, text, args.extraction_rules, "DensityRate line")
        corners = int(rate.group(1))
        if corners != 1:
            fail(f"{args.extraction_rules} holds {corners} process corners, so each level needs a parasitics file "
                 "for each corner")
        summary += [f"Parasitics: one SPEF a level serves SS, TT and FF, because the extraction rules "
                    f"({Path(args.extraction_rules).name}) hold one process corner, so only the cells' views change"
                    " with the corner"]

    for level, path in pairs(args.scan, "--scan"):
        text = read(path)
        chains = SCAN_CHAIN.findall(text)
        total = find(SCAN_TOTAL, text, path, "chain count")
        count, on_chains, flops = (int(value) for value in total.groups())
        if len(chains) != count or [int(row[0]) for row in chains] != list(range(count)):
            fail(f"{path} lists {len(chains)} chains in place of {count}")
        if on_chains != flops:
            fail(f"{path}: {flops - on_chains} scan flops are on no chain")
        lengths = [int(row[1]) for row in chains]
        lines = [f"{level} scan chains, {release}", "", *SCAN_NOTE, "",
                 f"{count} chains, {on_chains} of {flops} scan flops on them, {min(lengths)} to {max(lengths)} flops a chain", "",
                 f"{'chain':>5}  {'scan_in':14} {'scan_out':14} {'flops':>6}  {'inverts':7}  flops of"]
        for chain, length, inversions, owner in chains:
            lines.append(f"{chain:>5}  {'scan_in[' + chain + ']':14} {'scan_out[' + chain + ']':14} {int(length):6d}  "
                         f"{'yes' if int(inversions) % 2 else 'no':7}  {owner}")
        (args.out / level / f"{level}.scan.rpt").write_text("\n".join(lines) + "\n")
        summary += [f"{level} scan: {count} chains of {min(lengths)} to {max(lengths)} flops, "
                    f"{on_chains} of {flops} scan flops on them"]

    shift = {}
    for level, path in pairs(args.shift, "--shift"):
        shift.setdefault(level, []).append(path)
    for level, paths in shift.items():
        lines = [f"{level} shift mode in a stock timer, {release}", "", *SHIFT_NOTE, ""]
        counts = []
        for path in paths:
            text = read(path)
            total = find(SHIFT_TOTAL, text, path, "count of timed flops")
            name, corner, flops, timed, untimed = total.groups()
            if name != level or int(untimed) or timed != flops:
                fail(f"{path}: {untimed} of {flops} flops of {name} untimed at {corner}")
            views = SHIFT_VIEWS.search(text)
            if views and (views.group(1) != views.group(2) or views.group(3) != views.group(4)):
                fail(f"{path}: lane view pins untimed at {corner}")
            lines += [line for line in text.splitlines()
                      if line.startswith("handoff shift ") and not re.search(r" untimed( flop| view pin)?:", line)]
            counts.append(f"{corner} {timed} of {flops} flops timed")
        (args.out / level / f"{level}.shift_coverage.rpt").write_text("\n".join(lines) + "\n")
        summary += [f"{level} shift mode in a stock timer: " + ", ".join(counts)]

    for level, path in pairs(args.edges, "--edges"):
        text = read(path)
        rows = EDGES_ROW.findall(text)
        if not rows:
            fail(f"{path} has no layer rows")
        nearest = {edge: min((float(row[column]), row[0]) for row in rows)
                   for column, edge in enumerate(("west", "south", "east", "north"), start=1)}
        (args.out / level / f"{level}.edges.rpt").write_text(text)
        summary += [f"{level} nearest shape to each edge (um): "
                    + ", ".join(f"{edge} {gap:.3f} ({layer})" for edge, (gap, layer) in nearest.items())]

    budgets = {}
    for level, path in pairs(args.budgets, "--budgets"):
        budgets.setdefault(level, []).append(path)
    for level, paths in budgets.items():
        lines = [f"{level} port budgets against the clock pins, {release}", "", *BUDGET_NOTE]
        summary += [f"{level} port budgets' reference, clock arrival from the clock pin (ps)"]
        for path in paths:
            text = read(path)
            corner = find(BUDGET_HEAD, text, path, "corner line").group(1)
            references = BUDGET_REFERENCE.findall(text)
            if not references:
                fail(f"{path} has no reference pin")
            if "Inputs:" not in text or "Outputs:" not in text:
                fail(f"{path} lacks the input or output table")
            lines += ["", "=" * 100, text.rstrip()]
            summary += [f"  {corner:3} {clock:8} {float(early):6.1f} to {float(late):6.1f}, midway {float(middle):6.1f} at {pin}"
                        for clock, early, late, middle, pin in references]
        (args.out / level / f"{level}.port_budgets.rpt").write_text("\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    copy_parser = steps.add_parser("copy", help="views, netlists, parasitics and constraints")
    copy_parser.add_argument("--out", required=True, type=Path)
    copy_parser.add_argument("--copy", action="append", required=True, help="DEST=SOURCE, DEST relative to --out")
    report_parser = steps.add_parser("report", help="reports, summary and checksums")
    report_parser.add_argument("--out", required=True, type=Path)
    report_parser.add_argument("--release", required=True)
    report_parser.add_argument("--timing", action="append", default=[], help="LEVEL=report of one mode and corner")
    report_parser.add_argument("--constraints", action="append", default=[], help="LEVEL=read-back section")
    report_parser.add_argument("--power", action="append", default=[], help="LEVEL=power and IR report")
    report_parser.add_argument("--cells", action="append", default=[], help="LEVEL=cell usage report")
    report_parser.add_argument("--signoff", action="append", default=[], help="LEVEL=report.json of the sign-off run")
    report_parser.add_argument("--configuration", action="append", default=[], help="LEVEL=configuration of the sign-off run")
    report_parser.add_argument("--layout", action="append", default=[], help="LEVEL=DEF that was handed off")
    report_parser.add_argument("--scan", action="append", default=[], help="LEVEL=log of the scan chain tracer")
    report_parser.add_argument("--budgets", action="append", default=[], help="LEVEL=port budgets of one corner")
    report_parser.add_argument("--module", action="append", default=[], help="LEVEL=module inside its files")
    report_parser.add_argument("--finished", action="append", default=[], help="LEVEL=routed stage that finishing read")
    report_parser.add_argument("--extraction-rules", help="extraction rules of the parasitics")
    report_parser.add_argument("--shift", action="append", default=[], help="LEVEL=stock timer's shift-mode count")
    report_parser.add_argument("--edges", action="append", default=[], help="LEVEL=nearest shape to each edge")
    args = parser.parse_args()
    if args.step == "copy":
        copy_files(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
