"""Joins the skew schedule measured at each corner into one table for the hand-off."""

import argparse
import csv
import sys
from pathlib import Path

SHARED = ["group", "clock", "members", "instances", "clock_pins", "planned_offset_ps"]


def read_corner(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"skew schedule view: {path} holds no group")
    return {row["group"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("corners", nargs="+", metavar="CORNER=CSV")
    args = parser.parse_args()

    measured = {}
    for item in args.corners:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"skew schedule view: give CORNER=CSV, not {item}")
        measured[corner] = read_corner(path)

    # Every corner must have measured the same groups on the same pins.
    first = next(iter(measured.values()))
    for corner, rows in measured.items():
        if list(rows) != list(first):
            sys.exit(f"skew schedule view: {corner} has groups {list(rows)}, not {list(first)}")
        for group, row in rows.items():
            for key in SHARED:
                if row[key] != first[group][key]:
                    sys.exit(f"skew schedule view: {group} has {key} {row[key]} at {corner}, "
                             f"{first[group][key]} elsewhere")

    header = list(SHARED)
    for corner in measured:
        header += [f"latency_{corner}_ps", f"offset_{corner}_ps", f"worst_pin_{corner}", f"worst_offset_{corner}_ps"]
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        for group, row in first.items():
            line = [row[key] for key in SHARED]
            for corner in measured:
                line += [measured[corner][group][key] for key in ("latency_ps", "offset_ps", "worst_pin", "worst_offset_ps")]
            writer.writerow(line)


if __name__ == "__main__":
    main()
