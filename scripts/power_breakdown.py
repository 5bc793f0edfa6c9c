#!/usr/bin/env python3
"""Sign-off power of a routed block by cell group and by top-level unit, as reStructuredText tables."""

import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys

KINDS = ("internal", "switching", "leakage", "total")
GROUPS = ("macros", "fill and taps", "clock network", "registers", "scan path", "hold buffers", "combinational")
MACRO_MASTERS = ("fakeram", "fakeregfile")
FILL_MASTERS = ("TAPCELL", "FILLER", "DECAP")
REGISTER_MASTERS = ("SDFH", "DFF", "DLL", "DHL")
DEPTH = 12
TOLERANCE = 1e-6

LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Failure(Exception):
    pass


def open_text(path):
    try:
        return (gzip.open if path.endswith(".gz") else open)(path, "rt")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def table_rows(path, columns):
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} columns instead of {len(header)}: {line.rstrip()!r}")
            yield number, line, dict(zip(header, fields))


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    power = {}
    for number, line, row in table_rows(path, ("instance", "cell") + tuple(f"{kind}_w" for kind in KINDS)):
        try:
            values = [float(row[f"{kind}_w"]) for kind in KINDS]
        except ValueError:
            values = []
        if len(values) != len(KINDS) or not all(map(math.isfinite, values)):
            raise Failure(f"{path}:{number}: not a number of watts: {line.rstrip()!r}")
        name = plain(row["instance"])
        if name in power:
            raise Failure(f"{path}:{number}: instance {name} listed twice")
        power[name] = (row["cell"], values)
    return power


def read_cells(path):
    cells = {}
    for number, line, row in table_rows(path, ("name", "area_um2", "clock")):
        try:
            area = float(row["area_um2"])
        except ValueError:
            area = None
        if area is None or row["clock"] not in ("0", "1"):
            raise Failure(f"{path}:{number}: bad area or clock flag: {line.rstrip()!r}")
        cells[plain(row["name"])] = (area, row["clock"] == "1")
    return cells


def read_padding(path):
    scan_only = {}
    for number, line, row in table_rows(path, ("name", "scan_only")):
        if row["scan_only"] not in ("0", "1"):
            raise Failure(f"{path}:{number}: bad scan_only flag: {line.rstrip()!r}")
        scan_only[plain(row["name"])] = row["scan_only"] == "1"
    return scan_only


