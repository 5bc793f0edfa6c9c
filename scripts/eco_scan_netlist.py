#!/usr/bin/env python3
"""Give a synthesized netlist the scan and clock structure of a routed database.

The functional ECO matches the routed database to a new netlist signal by signal, so the new
netlist must carry what the layout added to the old one: each scan flop with its master, scan
input and scan enable, the lockup latches and the scan outputs, the clock gate copies with the
registers that each clocks, and the clock muxes as rebuilt. Registers that the database does not
hold stay plain flops; the ECO stitches them afterwards.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
INVERTER = "INVx1_ASAP7_75t_L"


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.head = []
        self.instances = []
        self.tail = []
        self.by_name = {}
        current = None
        with open(path) as text:
            for line in text:
                line = line.rstrip("\n")
                start = INSTANCE.match(line)
                if current is None and start and not line.lstrip().startswith(("input", "output", "wire")):
                    current = {"cell": start.group(1), "name": plain(start.group(2)), "pins": []}
                    continue
                if current is not None:
                    if line.strip() == ");":
                        self.by_name[current["name"]] = current
                        self.instances.append(current)
                        current = None
                        continue
                    pin = PIN.match(line)
                    if not pin:
                        sys.exit(f"eco_scan_netlist: unread line in {current['name']}: {line}")
                    current["pins"].append([pin.group(1), pin.group(2)])
                    continue
                if line.strip() == "endmodule":
                    self.tail.append(line)
                elif self.tail:
                    self.tail.append(line)
                else:
                    self.head.append(line)
        if not self.instances or not self.tail:
            sys.exit(f"eco_scan_netlist: {path} holds no module body")
        self.added_wires = []

    def pin_net(self, instance, pin):
        for name, net in instance["pins"]:
            if name == pin:
                return net
        sys.exit(f"eco_scan_netlist: {instance['name']} has no pin {pin}")

    def set_pin(self, instance, pin, net):
        for entry in instance["pins"]:
            if entry[0] == pin:
                entry[1] = net
                return
        instance["pins"].append([pin, net])

    def add(self, cell, name, pins):
        instance = {"cell": cell, "name": name, "pins": [list(pin) for pin in pins]}
        self.instances.append(instance)
        self.by_name[name] = instance
        return instance

    def wire(self, name):
        self.added_wires.append(name)
        return escaped(name)

    def write(self, path):
        with open(path, "w") as text:
            text.write("\n".join(self.head) + "\n")
            for name in self.added_wires:
                text.write(f"  wire {escaped(name)};\n")
            for instance in self.instances:
                text.write(f"  {instance['cell']} {escaped(instance['name'])} (\n")
                text.write(",\n".join(f"    .{pin}({net})" for pin, net in instance["pins"]) + "\n  );\n")
            text.write("\n".join(self.tail) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("structure", help="scan structure of the database (flow/eco_scan_structure.tcl)")
    parser.add_argument("output", help="netlist with the scan structure")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    rows = []
    with open(arguments.structure) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            minimum = {"flop": 6, "latch": 7, "output": 6, "gate": 4, "clocked": 4, "mux": 4}
            if fields[0] not in minimum or len(fields) < minimum[fields[0]]:
                sys.exit(f"eco_scan_netlist: unread line in {arguments.structure}: {line.rstrip()}")
            rows.append(fields)

    # Lockup latches first, since flops may take their scan input from one
    latch_outputs = {}
    for kind, name, master, *_ in rows:
        if kind == "latch":
            latch_outputs[name] = netlist.wire(name + "_q")

    inverters = 0

    def source_net(instance_name, pin, inversions):
        nonlocal inverters
        if instance_name == "port":
            net = pin
        elif instance_name in latch_outputs:
            net = latch_outputs[instance_name]
        else:
            if instance_name not in netlist.by_name:
                sys.exit(f"eco_scan_netlist: scan source {instance_name} is not in the new netlist")
            net = netlist.pin_net(netlist.by_name[instance_name], pin)
        if int(inversions) % 2:
            inverters += 1
            output = netlist.wire(f"eco_scan_inverted_{inverters}")
            netlist.add(INVERTER, f"eco_scan_inverter_{inverters}", [["A", net], ["Y", output]])
            net = output
        return net

    flops = latches = outputs = 0
    for fields in rows:
        if fields[0] in ("gate", "clocked", "mux"):
            continue
        kind, name, master, source, pin, inversions = fields[:6]
        if kind == "flop":
            if name not in netlist.by_name:
                sys.exit(f"eco_scan_netlist: scan flop {name} is not in the new netlist")
            flop = netlist.by_name[name]
            if not flop["cell"].startswith("DFFHQN"):
                sys.exit(f"eco_scan_netlist: {name} is a {flop['cell']} in the new netlist")
            flop["cell"] = master
            netlist.set_pin(flop, "SE", "scan_enable")
            netlist.set_pin(flop, "SI", source_net(source, pin, inversions))
            flops += 1
        elif kind == "latch":
            clock_of = fields[6]
            if clock_of not in netlist.by_name:
                sys.exit(f"eco_scan_netlist: clock flop {clock_of} of {name} is not in the new netlist")
            clock = netlist.pin_net(netlist.by_name[clock_of], "CLK")
            netlist.add(master, name, [["CLK", clock], ["D", source_net(source, pin, inversions)],
                                       ["Q", latch_outputs[name]]])
            latches += 1
        else:
            drivers = [instance for instance in netlist.instances
                       if any(net.strip() == name for _, net in instance["pins"])
                       and instance["cell"].startswith("BUF")]
            if len(drivers) != 1:
                sys.exit(f"eco_scan_netlist: {name} has {len(drivers)} buffers in the new netlist")
            netlist.set_pin(drivers[0], "A", source_net(source, pin, inversions))
            outputs += 1

    # Clock gates and their copies, each copy on the gate's clock and enables
    gate_outputs = {}
    for kind, name, master, original in (fields[:4] for fields in rows if fields[0] == "gate"):
        if original not in netlist.by_name:
            sys.exit(f"eco_scan_netlist: clock gate {original} is not in the new netlist")
        gate = netlist.by_name[original]
        if name == original:
            gate["cell"] = master
            gate_outputs[name] = netlist.pin_net(gate, "GCLK")
        else:
            gate_outputs[name] = netlist.wire(name + "_gclk")
            netlist.add(master, name, [[pin, netlist.pin_net(gate, pin)] for pin in ("CLK", "ENA", "SE")]
                        + [["GCLK", gate_outputs[name]]])
    clocked = 0
    for kind, name, pin, gate in (fields[:4] for fields in rows if fields[0] == "clocked"):
        if name not in netlist.by_name or gate not in gate_outputs:
            sys.exit(f"eco_scan_netlist: {name} or its clock gate {gate} is not in the new netlist")
        netlist.set_pin(netlist.by_name[name], pin, gate_outputs[gate])
        clocked += 1

    # Clock muxes: the layout rebuilds each OA222 as an AO22 on the same nets
    for kind, name, master, port in (fields[:4] for fields in rows if fields[0] == "mux"):
        muxes = [instance for instance in netlist.instances
                 if any(pin != "Y" and net == port for pin, net in instance["pins"])]
        if len(muxes) != 1 or not muxes[0]["cell"].startswith("OA222"):
            sys.exit(f"eco_scan_netlist: {port} reaches {[m['cell'] for m in muxes]}, not one OA222")
        mux = muxes[0]
        pins = dict(mux["pins"])
        select_high = select_low = None
        for pair in (("A1", "A2"), ("B1", "B2"), ("C1", "C2")):
            nets = [pins[pin] for pin in pair]
            others = [net for net in nets if net not in (port, "scan_clk")]
            if len(others) != 1:
                continue
            if "scan_clk" in nets:
                select_low = others[0]
            elif port in nets:
                select_high = others[0]
        if select_high is None or select_low is None:
            sys.exit(f"eco_scan_netlist: the mux of {port} has no select of each polarity")
        if name in netlist.by_name and netlist.by_name[name] is not mux:
            other = netlist.by_name.pop(name)
            other["name"] = name + "_renamed"
            netlist.by_name[other["name"]] = other
        netlist.by_name.pop(mux["name"])
        mux["name"] = name
        netlist.by_name[name] = mux
        mux["cell"] = master
        mux["pins"] = [["A1", select_high], ["A2", "scan_clk"], ["B1", select_low], ["B2", port],
                       ["Y", pins["Y"]]]

    # Gates of the new netlist are named apart from the database's, whose gates came from an
    # earlier synthesis run that used the same numbering for other cells.
    kept = re.compile(r"^(SDFH|DFF|DLL|ICG|TIE)|^fake")
    renamed = 0
    for instance in netlist.instances:
        if not kept.match(instance["cell"]) and instance["name"].startswith("_"):
            netlist.by_name.pop(instance["name"])
            instance["name"] = "eco" + instance["name"]
            netlist.by_name[instance["name"]] = instance
            renamed += 1

    netlist.write(arguments.output)
    print(f"eco_scan_netlist: {flops} scan flops, {latches} lockup latches, {outputs} scan outputs, "
          f"{inverters} inverters, {len(gate_outputs)} clock gates clocking {clocked} pins, {renamed} gates renamed")


if __name__ == "__main__":
    main()
