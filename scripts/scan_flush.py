#!/usr/bin/env python3
"""Inputs of the scan flush simulation: cell models, chain lengths and a broken netlist."""

import argparse
import glob
import os
import re
import sys

CELL_SUFFIX = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CHAIN_LINE = re.compile(r"^scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) segments((?: \d+)+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# With specify blocks off, the kit's flops and latches switch in zero time. A clock that reaches a
# flop through a clock gate or a tree of buffers then comes a few evaluation steps after it reached
# the flop's neighbour, and depending on the simulator's order of events the flop can take the
# neighbour's new bit. A clock-to-output delay on every flop and latch keeps each capture on the old value.
OUTPUT_DELAY_NS = "0.01"


def fail(message):
    print(f"scan_flush.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def netlist_cells(text):
    cells = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            cells.add(match.group(1))
    return cells


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    return names


def kit_modules(kit_dir):
    modules = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules:
        fail(f"no cell models in {kit_dir}")
    return modules, primitives


def write_models(arguments):
    cells = netlist_cells(read_text(arguments.netlist))
    macros = module_names(arguments.macro_models)
    modules, primitives = kit_modules(arguments.kit)

    # Each used cell from the kit's model of the same function
    out = ["`timescale 1ns/10ps", ""]
    used_primitives = set()
    missing = []
    for cell in sorted(cells - macros):
        match = CELL_SUFFIX.match(cell)
        kit_name = match and f"{match.group(1)}_R"
        if kit_name not in modules:
            if NO_LOGIC.match(cell):
                out += [f"module {cell};", "endmodule", ""]
            else:
                missing.append(cell)
            continue
        body = modules[kit_name].replace(kit_name, cell, 1)
        if SEQUENTIAL.match(cell):
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({OUTPUT_DELAY_NS}) (\1, \2);", body)
            if count != 1:
                fail(f"cannot find the output of sequential cell {kit_name}")
        used_primitives.update(name for name in primitives if re.search(rf"\b{name}\s*\(", body))
        out += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        fail(f"no model for {len(missing)} cells of {arguments.netlist}: {' '.join(missing)}")

    out += [primitives[name] + "\n" for name in sorted(used_primitives)]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(cells - macros)} cell models in {arguments.output}, {len(cells & macros)} macros from their own models")


def write_chains(arguments):
    lines = [line.strip() for line in read_text(arguments.chains).splitlines() if line.strip()]
    if not lines:
        fail(f"{arguments.chains} lists no chains")

    lengths = []
    for number, line in enumerate(lines):
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{arguments.chains}:{number + 1}: cannot read '{line}'")
        scan_in, scan_out, length = (int(group) for group in match.groups()[:3])
        segments = [int(word) for word in match.group(4).split()]
        if scan_in != number or scan_out != number:
            fail(f"{arguments.chains}:{number + 1}: chain {number} must run from scan_in[{number}] to scan_out[{number}]")
        if sum(segments) != length:
            fail(f"{arguments.chains}:{number + 1}: segments add up to {sum(segments)}, not {length}")
        lengths.append(length)

    with open(arguments.output, "w") as handle:
        handle.write(f"+chains={len(lengths)}\n")
        for number, length in enumerate(lengths):
            handle.write(f"+length_{number}={length}\n")
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops in {arguments.output}")


class Netlist:
    def __init__(self, text):
        self.parse(text)

    def parse(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            if match.group(1) in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[match.group(2)] = (match.group(1), pins, match.span(3))
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((match.group(2), pin))

    def scan_loads(self, net, depth=0):
        """Scan inputs and lockup latches that a net reaches, also through buffers and inverters."""
        found = []
        for name, pin in self.loads.get(net, []):
            cell, pins, _ = self.instances[name]
            if pin == "SI" or (cell.startswith("DLL") and pin == "D"):
                found.append(name)
            elif pin == "A" and depth < 8 and re.match(r"(BUF|INV|HB|CKINV)", cell) and "Y" in pins:
                found += self.scan_loads(pins["Y"], depth + 1)
        return found

    def chain(self, index):
        """Scan flops of one chain in shift order."""
        flops = []
        passed = set()
        net = f"scan_in[{index}]"
        while True:
            following = self.scan_loads(net)
            if len(following) > 1:
                fail(f"net {net} of chain {index} reaches {len(following)} scan inputs")
            if not following or following[0] in passed:
                return flops
            name = following[0]
            passed.add(name)
            pins = self.instances[name][1]
            if "SI" in pins:
                flops.append(name)
            net = pins.get("QN") or pins.get("Q")

    def reconnect(self, instance, pin, net):
        cell, pins, (start, end) = self.instances[instance]
        body, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(pins[pin])}\s*\)", f".{pin}({net})", self.text[start:end])
        if count != 1:
            fail(f"cannot reconnect pin {pin} of {instance}")
        self.parse(self.text[:start] + body + self.text[end:])


def write_broken(arguments):
    netlist = Netlist(read_text(arguments.netlist))
    for number, line in enumerate(read_text(arguments.case).splitlines()):
        words = line.split("#")[0].split()
        if not words:
            continue

        # A capture ties the scan enable of one flop low, so that it takes D while shifting.
        if len(words) == 2 and words[0] == "capture":
            name = words[1] if words[1].startswith("\\") else "\\" + words[1]
            if name not in netlist.instances:
                fail(f"{arguments.case}:{number + 1}: no instance {words[1]}")
            netlist.reconnect(name, "SE", "1'b0")
            print(f"{words[1]}: scan enable tied low")
            continue
        if len(words) != 3 or words[1] not in ("bypass", "open") or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{arguments.case}:{number + 1}: expected 'CHAIN bypass|open POSITION' or 'capture INSTANCE', not '{line}'")
        chain, fault, position = int(words[0]), words[1], int(words[2])
        flops = netlist.chain(chain)
        if position + 1 >= len(flops):
            fail(f"chain {chain} has {len(flops)} flops, too few to break at {position}")

        # A bypass hands the scan input of flop POSITION to the next flop, which drops POSITION
        # from the chain. An open leaves the scan input of POSITION undriven.
        target = flops[position]
        if fault == "bypass":
            target = flops[position + 1]
            net = netlist.instances[flops[position]][1]["SI"]
        else:
            net = f"scan_flush_open_{chain}"
            netlist.parse(re.sub(r"(\n\s*wire )", rf"\1{net};\1", netlist.text, count=1))
        netlist.reconnect(target, "SI", net)
        print(f"chain {chain}: {fault} at flop {position} ({target} SI now on {net})")

    with open(arguments.output, "w") as handle:
        handle.write(netlist.text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models named as in the netlist")
    models.add_argument("netlist")
    models.add_argument("kit", help="folder of the kit's standard cell models")
    models.add_argument("output")
    models.add_argument("macro_models", nargs="*", help="models of the macros")
    models.set_defaults(run=write_models)

    chains = commands.add_parser("chains", help="chain lengths as plusargs of the testbench")
    chains.add_argument("chains", help="chain report of the scan stitching")
    chains.add_argument("output")
    chains.set_defaults(run=write_chains)

    broken = commands.add_parser("break", help="copy of the netlist with the faults of a case")
    broken.add_argument("netlist")
    broken.add_argument("case")
    broken.add_argument("output")
    broken.set_defaults(run=write_broken)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
