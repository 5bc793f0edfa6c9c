#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

SIDES = {
    "west": ["frame_*"],
    "east": ["issue_*", "credit_*", "core_clk"],
    "north": ["ack_*", "reg_*", "txf_clk", "txf_reset_n"],
    "south": ["core_reset_n", "scan_*"],
}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
CHAINS = 16
SIDE_TOLERANCE_UM = 1.0
CLOCK_PIN_TOLERANCE_UM = 5.0


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [value / design["dbu"] for value in die]

    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0 = int(x) / design["dbu"]
        design["rows"].append((x0, int(y) / design["dbu"], x0 + int(count) * int(step) / design["dbu"]))

    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = None
        if place:
            location = (int(place.group(1)) / design["dbu"], int(place.group(2)) / design["dbu"], place.group(3))
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layers = re.findall(r"\+ LAYER (\w+)", item)
        location = None
        if place:
            location = (int(place.group(1)) / design["dbu"], int(place.group(2)) / design["dbu"])
        design["pins"][name] = (location, layers)

    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item)

    design["special_layers"] = set()
    for item in statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"\b(?:ROUTED|NEW) (\w+)", item))
    return design


def pattern_matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check(def_path, settings_path, lef_paths):
    failures = []
    settings = read_settings(settings_path)
    sizes, blocks = read_lef_sizes(lef_paths)
    design = read_def(def_path)

    # Outline
    margin = float(settings["core_margin"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    for key, value in (("core_width", core_width), ("core_height", core_height)):
        if abs(float(settings[key]) - value) > 0.01:
            failures.append("%s is %.3f um in the layout and %s in the settings" % (key, value, settings[key]))
    ratio = core_height / core_width
    if not 1.4 <= ratio <= 1.6:
        failures.append("core is %.1f x %.1f um, height over width %.2f, not about 3:2 with the long edges west and east"
                        % (core_width, core_height, ratio))

    # Utilization: standard cells, taps and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    unplaced = 0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            failures.append("component %s has master %s, which no LEF gives" % (name, master))
            continue
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            macros.append((name, master, location, width, height))
        else:
            cell_area += width * height
        if location is None:
            unplaced += 1
    if unplaced:
        failures.append("%d components are not placed" % unplaced)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["target_utilization"])
    if abs(utilization - target) > 1.0:
        failures.append("utilization is %.1f%%, not within a point of %.0f%%" % (utilization, target))

    # Macros: orientation, placement grid, inside the core, and a keep-out that no cell enters
    site_width, row_height = sizes["asap7sc7p5t"] if "asap7sc7p5t" in sizes else (0.054, 0.27)
    halo = float(settings["macro_halo"])
    keep_outs = []
    for name, master, location, width, height in macros:
        if location is None:
            continue
        x, y, orientation = location
        if orientation not in MACRO_ORIENTATIONS:
            failures.append("macro %s is placed %s, not R0 or MY" % (name, orientation))
        for offset, grid, axis in ((x - core[0], site_width, "x"), (y - core[1], row_height, "y")):
            steps = offset / grid
            if abs(steps - round(steps)) > 1e-3:
                failures.append("macro %s is off the placement grid in %s" % (name, axis))
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            failures.append("macro %s lies outside the core" % name)
        keep_outs.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    for index, (name, x0, y0, x1, y1) in enumerate(keep_outs):
        for other, ox0, oy0, ox1, oy1 in keep_outs[index + 1:]:
            if x0 + halo < ox1 - halo and ox0 + halo < x1 - halo and y0 + halo < oy1 - halo and oy0 + halo < y1 - halo:
                failures.append("macros %s and %s overlap" % (name, other))
    intruders = 0
    for row_x0, row_y, row_x1 in design["rows"]:
        for _, x0, y0, x1, y1 in keep_outs:
            if row_x0 < x1 - 1e-6 and row_x1 > x0 + 1e-6 and row_y < y1 - 1e-6 and row_y + row_height > y0 + 1e-6:
                intruders += 1
                break
    if intruders:
        failures.append("%d rows reach into the %.2f um keep-out around the macros" % (intruders, halo))
    if not design["rows"]:
        failures.append("the layout has no rows")

    # Pins by side
    for name, (location, layers) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = [side for side, patterns in SIDES.items() if any(pattern_matches(name, p) for p in patterns)]
        if not side:
            failures.append("pin %s has no side in the port table" % name)
            continue
        if location is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = location
        distance = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        if distance[side[0]] > SIDE_TOLERANCE_UM:
            failures.append("pin %s lies at (%.2f, %.2f), not on the %s edge" % (name, x, y, side[0]))
    clock = design["pins"].get("core_clk", (None, []))[0]
    if clock and abs(clock[1] - (core[1] + core[3]) / 2) > CLOCK_PIN_TOLERANCE_UM:
        failures.append("core_clk lies at %.2f um, not at mid-height %.2f um" % (clock[1], (core[1] + core[3]) / 2))

    # Routing layers
    top_layer = int(settings["routing_layers"].split("-")[1].lstrip("M"))
    if settings["routing_layers"].split("-")[0] not in ("M1", "M2") or top_layer != 7:
        failures.append("signal routing layers are %s, not within M1 to M7 up to M7" % settings["routing_layers"])
    for name, (_, layers) in design["pins"].items():
        for layer in layers:
            if not layer.startswith("M") or int(layer[1:]) > 7:
                failures.append("pin %s is on %s, above M7" % (name, layer))
    for layer in design["special_layers"]:
        if not layer.startswith("M") or int(layer[1:]) > 7:
            failures.append("the power grid uses %s, above M7" % layer)

    failures.extend(check_chains(design))

    print("%s: core %.1f x %.1f um, utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2), %d macros, %d pins"
          % (os.path.basename(def_path), core_width, core_height, utilization, cell_area, macro_area,
             len(macros), len(design["pins"])))
    return failures


def check_chains(design):
    failures = []
    loads = {}
    outputs = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_nets.setdefault(net, []).append(pin)
                continue
            master = design["components"].get(component, ("", None))[0]
            if pin in ("QN", "Q", "Y"):
                outputs[(component, pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin, master))
    scan_in_nets = {pin: net for net, pins in port_nets.items() for pin in pins if pin.startswith("scan_in")}

    # The chain's next element behind a net, through any buffers that repair put on the way
    def next_stops(net):
        stops = []
        scan_out = False
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if any(pin.startswith("scan_out") for pin in port_nets.get(current, [])):
                scan_out = True
            for component, pin, master in loads.get(current, []):
                if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    stops.append((component, master))
                elif master.startswith("BUF") and pin == "A" and (component, "Y") in outputs:
                    pending.append(outputs[(component, "Y")])
        return stops, scan_out

    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    stitched = set()
    chains = 0
    for index in range(CHAINS):
        net = scan_in_nets.get("scan_in[%d]" % index)
        if net is None:
            failures.append("scan_in[%d] drives no net" % index)
            continue
        length = 0
        last = None
        complete = False
        while True:
            stops, scan_out = next_stops(net)
            if scan_out and not stops:
                complete = True
                break
            if len(stops) != 1 or scan_out:
                failures.append("chain %d forks or breaks after %d flops at net %s" % (index, length, net))
                break
            component, master = stops[0]
            if component in stitched:
                failures.append("chain %d runs through %s a second time" % (index, component))
                break
            if master.startswith("SDFH"):
                stitched.add(component)
                length += 1
                last = component
            net = outputs.get((component, "QN" if master.startswith("SDFH") else "Q"))
            if net is None:
                failures.append("chain %d stops at %s, whose output drives nothing" % (index, component))
                break
        if not complete:
            continue
        if last is None:
            failures.append("chain %d holds no scan flop" % index)
            continue
        if last.replace("\\", "").endswith(".u_first"):
            failures.append("chain %d ends on the synchronizer stage %s" % (index, last))
        chains += 1
    if chains != CHAINS:
        failures.append("%d of %d scan chains run from scan_in to scan_out" % (chains, CHAINS))
    missing = scan_flops - stitched
    if missing:
        failures.append("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    print("scan: %d chains, %d of %d scan flops stitched" % (chains, len(stitched), len(scan_flops)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files; by default the kit's technology, cell and macro LEFs")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if lefs is None:
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
                os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
                os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef")]
        lefs += [os.path.join(lef_dir, name + ".lef")
                 for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit("missing LEF %s" % path)

    failures = check(arguments.def_file, arguments.settings, lefs)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("floorplan check failed: %d problems" % len(failures))
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
