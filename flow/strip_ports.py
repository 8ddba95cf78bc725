#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into wires.

The equivalence check compares a placed netlist with the RTL, whose scan
outputs are tied low. Those outputs are taken off both sides, so the copy made
here keeps every cell and net and only drops the ports from the module's
interface.
"""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise SystemExit(f"strip_ports: no module {top}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]

    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire\1%s;" % port, body)
        if count != 1:
            raise SystemExit(f"strip_ports: {port} is not declared once as an output of {top}")

    new_header = "module %s (%s);" % (top, ",\n    ".join(kept))
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(strip(text, arguments.top, arguments.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
