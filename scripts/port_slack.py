#!/usr/bin/env python3
"""Worst setup and hold slack of each port group in a sign-off run, at SS, TT and FF.

Reads timing/func/CORNER/sta.tsv of the run (its slack rows: kind, check, clock flag, slack in
ns, endpoint, startpoint) and prints one line a group, in ps. A group that no endpoint or
startpoint matches at some corner, a corner without its table, or a slack row that does not
parse stops the run.
"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("frame_* in", "start", re.compile(r"^frame_[^/]*$")),
    ("credit_posted, credit_nonposted, credit_completion in", "start",
     re.compile(r"^credit_(posted|nonposted|completion)[^/]*$")),
    ("issue_* and credit_ready out", "end", re.compile(r"^(issue_[^/]*|credit_ready)$")),
    ("ack_* out", "end", re.compile(r"^ack_[^/]*$")),
    ("register port in", "start", re.compile(r"^reg_(request|write|address|write_data)[^/]*$")),
    ("register port out", "end", re.compile(r"^reg_(acknowledge|read_data)[^/]*$")),
    ("core_reset_n, txf_reset_n in", "start", re.compile(r"^(core|txf)_reset_n$")),
]
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "setup", "output setup": "setup", "latch setup": "setup", "hold": "hold", "output hold": "hold"}


def worst(run, corner):
    table = run / "timing" / "func" / corner / "sta.tsv"
    if not table.exists():
        sys.exit(f"port_slack: {table} is missing")
    found = {}
    with table.open() as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[2] not in CHECKS:
                sys.exit(f"port_slack: {table} line {number} does not parse: {line.strip()}")
            check = CHECKS[fields[2]]
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"port_slack: {table} line {number} has no slack: {line.strip()}")
            end, start = fields[5], fields[6]
            for name, side, pattern in GROUPS:
                if pattern.match(start if side == "start" else end):
                    key = (name, check)
                    found[key] = min(found.get(key, slack), slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    arguments = parser.parse_args()

    by_corner = {corner: worst(arguments.run, corner) for corner in CORNERS}
    for name, _, _ in GROUPS:
        cells = []
        for check in ("setup", "hold"):
            values = [by_corner[corner].get((name, check)) for corner in CORNERS]
            if check == "setup" and None in values:
                sys.exit(f"port_slack: no {check} path for {name} at some corner")
            cells.append(" / ".join("-" if value is None else f"{value:.1f}" for value in values))
        print(f"{name:55s} setup {cells[0]:24s} hold {cells[1]}")


if __name__ == "__main__":
    main()
