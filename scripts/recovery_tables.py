#!/usr/bin/env python3
"""Scan padding by place in the chains, with what it covers and costs, as reStructuredText.

Reads the tables of scripts/recovery_analysis.tcl (scan_hops.tsv, padding.tsv and cells.tsv of
each mode at FF and SS) and the per-instance power of a sign-off run (power/instances.tsv).
"""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

ISSUE_GROUP = re.compile(r"u_issue_realigner\.(u_staging\.issue_data|issue_valid|issue_start|issue_end|issue_class)"
                         r"|u_ordering_engine\.credit_ready")


def fail(message):
    sys.exit(f"recovery_tables: {message}")


def read_table(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text):
    return None if text == "NA" else float(text)


def clock_groups(sta_tsv):
    groups = {}
    with sta_tsv.open() as stream:
        for line in stream:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                name = fields[2].rsplit("/", 1)[0]
                group = "txf" if fields[1] == "txf_clk" else "issue" if ISSUE_GROUP.match(name) else "core"
                groups[name] = group
    if not groups:
        fail(f"{sta_tsv} has no clock sinks")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("analysis", type=Path)
    parser.add_argument("signoff", type=Path, help="folder of release 1.1's sign-off run")
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()

    power = {}
    for row in read_table(arguments.signoff / "power" / "instances.tsv"):
        power[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1000.0
    groups = clock_groups(arguments.signoff / "timing" / "func" / "FF" / "sta.tsv")
    area = {row["name"]: float(row["area_um2"]) for row in read_table(arguments.analysis / "func_FF" / "cells.tsv")}

    def group(name):
        plain = name.replace("\\", "")
        if plain not in groups:
            fail(f"{plain} has no clock group in the sign-off's sinks")
        return groups[plain]

    hops = {}
    for analysis in ("shift_FF", "shift_SS", "func_FF", "func_SS"):
        for row in read_table(arguments.analysis / analysis / "scan_hops.tsv"):
            key = (row["chain"], row["hop"])
            hop = hops.setdefault(key, {"row": row, "slack": {}, "delay": {}})
            hop["slack"][analysis] = number(row["hold_slack_ps"])
            hop["delay"][analysis] = number(row["scan_only_delay_ps"])

    places = {}
    for hop in hops.values():
        row = hop["row"]
        if row["launch_kind"] == "port":
            place = "chain head"
        elif row["capture_kind"] == "port":
            place = "chain tail"
        else:
            launch, capture = group(row["launch"]), group(row["capture"])
            if row["capture_kind"] == "latch":
                place = f"{launch} into a lockup latch"
            elif row["launch_kind"] == "latch":
                place = f"lockup latch into {capture}"
            elif launch == capture:
                place = f"within {launch}"
            else:
                place = f"{launch} to {capture}"
        names = [name for name in row["scan_only_names"].split(",") if name]
        entry = places.setdefault(place, {"hops": 0, "padded": 0, "cells": 0, "area": 0.0, "power": 0.0,
                                          "delays": [], "needed": 0})
        entry["hops"] += 1
        if not names:
            continue
        entry["padded"] += 1
        entry["cells"] += len(names)
        entry["area"] += sum(area[name] for name in names)
        entry["power"] += sum(power[name.replace("\\", "")] for name in names)
        entry["delays"].append(hop["delay"]["shift_FF"] or 0.0)
        rooms = [hop["slack"][a] - (hop["delay"][a] or 0.0) for a in hop["slack"] if hop["slack"][a] is not None]
        if rooms and min(rooms) < arguments.margin:
            entry["needed"] += 1

    header = ["place", "hops", "padded", "cells", "area um2", "power uW", "median pad ps (FF)",
              f"padded hops under {arguments.margin:g} ps without it"]
    rows = []
    for place, entry in sorted(places.items()):
        median = statistics.median(entry["delays"]) if entry["delays"] else 0.0
        rows.append([place, f"{entry['hops']:,}", f"{entry['padded']:,}", f"{entry['cells']:,}",
                     f"{entry['area']:.1f}", f"{entry['power'] * 1000:.1f}", f"{median:.1f}", f"{entry['needed']:,}"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
