#!/usr/bin/env python3
"""The scan-only cells at the heads and tails of the chains, by the stage that made them, and the
hold room of the issue group's padded hops without their cells.

Reads scan_hops.tsv of each mode at FF and SS from scripts/recovery_analysis.tcl (make
grade_scan_padding) and prints, for the chain heads (scan_in to the first flop) and tails (the
tail latch to scan_out), how many scan-only cells each stage of the flow left there, their delay
at FF in the shift mode, the least hold and setup slack of those hops in the shift mode at FF and
SS, and the least setup slack in the functional mode, where the constraints bound scan_in and
scan_out by set_max_delay and leave their hold unchecked (NA), as reStructuredText. The stage is read from the cell's name: the flow's port buffering names its
cells input* and output*, the design repair load_slew*, the setup repair rebuffer* and the hold
repair hold*. For the hops between two registers of the issue group (the pattern of
scripts/recovery_tables.py) that carry scan-only cells, the room is the hold slack less the delay
of those cells, the least over the analyses that time the hop's hold: an estimate of the slack
without them, which leaves out the change in wire load. A cell of another name, or a slack or
delay that does not parse, stops the script.
"""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

from recovery_tables import ISSUE_GROUP

ANALYSES = ("shift_FF", "shift_SS", "func_FF", "func_SS")
STAGES = (("input", "port buffer"), ("output", "port buffer"), ("load_slew", "slew repair"),
          ("rebuffer", "setup repair"), ("hold", "hold repair"))
COLUMNS = ("chain", "hop", "launch_kind", "capture_kind", "scan_only_delay_ps", "hold_slack_ps",
           "setup_slack_ps", "scan_only_names")


def fail(message):
    sys.exit(f"scan_ends: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def stage(name):
    plain = name.replace("\\", "")
    for prefix, label in STAGES:
        if re.fullmatch(rf"{prefix}\d+", plain):
            return label
    fail(f"no stage is known for the cell {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("analysis", type=Path, help="folder with shift_FF/scan_hops.tsv and the others")
    arguments = parser.parse_args()

    ends = {}
    issue = {}
    for analysis in ANALYSES:
        path = arguments.analysis / analysis / "scan_hops.tsv"
        if not path.is_file():
            fail(f"cannot read {path}")
        with path.open() as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} lacks the columns {', '.join(missing)}")
            for line, row in enumerate(reader, start=2):
                if None in row.values() or None in row:
                    fail(f"{path} line {line} does not have one field for each column")
                where = f"{path} line {line}"
                if (row["launch_kind"], row["capture_kind"]) == ("flop", "flop") and ISSUE_GROUP.match(row["launch"]) \
                        and ISSUE_GROUP.match(row["capture"]) and row["scan_only_names"]:
                    hop = issue.setdefault((row["chain"], row["hop"]), {"rooms": [], "cells": row["scan_only_names"]})
                    if row["hold_slack_ps"] != "NA":
                        hop["rooms"].append(number(row["hold_slack_ps"], where) - number(row["scan_only_delay_ps"], where))
                    if analysis == "shift_FF":
                        hop["delay"] = number(row["scan_only_delay_ps"], where)
                if row["launch_kind"] == "port":
                    place = "chain head"
                elif row["capture_kind"] == "port":
                    place = "chain tail"
                else:
                    continue
                hop = ends.setdefault((place, row["chain"]), {"names": row["scan_only_names"], "hold": [],
                                                              "setup": [], "func": [], "seen": 0})
                if hop["names"] != row["scan_only_names"]:
                    fail(f"{where}: chain {row['chain']} has other scan-only cells than in {ANALYSES[0]}")
                hop["seen"] += 1
                if analysis.startswith("shift"):
                    hop["hold"].append(number(row["hold_slack_ps"], where))
                    hop["setup"].append(number(row["setup_slack_ps"], where))
                else:
                    if row["hold_slack_ps"] != "NA":
                        fail(f"{where}: the functional mode checks hold at a chain end ({row['hold_slack_ps']})")
                    hop["func"].append(number(row["setup_slack_ps"], where))
                if analysis == "shift_FF":
                    hop["delay"] = number(row["scan_only_delay_ps"], where)

    header = ["place", "hops", "cells"] + sorted({label for _, label in STAGES}) + \
        ["median / max delay ps (shift, FF)", "least hold / setup slack ps (shift)", "least setup slack ps (func)"]
    rows = []
    for place in ("chain head", "chain tail"):
        hops = [hop for (where, _), hop in sorted(ends.items()) if where == place]
        if len(hops) == 0:
            fail(f"no {place} in the tables")
        for hop in hops:
            if hop["seen"] != len(ANALYSES) or "delay" not in hop:
                fail(f"a {place} is missing from some of the analyses {', '.join(ANALYSES)}")
        counts = {label: 0 for label in header[3:-3]}
        for hop in hops:
            for name in filter(None, hop["names"].split(",")):
                counts[stage(name)] += 1
        delays = [hop["delay"] for hop in hops]
        rows.append([place, str(len(hops)), str(sum(counts.values()))] + [str(counts[label]) for label in header[3:-3]]
                    + [f"{statistics.median(delays):.1f} / {max(delays):.1f}",
                       f"{min(min(hop['hold']) for hop in hops):.1f} / {min(min(hop['setup']) for hop in hops):.1f}",
                       f"{min(min(hop['func']) for hop in hops):.1f}"])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)

    if not issue:
        fail("no padded hop within the issue group")
    for key, hop in issue.items():
        if not hop["rooms"] or "delay" not in hop:
            fail(f"the issue group's hop {key[1]} of chain {key[0]} has no hold slack or no delay at FF in shift")
    rooms = [min(hop["rooms"]) for hop in issue.values()]
    print()
    header = ["issue group", "padded hops", "cells", "median delay ps (shift, FF)", "room under 0 ps",
              "room 0 to 10 ps", "room 10 ps or more", "median room ps"]
    row = ["within issue", str(len(issue)), str(sum(len(hop["cells"].split(",")) for hop in issue.values())),
           f"{statistics.median(hop['delay'] for hop in issue.values()):.1f}",
           str(sum(room < 0 for room in rooms)), str(sum(0 <= room < 10 for room in rooms)),
           str(sum(room >= 10 for room in rooms)), f"{statistics.median(rooms):.1f}"]
    widths = [max(len(header[column]), len(row[column])) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
