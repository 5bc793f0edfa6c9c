#!/usr/bin/env python3
"""Write a DEF that holds only some nets of another DEF, with their wiring.

Release 2.2's metal-only change routes its changed and new nets in a scratch session
(flow/metal_eco_route.tcl); this takes those nets' entries out of that session's DEF so that the
next session reads them into the edited database. It fails if a listed net is missing, appears
twice or has no wiring, or if an entry does not end.

    def_nets.py ROUTED.def --nets NAMES.txt -o NETS.def
"""

import argparse
import sys


def plain(name):
    """A net name without DEF escapes, as the database gives it."""
    return name.replace("\\", "")


def read_header(lines):
    header = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
            header.append(line.rstrip("\n"))
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            break
    return header


def net_entries(lines):
    """Yield (name, text) for each entry of the NETS section."""
    in_nets = False
    entry = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not in_nets:
            if words[:1] == ["NETS"]:
                in_nets = True
            continue
        if entry is None:
            if words[:2] == ["END", "NETS"]:
                return
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"line {number}: no net entry starts here: {line.strip()}")
            entry = (words[1], [line.rstrip("\n")])
        else:
            entry[1].append(line.rstrip("\n"))
        if ";" in words:
            yield entry[0], "\n".join(entry[1])
            entry = None
    raise ValueError("the NETS section does not end" if in_nets else "the DEF has no NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    if not wanted:
        sys.exit("def_nets: the list of nets is empty")
    with open(arguments.def_path) as handle:
        lines = handle.readlines()

    found = {}
    try:
        for name, text in net_entries(lines):
            if plain(name) in wanted:
                if plain(name) in found:
                    sys.exit(f"def_nets: net {name} appears twice")
                found[plain(name)] = text
    except ValueError as error:
        sys.exit(f"def_nets: {arguments.def_path}: {error}")
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"def_nets: {len(missing)} nets are not in {arguments.def_path}: {', '.join(missing)}")
    unrouted = [name for name, text in found.items() if "ROUTED" not in text.split()]
    if unrouted:
        sys.exit(f"def_nets: {len(unrouted)} nets have no wiring: {', '.join(unrouted)}")

    header = read_header(lines)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(f"NETS {len(wanted)} ;\n")
        for name in wanted:
            handle.write(found[name] + "\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"def_nets: {len(wanted)} nets of {arguments.def_path} written to {arguments.output}")


if __name__ == "__main__":
    main()
