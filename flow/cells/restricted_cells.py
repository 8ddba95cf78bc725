#!/usr/bin/env python3
"""Derive the restricted ASAP7 cell set from the installed kit.

We read the RVT, LVT and SLVT cell LEFs and Liberty files and remove the three
withdrawn groups: logic cells below x1, full-adder and majority cells, and the
AND-OR and OR-AND gates of three three-input groups. Each group is found from
the pin functions in the Liberty files and checked against the cell names, so
that a kit release which renames or adds a cell cannot slip past. The same run
lists the cells that the flow leaves out for its own reasons, kept apart from
the withdrawn ones.
"""

import argparse
import csv
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_ORDER = ["RVT", "LVT", "SLVT"]
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9_]+?)_ASAP7_75t_(?P<tag>R|L|SL)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[A-Za-z]*$")

GROUP_ADDER = "full adder and majority"
GROUP_THREE = "three three-input groups"
GROUP_FRACTION = "drive below x1"
GROUPS = [GROUP_ADDER, GROUP_THREE, GROUP_FRACTION]

NAME_ADDER = re.compile(r"^(FA|MAJI?)x")
NAME_THREE = re.compile(r"^(AOI|OAI|AO|OA)333x")


class KitError(Exception):
    pass


# Liberty functions

class Function:
    """A Liberty function string, evaluated as truth tables over named inputs."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise KitError(f"cannot read function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.names = sorted({t for t in self.tokens if re.match(r"[A-Za-z_]", t)})

    def table(self, order):
        """Truth table as an integer, row i taking input k from bit k of i."""
        rows = 1 << len(order)
        full = (1 << rows) - 1
        columns = {}
        for index, name in enumerate(order):
            value = 0
            for row in range(rows):
                if row >> index & 1:
                    value |= 1 << row
            columns[name] = value
        self._position = 0
        self._columns = columns
        self._full = full
        result = self._or()
        if self._position != len(self.tokens):
            raise KitError(f"cannot read function {self.text!r}")
        return result

    def _peek(self):
        if self._position < len(self.tokens):
            return self.tokens[self._position]
        return None

    def _take(self):
        token = self.tokens[self._position]
        self._position += 1
        return token

    def _or(self):
        value = self._xor()
        while self._peek() in ("+", "|"):
            self._take()
            value |= self._xor()
        return value

    def _xor(self):
        value = self._and()
        while self._peek() == "^":
            self._take()
            value ^= self._and()
        return value

    def _and(self):
        value = self._unary()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
                value &= self._unary()
            elif token is not None and token not in ("+", "|", "^", ")"):
                # Liberty allows a blank as AND
                value &= self._unary()
            else:
                return value

    def _unary(self):
        token = self._take()
        if token == "!":
            value = self._full & ~self._unary()
        elif token == "(":
            value = self._or()
            if self._take() != ")":
                raise KitError(f"unbalanced parentheses in {self.text!r}")
        elif token == "0":
            value = 0
        elif token == "1":
            value = self._full
        elif token in self._columns:
            value = self._columns[token]
        else:
            raise KitError(f"unexpected {token!r} in {self.text!r}")
        while self._peek() == "'":
            self._take()
            value = self._full & ~value
        return value


def columns_of(order):
    """Truth-table column of each input, row i taking input k from bit k of i."""
    rows = 1 << len(order)
    columns = []
    for index in range(len(order)):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        columns.append(value)
    return columns


def table_of(terms, order):
    """Truth table of a Python predicate over the inputs in order."""
    value = 0
    for row in range(1 << len(order)):
        bits = [row >> index & 1 for index in range(len(order))]
        if terms(bits):
            value |= 1 << row
    return value


def same_or_inverse(table, reference, width):
    full = (1 << (1 << width)) - 1
    return table == reference or table == full & ~reference


# Kit readers

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "rt", errors="replace")


def read_liberty(path):
    """Cells of one Liberty file: area, pins, registers and clock gating."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
    with open_text(path) as handle:
        for line in handle:
            match = group_start.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"file": path.name, "area": None, "pins": {},
                            "register": None, "latch": False, "bank": False,
                            "clock_gate": False, "dont_use": False,
                            "next_state": None, "clocked_on": None}
                    cells[argument] = cell
                elif kind in ("pin", "bus") and cell is not None:
                    pin = {"direction": None, "function": None}
                    for name in argument.split(","):
                        cell["pins"][name.strip()] = pin
                elif kind in ("ff", "ff_bank") and cell is not None:
                    cell["register"] = [a.strip() for a in argument.split(",")]
                    cell["bank"] = kind == "ff_bank"
                elif kind in ("latch", "latch_bank") and cell is not None:
                    cell["latch"] = True
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            match = attribute.match(line)
            if match and cell is not None:
                name, value = match.group(1), match.group(2).strip()
                if name == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif name == "dont_use" and len(stack) == 2:
                    cell["dont_use"] = value.lower() == "true"
                elif name == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif name == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                    pin["direction"] = value
                elif name == "function" and pin is not None and stack[-1] in ("pin", "bus"):
                    pin["function"] = value
                elif name == "next_state" and stack[-1] in ("ff", "ff_bank"):
                    cell["next_state"] = value
                elif name == "clocked_on" and stack[-1] in ("ff", "ff_bank"):
                    cell["clocked_on"] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


