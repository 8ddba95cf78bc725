#!/usr/bin/env python3
"""Check a level's hand-off views: one LEF and a Liberty timing view a corner.

Each corner's view must be written in a session of its own. With several
corners loaded, the fast view takes the slow corner's clock-to-output, which
hides hold misses in the design that reads it. This check reads the views
and fails unless:

- every view names its own corner in its library name and has the same pins
  as the LEF (supplies aside) and as the other views,
- every view has clock-to-output arcs, and the latest and the earliest
  clock-to-output grow strictly from the fast to the typical to the slow
  corner.

A file that can't be read, or a view with no clock-to-output arc, fails.
"""

import argparse
import re
import sys

CORNER_ORDER = ("FF", "TT", "SS")
SUPPLIES = {"VDD", "VSS"}


class ViewError(Exception):
    pass


def read_lef_pins(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {design}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
    if not pins:
        raise ViewError(f"{path}: MACRO {design} has no PIN")
    return pins - SUPPLIES


def numbers(values_text):
    found = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values_text)
    return [float(value) for value in found]


def read_liberty(path):
    """Library name, pins with their directions, and clock-to-output delays."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library:
        raise ViewError(f"{path}: no library group")
    pins = {}
    delays = []
    # Walk the groups by their braces, so that each timing group is read
    # with its own pin.
    stack = []
    position = 0
    group = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{|\}")
    timing = None
    while True:
        match = group.search(text, position)
        if not match:
            break
        if match.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces at offset {match.start()}")
            kind, name, start = stack.pop()
            body = text[start:match.start()]
            if kind == "pin":
                direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
                if not direction:
                    raise ViewError(f"{path}: pin {name} has no direction")
                pins[name] = direction.group(1)
            elif kind == "timing":
                timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
                if timing_type and timing_type.group(1) == "rising_edge":
                    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^()]*\)\s*\{\s*values\s*\((.*?)\)\s*;",
                                             body, re.S):
                        delays.extend(numbers(table.group(1)))
        else:
            stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))
        position = match.end()
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    if not pins:
        raise ViewError(f"{path}: no pins")
    if not delays:
        raise ViewError(f"{path}: no clock-to-output arc")
    return library.group(1), pins, min(delays), max(delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH", required=True)
    args = parser.parse_args()

    failures = []
    try:
        lef_pins = read_lef_pins(args.lef, args.design)
        views = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if corner not in CORNER_ORDER or not path:
                raise ViewError(f"--lib {item}: expected CORNER=PATH with CORNER one of {CORNER_ORDER}")
            views[corner] = (path, *read_liberty(path))
    except ViewError as error:
        print(f"views {args.design}: FAIL {error}")
        return 1

    missing = [corner for corner in CORNER_ORDER if corner not in views]
    if missing:
        failures.append(f"no view for {', '.join(missing)}")
    for corner, (path, library, pins, early, late) in sorted(views.items()):
        if library != f"{args.design}_{corner}":
            failures.append(f"{path}: library {library}, expected {args.design}_{corner}")
        lib_pins = set(pins) - SUPPLIES
        if lib_pins != lef_pins:
            only_lib = sorted(lib_pins - lef_pins)[:5]
            only_lef = sorted(lef_pins - lib_pins)[:5]
            failures.append(f"{path}: pins differ from the LEF (view only {only_lib}, LEF only {only_lef})")
        print(f"views {args.design}: {corner} clock-to-output {early:.1f} to {late:.1f} ps, "
              f"{len(lib_pins)} pins")
    present = [corner for corner in CORNER_ORDER if corner in views]
    for faster, slower in zip(present, present[1:]):
        for index, what in ((3, "earliest"), (4, "latest")):
            if not views[faster][index] < views[slower][index]:
                failures.append(f"{what} clock-to-output at {faster} ({views[faster][index]:.1f} ps) is not "
                                f"below {slower} ({views[slower][index]:.1f} ps)")
    if failures:
        for failure in failures:
            print(f"views {args.design}: {failure}")
        print(f"views {args.design}: FAIL")
        return 1
    print(f"views {args.design}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
