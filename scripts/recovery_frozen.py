#!/usr/bin/env python3
"""Writes the cells that the recovery removed into the [frozen] except list of its sign-off
configuration, between the lines '# removed cells begin' and '# removed cells end'."""

import argparse
import sys
from pathlib import Path

BEGIN = "  # removed cells begin"
END = "  # removed cells end"
PER_LINE = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", type=Path, help="removed_cells.txt of the recovery's last stage")
    parser.add_argument("configuration", type=Path)
    arguments = parser.parse_args()

    if not arguments.removed.is_file():
        sys.exit(f"recovery_frozen: cannot read {arguments.removed}")
    names = [line.strip() for line in arguments.removed.read_text().splitlines() if line.strip()]
    for name in names:
        if '"' in name or "\\" in name:
            sys.exit(f"recovery_frozen: {name!r} cannot stand in a TOML string as it is")
    lines = arguments.configuration.read_text().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        sys.exit(f"recovery_frozen: {arguments.configuration} lacks one pair of the marker lines")
    block = []
    for start in range(0, len(names), PER_LINE):
        block.append("  " + " ".join(f'"{name}",' for name in names[start:start + PER_LINE]))
    lines[lines.index(BEGIN) + 1:lines.index(END)] = block
    arguments.configuration.write_text("\n".join(lines))
    print(f"recovery_frozen: {len(names)} removed cells in {arguments.configuration}")


if __name__ == "__main__":
    main()
