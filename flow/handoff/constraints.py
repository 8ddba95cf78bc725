#!/usr/bin/env python3
"""Constraints as handed off: a search of the written SDC for anything that
a timer without our scripts cannot read, and the comparison of the slack
that the flow's timer and a clean OpenSTA session read back from them with
the hand-off timing report."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from check_cells import PHYSICAL  # noqa: E402

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_mode", "set_wire_load_model",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
}
REPORT_SLACK = re.compile(r"^Worst setup slack (-?[0-9.]+) ps, worst hold slack (-?[0-9.]+) ps$", re.M)
READ_BACK_SLACK = re.compile(r"^handoff read back \S+: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$", re.M)
CLEAN_SLACK = re.compile(r"^clean slack: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$", re.M)
PHASE = re.compile(r"^clean: (\w+)$")
MESSAGE = re.compile(r"^(?:\[)?(Warning|WARNING|Error|ERROR)[ :]*(?:STA-)?(\d*)")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
UNANNOTATED = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", re.M)
GATES = re.compile(r"^clean timer: (\d+) of (\d+) clock gates pass the falling clock edge only$", re.M)
LATE_REFERENCE = re.compile(r"^clean timer: output delays timed from the reference pin's late arrival, ([0-9.]+) ps", re.M)


def fail(message):
    sys.exit(f"constraints: FAIL {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def commands(text):
    """(line number, command) of every command of a Tcl file, continuation
    lines joined and comments left out."""
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def scan(paths):
    """Every command must be plain SDC on names alone: no variable, no
    procedure and no other command, and no file path."""
    problems = []
    for path in paths:
        count = 0
        for number, command in commands(read(path)):
            count += 1
            bare = re.sub(r"\{[^{}]*\}", "NAME", command)
            where = f"{path} line {number}"
            if bare.count("{") or bare.count("}"):
                problems.append(f"{where}: nested braces")
            name = bare.split()[0]
            if name not in COMMANDS:
                problems.append(f"{where}: {name} is not an SDC command")
            for query in re.findall(r"\[\s*(\S+)", bare):
                if query not in QUERIES:
                    problems.append(f"{where}: [{query} ...] is not an SDC object query")
            if "$" in bare or ";" in bare:
                problems.append(f"{where}: a variable or a second command")
            if re.search(r"(^|[\s{\"])(/|\./|\.\./|~)", command):
                problems.append(f"{where}: a file path")
        if count == 0:
            problems.append(f"{path}: no commands")
        print(f"constraints: {path}: {count} commands")
    if problems:
        fail("the written constraints are not plain SDC:\n  " + "\n  ".join(problems))


def slack(pattern, path, what):
    match = pattern.search(read(path))
    if not match:
        fail(f"{path} gives no {what}")
    return float(match.group(1)), float(match.group(2))


def clean_log(path):
    """The clean session's slack and the messages of each phase. Only the
    kit's Liberty may warn, and the netlist only of physical cells, which
    have no Liberty view and become black boxes."""
    text = read(path)
    phase = "start"
    kept = {}
    problems = []
    for line in text.splitlines():
        found = PHASE.match(line)
        if found:
            phase = found.group(1)
            continue
        found = MESSAGE.match(line)
        if not found:
            continue
        kind, code = found.group(1).lower(), found.group(2)
        box = BLACK_BOX.search(line)
        if kind == "warning" and phase == "libraries":
            kept[f"Liberty warning {code}"] = kept.get(f"Liberty warning {code}", 0) + 1
        elif kind == "warning" and phase == "netlist" and box and PHYSICAL.match(box.group(1)):
            kept[f"black box {box.group(1)}"] = kept.get(f"black box {box.group(1)}", 0) + 1
        else:
            problems.append(f"{phase}: {line.strip()}")
    for count, kind in UNANNOTATED.findall(text):
        if int(count):
            problems.append(f"parasitics: {count} {kind} drivers")
    if len(UNANNOTATED.findall(text)) != 2:
        problems.append("parasitics: no annotation report")
    gates = GATES.search(text)
    late = LATE_REFERENCE.search(text)
    if not CLEAN_SLACK.search(text) or not gates or not late:
        problems.append("timing: the session did not finish")
    if problems:
        fail(f"{path}:\n  " + "\n  ".join(problems))
    return slack(CLEAN_SLACK, path, "clean slack"), kept, int(gates.group(1)), float(late.group(1))


def explain(name, kind, value, reference, tolerance, gates, late):
    """Why the clean session's slack differs from the report's, or a
    failure. Either timer behaviour can only add slack: the gated registers
    drop out, or the outputs' required time moves by the reference pin's
    spread between early and late arrival."""
    difference = value - reference
    if abs(difference) <= tolerance:
        return ""
    if gates and difference >= -tolerance:
        return f"{gates} clock gates pass only the falling edge in OpenSTA"
    if kind == "setup" and late and -tolerance <= difference <= late + tolerance:
        return f"output delays from the reference pin's late arrival in OpenSTA (+{late:.1f} ps at most)"
    fail(f"{name}: the clean session gives {kind} slack {value:.3f} ps, the report {reference:.3f} ps, "
         f"more than {tolerance} ps apart and not explained by either known difference of the timers")


def check(args):
    sections = {}
    for entry in args.case:
        name, _, files = entry.partition("=")
        report, _, prefix = files.partition(",")
        if not prefix or name.count(".") != 2:
            fail(f"--case {entry} is not DESIGN.MODE.CORNER=REPORT,PREFIX")
        design, mode, corner = name.split(".")
        flow = slack(REPORT_SLACK, report, "worst slack line")
        read_back = slack(READ_BACK_SLACK, f"{prefix}.read_back.log", "read-back slack")
        clean, kept, gates, late = clean_log(f"{prefix}.clean.log")
        for kind, value, reference in zip(("setup", "hold"), read_back, flow):
            if abs(value - reference) > args.read_back_tolerance:
                fail(f"{name}: the flow's timer reads back {kind} slack {value:.3f} ps, the report gives "
                     f"{reference:.3f} ps, more than {args.read_back_tolerance} ps apart")
        notes = [explain(name, kind, value, reference, args.clean_tolerance, gates, late)
                 for kind, value, reference in zip(("setup", "hold"), clean, flow)]
        sections.setdefault(design, []).append((mode, corner, flow, read_back, clean, kept, notes))
        print(f"constraints: {name} setup {flow[0]:.3f} / {read_back[0]:.3f} / {clean[0]:.3f} ps, "
              f"hold {flow[1]:.3f} / {read_back[1]:.3f} / {clean[1]:.3f} ps (report / read back / clean)")

    for entry in args.out:
        design, _, path = entry.partition("=")
        if design not in sections:
            fail(f"no case of {design}")
        text = (
            "The constraints under sdc/ were written by the flow's timer from the project's constraints, with "
            "the clock tree built and the parasitics loaded, so that every reference pin and computed bound is "
            "resolved. They hold plain SDC only. The flow's timer read them back on the routed database, and a "
            "clean OpenSTA session read them with the hand-off's netlist, parasitics and views and the kit's "
            "Liberty files alone. Both must find the slack of this report, the flow's timer within "
            f"{args.read_back_tolerance} ps and OpenSTA within {args.clean_tolerance} ps, since OpenSTA finds each "
            "stage's effective load in its own way. A larger gap in OpenSTA must come from one of two behaviours "
            "that its session measures. A clock gate whose test enable is held by case analysis passes only the "
            "falling clock edge, so the registers behind it drop out, and an output delay with a reference pin is "
            "timed from the pin's late clock arrival at capture, not its early one, which adds at most the "
            "spread between the two to the setup slack."
        )
        lines = [
            "Constraints as handed off, read back (worst slack in ps)",
            "",
            *textwrap.wrap(text, 100),
            "",
            f"{'mode':6} {'corner':6} {'setup':>8} {'read back':>9} {'clean':>8} {'hold':>8} {'read back':>9} {'clean':>8}",
        ]
        kept_all = {}
        explained = []
        for mode, corner, flow, read_back, clean, kept, notes in sections[design]:
            lines.append(f"{mode:6} {corner:6} {flow[0]:8.3f} {read_back[0]:9.3f} {clean[0]:8.3f} "
                         f"{flow[1]:8.3f} {read_back[1]:9.3f} {clean[1]:8.3f}")
            for key, count in kept.items():
                kept_all[key] = max(kept_all.get(key, 0), count)
            explained += [f"  {mode} {corner} {kind}: {note}" for kind, note in zip(("setup", "hold"), notes) if note]
        lines += ["", "Clean session's slack further from the report than the tolerance, with the cause found in it:"]
        lines += explained or ["  none"]
        cases = len(sections[design])
        differing = len({line.split(":")[0].rsplit(" ", 1)[0] for line in explained})
        lines += ["", f"Read back: {cases} cases, the flow's timer within {args.read_back_tolerance} ps in all, OpenSTA "
                  f"within {args.clean_tolerance} ps in {cases - differing} and off for a cause found in the session in {differing}"]
        lines += ["", "Warnings of the clean session that were accepted (largest count of any one session):"]
        lines += [f"  {key}: {count}" for key, count in sorted(kept_all.items())] or ["  none"]
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)
    scan_parser = commands_parser.add_parser("scan", help="search written SDC files")
    scan_parser.add_argument("sdc", nargs="+")
    check_parser = commands_parser.add_parser("check", help="compare the read-back slack with the reports")
    check_parser.add_argument("--read-back-tolerance", type=float, required=True)
    check_parser.add_argument("--clean-tolerance", type=float, required=True)
    check_parser.add_argument("--case", action="append", required=True,
                              help="DESIGN.MODE.CORNER=TIMING_REPORT,LOG_PREFIX")
    check_parser.add_argument("--out", action="append", required=True, help="DESIGN=section file")
    args = parser.parse_args()
    if args.command == "scan":
        scan(args.sdc)
    else:
        check(args)


if __name__ == "__main__":
    main()
