#!/usr/bin/env python3
"""Design description of the patched copy, with its paths taken from the repository root.

The testbench runs from the repository root, so each run also gets +cases= with the copy's
case folder.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the patched copy")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns, for a speed grade")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as text:
        design = json.load(text)

    def rooted(path):
        full = os.path.join(arguments.source, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design: {path} is not in {arguments.source}")
        return full

    design["files"] = [rooted(path) for path in design["files"]]
    design["inc"] = [rooted(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [rooted(path) for path in bench[key]]
    cases = rooted("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}/" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if os.path.exists(os.path.join(arguments.source, design[key])):
            design[key] = rooted(design[key])

    for setting in arguments.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco_design: --clock {setting} names no single clock of the design")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    with open(arguments.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {arguments.source}")


if __name__ == "__main__":
    main()
