#!/usr/bin/env python3
"""SLVT share and withdrawn cells of one level, from its DEF."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_cells: FAIL cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"check_cells: FAIL {path} has no COMPONENTS section")
    masters = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"check_cells: FAIL {path} declares {section.group(1)} components, {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--withdrawn", required=True, help="withdrawn cells, one name a line")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        withdrawn = {line.strip() for line in open(args.withdrawn) if line.strip()}
    except OSError as error:
        sys.exit(f"check_cells: FAIL cannot read {args.withdrawn}: {error.strerror}")
    if not withdrawn:
        sys.exit(f"check_cells: FAIL {args.withdrawn} is empty")
    components = read_components(args.def_file)
    faults = []

    # Withdrawn cells, fill and taps included
    used = collections.Counter(master for _, master in components)
    banned = sorted((master, count) for master, count in used.items() if master in withdrawn)
    for master, count in banned:
        faults.append(f"{count} instances of withdrawn {master}")

    # Vt share of the cells with a function
    # Taps, fill and decaps carry no logic, and macros and lane partitions
    # belong to no Vt, so all of them stay out of the count.
    shares = collections.Counter()
    for master, count in used.items():
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            shares[match.group(1)] += count
    total = sum(shares.values())
    if total == 0:
        sys.exit(f"check_cells: FAIL no standard cells with a Vt in {args.def_file}")
    slvt = 100.0 * shares["SL"] / total
    print(f"check_cells: {args.level} {total} cells, RVT {100.0 * shares['R'] / total:.1f}%, "
          f"LVT {100.0 * shares['L'] / total:.1f}%, SLVT {slvt:.1f}% (limit {args.slvt_limit:g}%)")
    print(f"check_cells: {args.level} {sum(count for _, count in banned)} withdrawn instances "
          f"({len(withdrawn)} withdrawn names, {len(used)} masters in use)")
    if slvt > args.slvt_limit:
        faults.append(f"SLVT share {slvt:.1f}% over {args.slvt_limit:g}%")

    for fault in faults:
        print(f"check_cells: FAIL {args.level} {fault}")
    print(f"check_cells: {args.level} {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