def read_cell_names(path):
    """Names of the cells in one Liberty file, without reading their views."""
    header = re.compile(r"^\s*cell\s*\(\s*\"?([^)\"]+)")
    with open_text(path) as handle:
        return {m.group(1) for m in map(header.match, handle) if m}


def read_lef(path):
    """Macros of one LEF file: class and signal pins."""
    macros = {}
    macro = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"file": path.name, "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


def find_kit_files(platform):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        raise KitError(f"no ASAP7 platform at {platform} (lef/ and lib/NLDM/ expected)")

    lefs = []
    for tag, vt in VT_TAGS.items():
        found = sorted(lef_dir.glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if not found:
            raise KitError(f"no {vt} cell LEF in {lef_dir}")
        lefs.extend(found)
    # multi-bit flops come in LEFs of their own, one per cell family
    lefs.extend(sorted(lef_dir.glob("asap7sc7p5t_DF*.lef")))

    libs = {}
    for vt in VT_ORDER:
        for corner in ("SS", "FF"):
            found = sorted(lib_dir.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                raise KitError(f"no {vt} {corner} Liberty in {lib_dir}")
            libs[(vt, corner)] = found
    return lefs, libs


# Classification

def drive_of(base):
    """Drive strength from the name (x1p5 is 1.5, xp33 is 0.33), or None."""
    match = DRIVE.search(base)
    if not match or (not match.group("whole") and not match.group("fraction")):
        return None
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    return whole + (float("0." + fraction) if fraction else 0.0)


def outputs_of(liberty):
    return {name: pin["function"] for name, pin in liberty["pins"].items()
            if pin["direction"] == "output" and pin["function"]}


def inputs_of(liberty):
    return sorted(name for name, pin in liberty["pins"].items()
                  if pin["direction"] == "input")


def majority_outputs(liberty):
    """Outputs that compute the majority of three inputs, either polarity."""
    inputs = inputs_of(liberty)
    if len(inputs) != 3:
        return []
    majority = table_of(lambda b: b[0] + b[1] + b[2] >= 2, inputs)
    found = []
    for name, text in outputs_of(liberty).items():
        if same_or_inverse(Function(text).table(inputs), majority, 3):
            found.append(name)
    return found


def parity_outputs(liberty, width):
    inputs = inputs_of(liberty)
    if len(inputs) != width:
        return []
    parity = table_of(lambda b: sum(b) % 2 == 1, inputs)
    return [name for name, text in outputs_of(liberty).items()
            if same_or_inverse(Function(text).table(inputs), parity, width)]


def is_half_adder(liberty):
    inputs = inputs_of(liberty)
    if len(inputs) != 2:
        return False
    both = table_of(lambda b: b[0] and b[1], inputs)
    tables = [Function(t).table(inputs) for t in outputs_of(liberty).values()]
    return (len(tables) == 2 and bool(parity_outputs(liberty, 2))
            and any(same_or_inverse(t, both, 2) for t in tables))


def three_group_form(liberty):
    """Return 'AND-OR' or 'OR-AND' if the single output is one of three
    disjoint three-input groups (either output polarity), else None."""
    inputs = inputs_of(liberty)
    outputs = outputs_of(liberty)
    if len(inputs) != 9 or len(outputs) != 1:
        return None
    table = Function(next(iter(outputs.values()))).table(inputs)
    columns = columns_of(inputs)
    full = (1 << 512) - 1
    for pair in itertools.combinations(range(1, 9), 2):
        group_a = (0,) + pair
        remaining = [i for i in range(1, 9) if i not in pair]
        for group_b in itertools.combinations(remaining, 3):
            group_c = tuple(i for i in remaining if i not in group_b)
            and_or, or_and = 0, full
            for group in (group_a, group_b, group_c):
                product, total = full, 0
                for index in group:
                    product &= columns[index]
                    total |= columns[index]
                and_or |= product
                or_and &= total
            if same_or_inverse(table, and_or, 9):
                return "AND-OR"
            if same_or_inverse(table, or_and, 9):
                return "OR-AND"
    return None


def register_relation(liberty):
    """(edge, {output: polarity}) of a plain or scan flop, with D as the data."""
    if not liberty["register"] or not liberty["next_state"]:
        return None
    clock = liberty["clocked_on"] or ""
    edge = "falling" if clock.startswith("!") else "rising"
    state = liberty["register"][0]
    inverse = liberty["register"][1] if len(liberty["register"]) > 1 else None
    scan = {"SE", "SI"} <= set(liberty["pins"])
    inputs = ["D"] + (["SE", "SI"] if scan else [])
    if "D" not in liberty["pins"] and not liberty["bank"]:
        return None
    if liberty["bank"]:
        inputs = ["D"]
    next_table = Function(liberty["next_state"]).table(inputs)

    # with SE low the flop must load D or its complement
    data_rows = [row for row in range(1 << len(inputs)) if not (scan and row >> 1 & 1)]
    stored_true = all((next_table >> r & 1) == (r & 1) for r in data_rows)
    stored_inverted = all((next_table >> r & 1) != (r & 1) for r in data_rows)
    if not (stored_true or stored_inverted):
        return None
    polarity = {}
    for name, text in outputs_of(liberty).items():
        if text.strip() == state:
            polarity[name] = "+" if stored_true else "-"
        elif inverse and text.strip() == inverse:
            polarity[name] = "-" if stored_true else "+"
    return edge, scan, polarity


def classify(platform):
    lefs, libs = find_kit_files(platform)

    lef_cells = {}
    for path in lefs:
        lef_cells.update(read_lef(path))
    liberty = {}
    liberty_ff = set()
    for (vt, corner), paths in libs.items():
        for path in paths:
            if corner == "FF":
                liberty_ff |= read_cell_names(path)
                continue
            for name, cell in read_liberty(path).items():
                liberty.setdefault(name, cell)

    cells = {}
    for name in sorted(set(lef_cells) | set(liberty)):
        match = CELL_NAME.match(name)
        if not match:
            raise KitError(f"{name}: not an RVT, LVT or SLVT cell name")
        vt = VT_TAGS[match.group("tag")]
        lef = lef_cells.get(name)
        lib = liberty.get(name)
        if lib is None:
            lef_class = lef["class"] if lef else ""
            signal = [p for p, v in (lef or {}).get("pins", {}).items()
                      if v["use"] not in ("POWER", "GROUND")]
            kind = "physical" if not signal else "no timing view"
        elif lib["clock_gate"]:
            kind = "clock gate"
        elif lib["latch"]:
            kind = "latch"
        elif lib["register"]:
            kind = "flop"
        elif outputs_of(lib):
            kind = "logic"
        else:
            raise KitError(f"{name}: Liberty view with no output function")
        cells[name] = {
            "name": name, "base": match.group("base"), "vt": vt, "kind": kind,
            "drive": drive_of(match.group("base")), "liberty": lib,
            "lef": lef, "area": lib["area"] if lib else None,
            "fake": bool(lib and "FAKE" in lib["file"]),
        }
        if lef is None:
            raise KitError(f"{name} has a Liberty view but no LEF")
        if lib is not None and name not in liberty_ff:
            raise KitError(f"{name} has no FF Liberty view, so hold cannot be timed")
    if not cells:
        raise KitError(f"no ASAP7 cells found under {platform}")
    for vt in VT_ORDER:
        if not any(c["vt"] == vt for c in cells.values()):
            raise KitError(f"no {vt} cells found")
    return cells


def withdraw(cells):
    """Return {name: (group, reason, every group met)} for each withdrawn
    cell. The group is the first met, in the order of GROUPS."""
    removed = {}
    for name, cell in cells.items():
        lib = cell["liberty"]
        base = cell["base"]
        matched = []

        if lib is not None and cell["kind"] == "logic":
            majority = majority_outputs(lib)
            parity = parity_outputs(lib, 3)
            if majority and parity:
                matched.append((GROUP_ADDER,
                                f"full adder: {'/'.join(majority)} is the carry and "
                                f"{'/'.join(parity)} the sum"))
            elif majority:
                matched.append((GROUP_ADDER,
                                f"majority of three: output {'/'.join(majority)}"))
            if bool(majority) != bool(NAME_ADDER.match(base)):
                raise KitError(f"{name}: name and function disagree on the adder group")

            form = three_group_form(lib)
            if form:
                matched.append((GROUP_THREE,
                                f"{form} of three disjoint three-input groups"))
            if bool(form) != bool(NAME_THREE.match(base)):
                raise KitError(f"{name}: name and function disagree on the 3x3 group")

        if cell["kind"] not in ("physical",):
            if cell["drive"] is None:
                raise KitError(f"{name}: no drive strength in the name")
            if cell["drive"] < 1:
                reason = f"drive x{cell['drive']:g}"
                if lib is not None and is_half_adder(lib):
                    reason += " (half adder, not in the adder group)"
                matched.append((GROUP_FRACTION, reason))

        if matched:
            group = matched[0][0]
            reason = "; ".join(r for _, r in matched)
            if len(matched) > 1:
                others = ", ".join(g for g, _ in matched[1:])
                reason += f"; also meets: {others}"
            removed[name] = (group, reason, [g for g, _ in matched])
    return removed


# Cells left out by the flow for its own reasons

def other_entries(cells, removed):
    """Return a list of (stages, reason, names) for the flow's own dont-use."""
    kept = {n: c for n, c in cells.items() if n not in removed}
    entries = []

    scan = {}
    plain = {}
    for name, cell in kept.items():
        if cell["kind"] != "flop":
            continue
        relation = register_relation(cell["liberty"])
        if relation is None:
            plain[name] = None
            continue
        edge, is_scan, polarity = relation
        signature = (cell["vt"], edge, tuple(sorted(polarity.items())))
        if is_scan:
            scan.setdefault(signature, []).append(name)
        else:
            plain[name] = signature
    scan_names = sorted(n for names in scan.values() for n in names)
    if not scan_names:
        raise KitError("no scan flops found")
    entries.append(("synthesis", "scan flop, placed only by the scan swap after the "
                    "floorplan, so that synthesis maps every register to a plain flop",
                    scan_names))

    no_twin = []
    for name, signature in sorted(plain.items()):
        cell = kept[name]
        other_pins = set(cell["liberty"]["pins"]) - {"D", "CLK"} - set(
            outputs_of(cell["liberty"]))
        if signature is None or signature not in scan or other_pins or cell["liberty"]["bank"]:
            no_twin.append(name)
    if not no_twin:
        raise KitError("every flop has a scan twin, which the kit is not known for")
    entries.append(("all", "flop with no scan twin of the same clock edge, output "
                    "polarity and pins, so the scan swap could not replace it",
                    no_twin))

    latches = sorted(n for n, c in kept.items() if c["kind"] == "latch")
    entries.append(("all", "latch; the design has no latch outside the clock gates, "
                    "and a latch would hold state that no scan chain reaches", latches))

    gates = sorted(n for n, c in kept.items() if c["kind"] == "clock gate")
    if not gates:
        raise KitError("no clock gate cell found")
    entries.append(("all", "clock gate; every gate is instantiated in the RTL through "
                    "its wrapper, and no stage may infer or add one", gates))

    untimed = sorted(n for n, c in kept.items() if c["kind"] == "no timing view")
    if untimed:
        entries.append(("all", "LEF view only, no Liberty, so it cannot be timed",
                        untimed))

    fake = sorted(n for n, c in kept.items() if c["fake"] and n not in no_twin)
    if fake:
        entries.append(("all", "timing view marked FAKE in the kit", fake))
    return entries


def pattern_for(names, universe):
    """Patterns that cover exactly these names in the kit: one per cell family
    (the name up to its drive, as in SDFHx*) where the whole family is meant,
    else one per cell with the Vt left open, else the names themselves."""
    names = set(names)
    families = {}
    for name in names:
        base = CELL_NAME.match(name).group("base")
        match = DRIVE.search(base)
        family = base[:match.start() + 1] if match else base + "_"
        families.setdefault(family, set()).add(name)
    patterns = []
    for family, members in sorted(families.items()):
        covered = {n for n in universe if n.startswith(family)}
        if covered == members:
            patterns.append(family + "*")
            continue
        for base in sorted({CELL_NAME.match(n).group("base") for n in members}):
            covered = {n for n in universe if CELL_NAME.match(n).group("base") == base}
            chosen = {n for n in members if CELL_NAME.match(n).group("base") == base}
            if covered == chosen:
                patterns.append(f"{base}_ASAP7_75t_*")
            else:
                patterns.extend(sorted(chosen))
    return patterns


# Output

def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def write_outputs(out, cells, removed, entries):
    out.mkdir(parents=True, exist_ok=True)
    withdrawn = sorted(removed)
    kept = sorted(n for n in cells if n not in removed)
    always = sorted({n for stages, _, names in entries if stages == "all" for n in names})
    synthesis_only = sorted({n for stages, _, names in entries if stages == "synthesis"
                             for n in names})
    dont_use = sorted(set(withdrawn) | set(always))
    synth_dont_use = sorted(set(dont_use) | set(synthesis_only))

    write_lines(out / "withdrawn.txt", withdrawn)
    write_lines(out / "kept.txt", kept)
    write_lines(out / "dont_use.txt", dont_use)
    write_lines(out / "dont_use_synth.txt", synth_dont_use)

    with open(out / "removed.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "vt", "group", "reason"])
        for name in withdrawn:
            group, reason, _ = removed[name]
            writer.writerow([name, cells[name]["vt"], group, reason])

    with open(out / "other_dont_use.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pattern", "stages", "cells", "reason"])
        for stages, reason, names in entries:
            for pattern in pattern_for(names, cells):
                writer.writerow([pattern, stages, len(
                    [n for n in names if re.fullmatch(pattern.replace("*", ".*"), n)]),
                    reason])

    counts = []
    header = ["group"] + VT_ORDER + ["total"]
    for group in GROUPS:
        row = [sum(1 for n, entry in removed.items()
                   if entry[0] == group and cells[n]["vt"] == vt) for vt in VT_ORDER]
        counts.append([group] + row + [sum(row)])
    for group in GROUPS:
        row = [sum(1 for n, entry in removed.items()
                   if group in entry[2] and cells[n]["vt"] == vt) for vt in VT_ORDER]
        counts.append([f"meets: {group}"] + row + [sum(row)])
        if 0 in row:
            raise KitError(f"group '{group}' came out empty for some Vt: {row}")
    row = [sum(1 for n in removed if cells[n]["vt"] == vt) for vt in VT_ORDER]
    counts.append(["withdrawn"] + row + [sum(row)])
    row = [sum(1 for n in kept if cells[n]["vt"] == vt) for vt in VT_ORDER]
    counts.append(["kept"] + row + [sum(row)])
    row = [sum(1 for n in cells if cells[n]["vt"] == vt) for vt in VT_ORDER]
    counts.append(["in the kit"] + row + [sum(row)])
    with open(out / "counts.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(counts)

    def tcl_list(names):
        return " \\\n    ".join(names)

    (out / "dont_use.tcl").write_text(
        "# Generated by flow/cells/restricted_cells.py\n"
        f"set withdrawn_cells [list \\\n    {tcl_list(withdrawn)}]\n"
        f"set dont_use_cells [list \\\n    {tcl_list(dont_use)}]\n"
        f"set synth_dont_use_cells [list \\\n    {tcl_list(synth_dont_use)}]\n")
    (out / "cells.mk").write_text(
        "# Generated by flow/cells/restricted_cells.py\n"
        f"WITHDRAWN_CELLS := {' '.join(withdrawn)}\n"
        f"DONT_USE_CELLS := {' '.join(dont_use)}\n"
        f"SYNTH_DONT_USE_CELLS := {' '.join(synth_dont_use)}\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--platform", type=Path,
                        default=Path(flow_home) / "platforms" / "asap7" if flow_home else None,
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    args = parser.parse_args()
    if args.platform is None:
        parser.error("FLOW_HOME is not set and no --platform was given")

    try:
        cells = classify(args.platform)
        removed = withdraw(cells)
        entries = other_entries(cells, removed)
        counts = write_outputs(args.out, cells, removed, entries)
    except (KitError, OSError) as error:
        print(f"restricted_cells: error: {error}", file=sys.stderr)
        return 1

    width = max(len(row[0]) for row in counts)
    print(f"{'':{width}}  " + "  ".join(f"{vt:>5}" for vt in VT_ORDER) + "  total")
    for row in counts:
        print(f"{row[0]:{width}}  " + "  ".join(f"{v:5d}" for v in row[1:]))
    for stages, reason, names in entries:
        print(f"not used ({stages}): {len(names)} cells, {reason.split(',')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
