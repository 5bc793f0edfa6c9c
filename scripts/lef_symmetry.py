#!/usr/bin/env python3
"""Declare the symmetry of a block's LEF abstract, after its CLASS line; a second run changes nothing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to change in place")
    parser.add_argument("symmetry", nargs="+", choices=["X", "Y", "R90"], help="symmetries of the block")
    arguments = parser.parse_args()

    with open(arguments.lef) as text:
        lines = text.read().splitlines(keepends=True)
    statement = f"  SYMMETRY {' '.join(arguments.symmetry)} ;\n"
    classes = [index for index, line in enumerate(lines) if re.match(r"\s+CLASS BLOCK\s*;", line)]
    if len(classes) != 1:
        sys.exit(f"lef_symmetry: {arguments.lef} has {len(classes)} CLASS BLOCK lines, not one")
    existing = [line for line in lines if re.match(r"\s+SYMMETRY\b", line)]
    if existing and existing != [statement]:
        sys.exit(f"lef_symmetry: {arguments.lef} already declares {existing[0].strip()}")
    if not existing:
        lines.insert(classes[0] + 1, statement)
        with open(arguments.lef, "w") as text:
            text.writelines(lines)
    print(f"lef_symmetry: {arguments.lef} declares SYMMETRY {' '.join(arguments.symmetry)}")


if __name__ == "__main__":
    main()
