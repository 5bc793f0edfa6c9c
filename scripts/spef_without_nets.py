#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of the listed nets."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as text:
        wanted = {line.strip() for line in text if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        in_map = False
        for line in source:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and fields and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                name = names.get(fields[1], fields[1]).replace("\\", "")
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    print(f"spef_without_nets: {len(dropped)} nets left out, {len(missing)} listed nets not in the file")
    for name in sorted(missing):
        print(f"spef_without_nets: {name} has no parasitics in {arguments.spef}")


if __name__ == "__main__":
    sys.exit(main())
