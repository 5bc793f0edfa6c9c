#!/usr/bin/env python3
"""Delay cells that release 1.2 removes, and the lockup latches at the chain tails.

Reads the tables of scripts/recovery_analysis.tcl for both modes at both corners. Only cells
that hold repair put in (named holdN) go, and only where every endpoint behind it keeps the hold
margin in each of the four analyses after the cells removed above or below it, also across
buffers and inverters, are taken off too; the padding of a chain's last hop goes with the latch
that takes its place. The layout stage checks each removal again on the live timing.
"""

import argparse
import csv
import sys
from pathlib import Path

ANALYSES = ("func_FF", "func_SS", "shift_FF", "shift_SS")


def fail(message):
    sys.exit(f"recovery_plan: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or ())
        if missing:
            fail(f"{path} lacks the columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, path, name):
    if text == "NA":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {name} has {text!r}, not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("analysis", type=Path, help="folder with func_FF, func_SS, shift_FF, shift_SS")
    parser.add_argument("output", type=Path)
    parser.add_argument("--margin", type=float, required=True, help="hold margin in ps")
    arguments = parser.parse_args()

    # Padding cells with their delay and output slack in each analysis
    cells = {}
    for analysis in ANALYSES:
        path = arguments.analysis / analysis / "padding.tsv"
        for row in read_table(path, ("name", "master", "hold_named", "scan_only", "hop", "next_to_port",
                                     "drives_padding", "delay_ps", "hold_slack_ps")):
            cell = cells.setdefault(row["name"], {
                "master": row["master"], "hold_named": row["hold_named"] == "1",
                "scan_only": row["scan_only"] == "1", "hop": row["hop"],
                "next_to_port": row["next_to_port"] == "1",
                "children": [] if row["drives_padding"] == "NA" else row["drives_padding"].split(","),
                "delay": {}, "slack": {}})
            cell["delay"][analysis] = number(row["delay_ps"], path, "delay_ps")
            cell["slack"][analysis] = number(row["hold_slack_ps"], path, "hold_slack_ps")

    # Chain tails
    hops = read_table(arguments.analysis / "shift_FF" / "scan_hops.tsv",
                      ("chain", "hop", "launch_kind", "launch", "capture_kind", "capture", "scan_only_names"))
    tails = {}
    for row in hops:
        if row["capture_kind"] == "port":
            if row["launch_kind"] != "flop":
                fail(f"chain {row['chain']} ends on a {row['launch_kind']}, not a flop")
            tails[f"{row['chain']}:{row['hop']}"] = (int(row["chain"]), row["launch"], row["capture"])
    if len(tails) != 16:
        fail(f"{len(tails)} chain tails, not 16")

    # Tree of padding: each cell's parent is the padding cell that drives it
    parent = {}
    for name, cell in cells.items():
        for child in cell["children"]:
            if child not in cells:
                fail(f"{name} drives {child}, which has no row")
            parent[child] = name

    def ancestors(name):
        while name in parent:
            name = parent[name]
            yield name

    def descendants(name):
        for child in cells[name]["children"]:
            yield child
            yield from descendants(child)

    # Tail padding goes with the latch; the rest only where every analysis keeps the margin.
    removed = {}
    reasons = {}
    removed_delay = {name: {analysis: 0.0 for analysis in ANALYSES} for name in cells}

    def take(name, reason):
        removed[name] = cells[name]
        reasons[name] = reason
        for other in [name, *ancestors(name), *descendants(name)]:
            for analysis in ANALYSES:
                removed_delay[other][analysis] += cells[name]["delay"][analysis] or 0.0

    for name, cell in cells.items():
        if cell["hop"] in tails and cell["hold_named"] and not cell["next_to_port"]:
            take(name, "tail")

    def removable(name):
        cell = cells[name]
        if name in removed or cell["next_to_port"] or not cell["hold_named"]:
            return False
        for other in [name, *ancestors(name)]:
            for analysis in ANALYSES:
                slack = cells[other]["slack"][analysis]
                delay = cell["delay"][analysis]
                if slack is None:
                    continue
                if delay is None:
                    return False
                if slack - arguments.margin - removed_delay[other][analysis] - delay < 0:
                    return False
        return True

    def depth(name):
        return sum(1 for _ in ancestors(name))

    def least_room(name):
        cell = cells[name]
        rooms = [cell["slack"][a] - (cell["delay"][a] or 0.0) for a in ANALYSES if cell["slack"][a] is not None]
        return min(rooms) if rooms else float("inf")

    for name in sorted(cells, key=lambda name: (depth(name), -least_room(name), name)):
        if removable(name):
            kind = "scan" if cells[name]["scan_only"] else "hold"
            if cells[name]["hop"] != "NA" and cells[name]["hop"].endswith(":0"):
                kind = "head"
            take(name, kind)

    # Outputs
    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "remove.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))
    with (arguments.output / "latches.txt").open("w") as stream:
        for chain, flop, port in sorted(tails.values()):
            stream.write(f"scan_lockup_tail_{chain} {flop} {port}\n")
    counts = {}
    for name, reason in reasons.items():
        counts[reason] = counts.get(reason, 0) + 1
    kept_hold = sum(1 for name, cell in cells.items() if cell["hold_named"] and not cell["scan_only"] and name not in removed)
    kept_scan = sum(1 for name, cell in cells.items() if cell["scan_only"] and name not in removed)
    summary = [f"margin {arguments.margin:g} ps",
               f"padding cells {len(cells)}",
               f"removed {len(removed)}: " + ", ".join(f"{reason} {count}" for reason, count in sorted(counts.items())),
               f"kept: functional hold buffers {kept_hold}, scan-only cells {kept_scan}",
               f"lockup latches {len(tails)}"]
    (arguments.output / "plan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
