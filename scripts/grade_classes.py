#!/usr/bin/env python3
"""Failing endpoints of a grade analysis, by class of path.

Reads the tables of scripts/grade_analysis.tcl (one per mode and corner, named MODE_CORNER.tsv),
sorts every endpoint whose worst path fails into the classes below, the first rule that matches
winning, and prints a table for each check: the count, the worst slack and the worst path of
each class. An endpoint that matches no rule stops the run, and so does a table that is missing,
empty of its header, or has a line that does not parse.
"""

import argparse
import csv
import os
import re
import sys

# Ports have no instance part; a pin is INSTANCE/PIN.
ISSUE_PORT = re.compile(r"^(issue_[^/]*|credit_ready)$")
INPUT_PORT = re.compile(r"^(frame_|credit_(posted|nonposted|completion))[^/]*$")
ACK_PORT = re.compile(r"^ack_[^/]*$")
BOUND_PORT = re.compile(r"^(reg_|core_reset_n|txf_reset_n|scan_)[^/]*$")
# The carry loop: from the registers that hold the next start and the decoded beat, through the
# unit walk, to any register of the tracker
CARRY_START = re.compile(r"^u_boundary_tracker\.(next_start|tlps_left|tlp_index|held_index|held_descriptor|decode_)")
CARRY_END = re.compile(r"^u_boundary_tracker\.")
# The source advance: the release engine's pick and step loop and the descriptor read behind it
ADVANCE_START = re.compile(r"^(u_release_engine\.|u_descriptor_store\..*u_macro/)")
ADVANCE_END = re.compile(r"^u_release_engine\.")
MACRO = re.compile(r"(^|\.)u_macro/")
# The registers behind the issue ports, which the skew schedule clocks early
ISSUE_REGISTER = re.compile(r"^(u_issue_realigner\.(u_staging\.issue_data|issue_(valid|start|end|class))|u_ordering_engine\.credit_ready)_complement\S*/D$")

CLASSES = [
    ("issue", "issue outputs and credit_ready"),
    ("inputs", "credit and frame inputs"),
    ("issue_inputs", "paths into the issue registers"),
    ("carry", "boundary tracker: carry of the next start"),
    ("descriptor", "source advance: pick, step and descriptor read"),
    ("macro", "other macro paths"),
    ("ack", "ack outputs (txf_clk)"),
    ("bound", "crossing and asynchronous-input bounds"),
    ("register", "other register paths"),
    ("scan", "scan paths (lockup latches)"),
]


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if ISSUE_PORT.match(end):
        return "issue"
    if INPUT_PORT.match(start):
        return "inputs"
    if ACK_PORT.match(end):
        return "ack"
    if row["start_clock"] != row["end_clock"] or BOUND_PORT.match(start) or BOUND_PORT.match(end):
        return "bound"
    if ISSUE_REGISTER.match(end):
        return "issue_inputs"
    if CARRY_START.match(start) and CARRY_END.match(end):
        return "carry"
    if ADVANCE_START.match(start) and ADVANCE_END.match(end):
        return "descriptor"
    if MACRO.search(start) or MACRO.search(end):
        return "macro"
    if end.startswith("scan_lockup_") or start.startswith("scan_lockup_"):
        return "scan"
    if "/" in start and "/" in end:
        return "register"
    return None


def unit_of(pin):
    """The endpoint's unit: the instance path up to its register, without indices."""
    parts = re.sub(r"\[[^]]*\]", "", pin.split("/")[0]).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"grade_classes: {path} is missing")
    with open(path) as text:
        reader = csv.DictReader(text, delimiter="\t")
        expected = ["check", "slack_ps", "startpoint", "endpoint", "start_clock", "end_clock", "points"]
        if reader.fieldnames != expected:
            sys.exit(f"grade_classes: {path} has the header {reader.fieldnames}, not {expected}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["slack"] = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"grade_classes: {path} line {number} does not parse: {row}")
            if row["check"] not in ("setup", "hold") or None in row.values():
                sys.exit(f"grade_classes: {path} line {number} does not parse: {row}")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of MODE_CORNER.tsv tables")
    parser.add_argument("runs", nargs="+", help="MODE_CORNER names, such as func_SS")
    parser.add_argument("--near", type=float, default=50.0, help="also count endpoints under this slack (ps)")
    parser.add_argument("--units", action="store_true", help="split the other register paths by the endpoint's unit")
    arguments = parser.parse_args()

    for run in arguments.runs:
        rows = read_table(os.path.join(arguments.folder, f"{run}.tsv"))
        for check in ("setup", "hold"):
            selected = [row for row in rows if row["check"] == check]
            failing = [row for row in selected if row["slack"] < 0]
            near = [row for row in selected if row["slack"] < arguments.near]
            print(f"{run} {check}: {len(failing)} endpoints fail, {len(near)} under {arguments.near:g} ps")
            by_class = {}
            for row in near:
                name = classify(row)
                if name is None:
                    sys.exit(f"grade_classes: no class for {row['startpoint']} -> {row['endpoint']}")
                by_class.setdefault(name, []).append(row)
            for name, title in CLASSES:
                members = by_class.get(name, [])
                if not members:
                    continue
                worst = min(members, key=lambda row: row["slack"])
                fails = sum(1 for row in members if row["slack"] < 0)
                print(f"  {title:46s} fail {fails:5d}  under {arguments.near:g}: {len(members):5d}  "
                      f"worst {worst['slack']:8.1f}  {worst['startpoint']} -> {worst['endpoint']}")
                if arguments.units and name == "register":
                    units = {}
                    for row in members:
                        units.setdefault(unit_of(row["endpoint"]), []).append(row)
                    for unit, unit_rows in sorted(units.items(), key=lambda item: min(row["slack"] for row in item[1])):
                        worst = min(unit_rows, key=lambda row: row["slack"])
                        fails = sum(1 for row in unit_rows if row["slack"] < 0)
                        print(f"    {unit:44s} fail {fails:5d}  under {arguments.near:g}: {len(unit_rows):5d}  "
                              f"worst {worst['slack']:8.1f}  from {worst['startpoint']}")


if __name__ == "__main__":
    main()
