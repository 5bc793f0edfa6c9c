#!/usr/bin/env python3
"""Endpoint slack histograms of sign-off runs, side by side, as reStructuredText.

Reads the per-endpoint slack lines that the sign-off run leaves in
timing/MODE/CORNER/sta.tsv of its folder (slack, max or min, check, flag, seconds, endpoint,
startpoint). Each run is given as LABEL=FOLDER.
"""

import argparse
import sys
from pathlib import Path

BINS = (0, 10, 20, 30, 50, 100, 200, 500)


def fail(message):
    sys.exit(f"slack_histogram: {message}")


def endpoint_slacks(folder, mode, corner, kind):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unexpected slack line {line.strip()!r}")
            if fields[1] != kind:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path} has no {kind} slack lines")
    return slacks


def label(low, high):
    if low is None:
        return f"under {BINS[0]} ps"
    if high is None:
        return f"{low} ps and over"
    return f"{low} to {high} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--kind", choices=("max", "min"), required=True, help="max for setup, min for hold")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    arguments = parser.parse_args()

    runs = []
    for run in arguments.runs:
        if "=" not in run:
            fail(f"{run!r} is not LABEL=FOLDER")
        name, folder = run.split("=", 1)
        runs.append((name, endpoint_slacks(folder, arguments.mode, arguments.corner, arguments.kind)))

    edges = [(None, BINS[0])] + list(zip(BINS, BINS[1:])) + [(BINS[-1], None)]
    rows = []
    for low, high in edges:
        counts = []
        for _, slacks in runs:
            counts.append(sum(1 for slack in slacks.values()
                              if (low is None or slack >= low) and (high is None or slack < high)))
        rows.append([label(low, high)] + [f"{count:,}" for count in counts])
    rows.append(["endpoints"] + [f"{len(slacks):,}" for _, slacks in runs])
    rows.append(["worst, ps"] + [f"{min(slacks.values()):.1f}" for _, slacks in runs])

    check = "setup" if arguments.kind == "max" else "hold"
    header = [f"{check} slack, {arguments.mode} at {arguments.corner}"] + [name for name, _ in runs]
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