def pin_directions(folder, masters):
    paths = sorted(glob.glob(os.path.join(folder, "*.lib*")))
    if not paths:
        raise Failure(f"no Liberty files in {folder}")
    directions = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = pin = None
        for kind, name, direction in LIBERTY_TOKEN.findall(text):
            if kind == "cell":
                cell, pin = name, None
            elif kind:
                pin = name if kind != "pg_pin" else None
            elif cell in masters and pin:
                directions.setdefault(cell, {})[pin] = direction
        if masters <= directions.keys():
            return directions
    raise Failure(f"no Liberty cell in {folder} for {', '.join(sorted(masters - directions.keys()))}")


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, [(pin, net), ...])."""
    with open_text(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(text)]
    instances = {}
    position = 0

    def fail(start):
        line = text.count("\n", 0, tokens[start][1]) + 1
        end = next((index for index in range(start, len(tokens)) if tokens[index][0] == ";"), len(tokens) - 1)
        statement = text[tokens[start][1]:tokens[end][1] + 1]
        raise Failure(f"{path}:{line}: cannot parse {' '.join(statement.split())[:300]!r}")

    def take(expected=None):
        nonlocal position
        token = tokens[position][0]
        if expected is not None and token != expected:
            raise ValueError
        position += 1
        return token

    def identifier():
        token = take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            raise ValueError
        return token

    def net():
        token = take()
        if token[0].isdigit():
            return None
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            raise ValueError
        if tokens[position][0] == "[":
            take("[")
            token += f"[{take()}]"
            take("]")
        return token

    while position < len(tokens):
        start = position
        keyword = tokens[position][0]
        if keyword == "endmodule":
            position += 1
            continue
        if keyword in DECLARATIONS:
            while position < len(tokens) and tokens[position][0] != ";":
                position += 1
            position += 1
            continue
        try:
            master, name = identifier(), plain(identifier())
            take("(")
            connections = []
            while tokens[position][0] == ".":
                take(".")
                pin = identifier()
                take("(")
                if tokens[position][0] == "{":
                    take("{")
                    nets = [net()]
                    while take() == ",":
                        nets.append(net())
                    if tokens[position - 1][0] != "}":
                        raise ValueError
                elif tokens[position][0] == ")":
                    nets = []
                else:
                    nets = [net()]
                take(")")
                connections += [(pin, item) for item in nets if item is not None]
                if tokens[position][0] == ",":
                    take(",")
            take(")")
            take(";")
        except (ValueError, IndexError):
            fail(start)
        if name in instances:
            fail(start)
        instances[name] = (master, connections)
    return instances


def connectivity(instances, directions):
    """Forward and backward neighbours of each instance through its nets."""
    drivers, loads = collections.defaultdict(set), collections.defaultdict(set)
    for name, (master, connections) in instances.items():
        for pin, net in connections:
            direction = directions[master].get(pin)
            if direction is None:
                raise Failure(f"{master} has no pin {pin} in the Liberty files (instance {name})")
            if direction in ("output", "inout"):
                drivers[net].add(name)
            if direction in ("input", "inout"):
                loads[net].add(name)
    forward, backward = collections.defaultdict(set), collections.defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            forward[source] |= loads.get(net, set())
        for sink in loads.get(net, ()):
            backward[sink] |= sources
    return forward, backward


def reached_unit(start, neighbours, units):
    counts = collections.Counter()
    seen, frontier = {start}, [start]
    for _ in range(DEPTH):
        following = []
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other in seen:
                    continue
                seen.add(other)
                if other in units:
                    counts[units[other]] += 1
                else:
                    following.append(other)
        frontier = following
    if not counts:
        return None
    return min(counts, key=lambda unit: (-counts[unit], unit))


def group_of(name, master, cells, hold_buffers, scan_cells):
    if master.startswith(MACRO_MASTERS):
        return "macros"
    if master.startswith(FILL_MASTERS):
        return "fill and taps"
    if cells.get(name, (0, False))[1] or master.startswith("ICG"):
        return "clock network"
    if master.startswith(REGISTER_MASTERS):
        return "registers"
    if hold_buffers.get(name) or name in scan_cells:
        return "scan path"
    if name in hold_buffers:
        return "hold buffers"
    return "combinational"


def rst_table(title, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return "   " + "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist of the same layout")
    parser.add_argument("--cells", required=True, help="cells.tsv of the recovery analysis (area, clock flag)")
    parser.add_argument("--padding", required=True, help="padding.tsv of the recovery analysis: hold buffers and scan-path delay cells")
    parser.add_argument("--scan-cells", help="further scan-path cells, one instance name a line")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the Liberty files (default: $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--tsv", help="also write the table rows to this file")
    args = parser.parse_args()

    try:
        # inputs
        power = read_power(args.instances)
        cells = read_cells(args.cells)
        hold_buffers = read_padding(args.padding)
        scan_cells = set()
        if args.scan_cells:
            with open_text(args.scan_cells) as handle:
                scan_cells = {plain(line.strip()) for line in handle if line.strip()}
        instances = read_netlist(args.netlist)

        # cross-check the files
        for source, names in (("cells", cells), ("hold buffers", hold_buffers), ("scan cells", scan_cells),
                              ("netlist", instances)):
            stray = sorted(set(names) - power.keys())
            if stray:
                raise Failure(f"{len(stray)} {source} instances have no power row, first {stray[0]}")
        for name, (master, _) in power.items():
            physical = master.startswith(FILL_MASTERS)
            if not physical and name not in instances:
                raise Failure(f"{name} ({master}) has power but is not in the netlist")
            if not physical and name in instances and instances[name][0] != master:
                raise Failure(f"{name} is {master} in the power report but {instances[name][0]} in the netlist")
            if not physical and not master.startswith(MACRO_MASTERS) and name not in cells:
                raise Failure(f"{name} ({master}) has no row in {args.cells}")

        # units
        directions = pin_directions(args.liberty, {master for master, _ in instances.values()})
        forward, backward = connectivity(instances, directions)
        # A dotted name whose first part is no register's or macro's unit (the ECO's eco_u_* tie
        # cells) is placed through the netlist like an unnamed gate.
        storage = {name for name, (master, _) in power.items() if master.startswith(MACRO_MASTERS + REGISTER_MASTERS)}
        unit_names = {name.split(".")[0] for name in storage if "." in name}
        unit_of = {name: name.split(".")[0] for name in power if "." in name and name.split(".")[0] in unit_names}
        sequential = {name: unit for name, unit in unit_of.items() if name in storage}
        for name in power:
            if name not in unit_of:
                unit_of[name] = (reached_unit(name, forward, sequential) or reached_unit(name, backward, sequential)
                                 or "top")

        # sums
        group_sums = {group: [0, 0.0] + [0.0] * len(KINDS) for group in GROUPS}
        unit_sums = collections.defaultdict(lambda: [0, 0.0] + [0.0] * len(KINDS))
        file_sums = [0.0] * len(KINDS)
        for name, (master, values) in power.items():
            area = cells.get(name, (0.0, False))[0]
            for sums in (group_sums[group_of(name, master, cells, hold_buffers, scan_cells)], unit_sums[unit_of[name]]):
                sums[0] += 1
                sums[1] += area
                for index, value in enumerate(values):
                    sums[2 + index] += value
            file_sums = [total + value for total, value in zip(file_sums, values)]

        # totals must match the file
        for label, sums in (("group", group_sums), ("unit", unit_sums)):
            for index, kind in enumerate(KINDS):
                added = sum(row[2 + index] for row in sums.values())
                if abs(added - file_sums[index]) > TOLERANCE * abs(file_sums[index]):
                    raise Failure(f"{kind} power by {label} adds to {added:.9g} W, the file to {file_sums[index]:.9g} W")
        parts = sum(file_sums[:3])
        if abs(parts - file_sums[3]) > TOLERANCE * abs(file_sums[3]):
            raise Failure(f"internal, switching and leakage add to {parts:.9g} W, total_w to {file_sums[3]:.9g} W")
    except Failure as error:
        sys.exit(f"power_breakdown: {error}")

    # tables
    columns = ["cells", "area um2"] + [f"{kind} mW" for kind in KINDS]
    ordered_units = sorted(unit_sums, key=lambda unit: (-unit_sums[unit][-1], unit))
    everything = [sum(row[index] for row in group_sums.values()) for index in range(2 + len(KINDS))]
    tables = {"group": [(group, group_sums[group]) for group in GROUPS] + [("total", everything)],
              "unit": [(unit, unit_sums[unit]) for unit in ordered_units] + [("total", everything)]}
    for label, rows in tables.items():
        text = [[name, str(sums[0]), f"{sums[1]:.1f}"] + [f"{value * 1e3:.3f}" for value in sums[2:]] for name, sums in rows]
        print(rst_table(f"Power by {label}", [label] + columns, text))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(["table", "name", "cells", "area_um2"] + [f"{kind}_mw" for kind in KINDS]) + "\n")
            for label, rows in tables.items():
                for name, sums in rows:
                    handle.write("\t".join([label, name, str(sums[0]), f"{sums[1]:.4f}"]
                                           + [f"{value * 1e3:.6f}" for value in sums[2:]]) + "\n")


if __name__ == "__main__":
    main()
